# LIBERTY
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# The kit's fast RVT library is a later revision whose XOR and half-adder arcs differ from the slow
# one, and OpenSTA warns once for each arc.
suppress_message STA 1111
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# PARASITICS
source $::env(LAYER_RC_TCL)
# The platform leaves M8 and M9 without resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
