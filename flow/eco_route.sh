#!/bin/sh
# Runs flow/eco_route.tcl. When its detailed route stops on a pin without access point (DRT-1231),
# the pin joins the list of pins whose nets lose their wires, and the stage runs again in a new
# session, at most ECO_ROUTE_ATTEMPTS times. Any other failure stops it.
set -e
pins=$BUILD_DIR/eco_route_pins.txt
: > "$pins"
attempt=1
while :; do
  log=$LOG_DIR/eco_route_$attempt.log
  if ECO_ROUTE_PINS=$pins $OPENROAD -log "$log" flow/eco_route.tcl > "$LOG_DIR/eco_route_$attempt.out" 2>&1; then
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    echo "ECO route: attempt $attempt failed, not on DRT-1231; see $log" >&2
    exit 1
  fi
  if [ "$attempt" -ge "$ECO_ROUTE_ATTEMPTS" ]; then
    echo "ECO route: attempt $attempt stopped on DRT-1231 at $pin, the last attempt allowed" >&2
    exit 1
  fi
  echo "ECO route: attempt $attempt stopped on DRT-1231 at $pin; its net loses its wires in attempt $((attempt + 1))"
  echo "$pin" >> "$pins"
  attempt=$((attempt + 1))
done
