set block [ord::get_db_block]

# Chain k in shift order
proc scan_chain {block k} {
  foreach iterm [[[$block findBTerm "scan_in\[$k\]"] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set net [[[$iterm getInst] findITerm Y] getNet] }
  }
  foreach iterm [[[$block findBTerm "scan_out\[$k\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set end [[[$iterm getInst] findITerm A] getNet] }
  }
  set chain {}
  set seen [dict create]
  while {$net ne $end} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} { set next $inst }
    }
    if {$next eq "" || [dict exists $seen $next]} { error "scan chain $k breaks at net [$net getName]" }
    dict set seen $next 1
    lappend chain $next
    if {[string match DLL* [[$next getMaster] getName]]} {
      set net [[$next findITerm Q] getNet]
    } else {
      set net [[$next findITerm QN] getNet]
    }
  }
  return $chain
}

# Leaf changes and hop wire of a chain
proc chain_figures {chain} {
  set changes 0
  set wire 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {[string match DLL* [[$from getMaster] getName]] || [string match DLL* [[$to getMaster] getName]]} continue
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr changes }
  }
  return [list $changes $wire]
}

# ORDER BY CLOCK LEAF
# Lockup latches stay where they are, and each run of flops between two of them, or between a port
# and one of them, is ordered on its own. The first and last flop of a run stay too, so the hops to
# ports and latches are unchanged, no chain comes to end on a synchroniser, and the latch nets keep
# their names.
set dbu [$block getDbUnitsPerMicron]
set changes_before 0
set changes_after 0
set wire_before 0
set wire_after 0
set report_lines {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set chain [scan_chain $block $k]
  set before [chain_figures $chain]

  set segments {}
  set segment {}
  set lockups 0
  foreach inst $chain {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend segments $segment $inst
      set segment {}
      incr lockups
    } else {
      lappend segment $inst
    }
  }
  lappend segments $segment

  set order {}
  foreach segment $segments {
    if {[llength $segment] < 3} {
      set order [concat $order $segment]
      continue
    }
    set first [lindex $segment 0]
    set last [lindex $segment end]
    set last_leaf [[$last findITerm CLK] getNet]
    set leaves [dict create]
    foreach inst [lrange $segment 1 end-1] {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }

    # Each step goes to the nearest flop on the same leaf while that leaf has one left, else to the
    # nearest flop on another leaf. The last flop's leaf is kept for the end of the run.
    lappend order $first
    lassign [$first getLocation] x y
    set leaf [[$first findITerm CLK] getNet]
    while {[dict size $leaves]} {
      if {[dict exists $leaves $leaf]} {
        set candidates [list $leaf]
      } elseif {[dict size $leaves] > 1} {
        set candidates [dict keys [dict remove $leaves $last_leaf]]
      } else {
        set candidates [dict keys $leaves]
      }
      set best ""
      foreach candidate $candidates {
        foreach inst [dict get $leaves $candidate] {
          lassign [$inst getLocation] px py
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $inst
            set nearest_leaf $candidate
          }
        }
      }
      lappend order $nearest
      lassign [$nearest getLocation] x y
      set leaf $nearest_leaf
      set members [dict get $leaves $leaf]
      set i [lsearch -exact $members $nearest]
      set members [lreplace $members $i $i]
      if {[llength $members]} {
        dict set leaves $leaf $members
      } else {
        dict unset leaves $leaf
      }
    }
    lappend order $last
  }

  # RESTITCH
  set net [[[lindex $chain 0] findITerm SI] getNet]
  foreach inst $order {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
      continue
    }
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set chain [scan_chain $block $k]
  if {$chain ne $order} { error "scan chain $k does not trace back in the new order" }
  set after [chain_figures $chain]
  lappend report_lines [format "%-6d %7d %8d  %s %s" $k [expr {[llength $chain] - $lockups}] $lockups \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts [format "scan chain %2d: %4d hops change leaf before, %4d after, hop wire %5.0f um before, %5.0f after" \
    $k [lindex $before 0] [lindex $after 0] [expr {[lindex $before 1] / double($dbu)}] \
    [expr {[lindex $after 1] / double($dbu)}]]
  incr changes_before [lindex $before 0]
  incr changes_after [lindex $after 0]
  incr wire_before [lindex $before 1]
  incr wire_after [lindex $after 1]
}
puts [format "SCAN REORDER %d hops change leaf before, %d after, hop wire %.0f um before, %.0f after" \
  $changes_before $changes_after [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}]]

# CHAIN REPORT
set report [open $::env(SCAN_REPORT) w]
puts $report [format "%-6s %7s %8s  %s" chain flops lockups "first and last flop"]
puts $report [join $report_lines "\n"]
close $report
