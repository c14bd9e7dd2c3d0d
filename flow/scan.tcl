set input_db [dict get {replace floorplan stitch place} $::env(SCAN_STEP)]
read_db $::env(BUILD_DIR)/$input_db.odb
set db [ord::get_db]
set block [ord::get_db_block]

# FLOP REPLACEMENT
# Every plain flop becomes a scan flop under its own name. Flops with an asynchronous clear
# (the first stages of the reset synchronisers) have no scan twin and stay out of the chains.
if {$::env(SCAN_STEP) eq "replace"} {
  set scan_master [$db findMaster $::env(SCAN_FLOP)]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match DFFHQNx*_ASAP7* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    # Until the chains are stitched each flop shifts into itself, which keeps its SI pin loaded and timed.
    if {[dict get $nets QN] eq "NULL"} {
      [$flop findITerm QN] connect [odb::dbNet_create $block "${name}_scan"]
    }
    [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
    incr count
  }
  puts "SCAN replaced $count flops with $::env(SCAN_FLOP)"
  write_db $::env(BUILD_DIR)/scan_replace.odb
}

# CHAIN STITCHING
# Chains are cut from the flops sorted west to east, so that chain k covers its own sixteenth of the
# width, runs south through its west half and back north through its east half, and ends near its
# scan pins on the north edge. ASAP7 scan flops have QN only, so the chain inverts at every stage.
if {$::env(SCAN_STEP) eq "stitch"} {
  set dbu [$block getDbUnitsPerMicron]
  set chains $::env(SCAN_CHAINS)
  set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
  set buffer_master [$db findMaster $::env(SCAN_BUFFER)]

  set synchronisers {}
  set handle [open $::env(BUILD_DIR)/synchronisers.txt]
  foreach line [split [read $handle] "\n"] {
    set name [regsub {^[^/]*/} [string trim $line] ""]
    if {$name ne ""} { dict set synchronisers $name 1 }
  }
  close $handle

  # The clock port behind a clock pin, through clock gates and buffers.
  proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { return "" }
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} { return "" }
      set iterm ""
      foreach candidate [[$driver getInst] getITerms] {
        if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {CLK A}} { set iterm $candidate }
      }
      if {$iterm eq ""} { return "" }
    }
    return ""
  }

  # The net on a pin, created when the pin has none.
  proc pin_net {block inst pin name} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $block $name] }
    return [$iterm getNet]
  }

  # FLOPS
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      $inst [clock_source [$inst findITerm CLK]]]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set bin [expr {round(2.16 * $dbu)}]

  # ORDER
  set orders {}
  for {set k 0} {$k < $chains} {incr k} {
    set group [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
    set half [expr {[llength $group] / 2}]
    set order {}
    foreach {part direction} [list [lrange $group 0 [expr {$half - 1}]] down [lrange $group $half end] up] {
      set rows {}
      foreach flop $part {
        dict lappend rows [expr {[lindex $flop 1] / $bin}] $flop
      }
      set keys [lsort -integer [dict keys $rows]]
      if {$direction eq "down"} { set keys [lreverse $keys] }
      set i 0
      foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {$i % 2} { set row [lreverse $row] }
        set order [concat $order $row]
        incr i
      }
    }
    # The flops of each clock domain follow each other. The chain's main domain opens and closes it,
    # so that scan_in and scan_out meet only that domain and the others sit between two lockups.
    set domains {}
    foreach flop $order {
      dict lappend domains [lindex $flop 3] $flop
    }
    set main ""
    dict for {source members} $domains {
      if {$main eq "" || [llength $members] > [llength [dict get $domains $main]]} { set main $source }
    }
    set main_flops [dict get $domains $main]
    set others {}
    dict for {source members} $domains {
      if {$source ne $main} { set others [concat $others $members] }
    }
    set cut [expr {[llength $main_flops] / 2}]
    set order [concat [lrange $main_flops 0 [expr {$cut - 1}]] $others [lrange $main_flops $cut end]]

    # No chain may end on a synchroniser, whose first stage can go metastable.
    for {set j [expr {[llength $order] - 1}]} {$j >= 0} {incr j -1} {
      if {![dict exists $synchronisers [regsub -all {\\} [[lindex $order $j 2] getName] ""]]} break
    }
    if {$j < 0} { error "scan chain $k holds only synchroniser flops" }
    set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]
    lappend orders $order
  }

  # STITCH
  set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
  puts $report [format "%-6s %7s %8s  %s" chain flops lockups "first and last flop"]
  set lockups 0
  for {set k 0} {$k < $chains} {incr k} {
    set order [lindex $orders $k]

    # Head: the scan_in port through a buffer.
    set head [lindex $order 0 2]
    set port_net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} {
      set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
      [$buffer findITerm A] connect $port_net
      $buffer setLocation {*}[$head getLocation]
      $buffer setPlacementStatus PLACED
    }
    set previous_net [pin_net $block $buffer Y "scan_in_net_$k"]
    set previous_source ""
    set chain_lockups 0

    set i 0
    foreach flop $order {
      lassign $flop x y inst source
      if {$previous_source ne "" && $source ne $previous_source} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$i"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect $previous_clock
        set previous_net [odb::dbNet_create $block "scan_lockup_${k}_${i}_q"]
        [$latch findITerm Q] connect $previous_net
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        incr chain_lockups
      }
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous_net
      set previous_net [pin_net $block $inst QN "scan_net_${k}_$i"]
      set previous_clock [[$inst findITerm CLK] getNet]
      set previous_source $source
      set previous_inst $inst
      incr i
    }

    # Tail: the scan_out port through a buffer, in place of its tie cell.
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      [$buffer findITerm A] disconnect
    } else {
      if {$driver ne ""} { $driver disconnect }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
      [$buffer findITerm Y] connect $port_net
      $buffer setLocation {*}[$previous_inst getLocation]
      $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect $previous_net

    incr lockups $chain_lockups
    puts $report [format "%-6d %7d %8d  %s %s" $k [llength $order] $chain_lockups \
      [[lindex $order 0 2] getName] [$previous_inst getName]]
  }
  close $report
  puts "SCAN $count flops in $chains chains, $lockups lockup latches"

  # LEGALISATION
  detailed_placement
  check_placement -verbose
  global_connect
  write_db $::env(BUILD_DIR)/placed.odb
}
