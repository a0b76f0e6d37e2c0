# -----------------------------------------------------------------------------
# cts_repair.tcl : partition clock taps, port budgets and repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set branch_master [[ord::get_db] findMaster $::env(TOP_BRANCH_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(TOP_BRANCH_DELAY_BUFFER)]

source [file join [file dirname [info script]] clock_latency.tcl]
source [file join [file dirname [info script]] clock_branch.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]

# =============================================================================
# Partition clock taps
# =============================================================================

# A partition's registers should see the clock when the top's own do, so
# its pin hangs on the top's free-running tree at the point that arrives
# its own insertion delay earlier, through a short branch of its own. The
# path up to that tap is common to both sides and earns the reconvergence
# credit, which a separate branch from the port would not.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

set pins {}
foreach entry $::partition_clock_pins {
  lassign $entry name pin
  set inst [$block findInst $name]
  set box [[$inst findITerm $pin] getBBox]
  dict set pins $name [list $pin [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] \
    [internal_latency [[$inst getMaster] getName] $pin]]
}

# The top's tree first gets delay stages between the port and its root
# until even the farthest partition can be reached from the port in time,
# because the lanes at the die's ends lie 250 um from the clock port.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [[$block getCoreArea] yMin]
set stage 15.0
set top_stages 0
while { 1 } {
  set target [top_latency]
  set shortfall -1e9
  dict for { name entry } $pins {
    lassign $entry pin pin_x pin_y internal
    set distance [expr { double(abs($pin_x - $port_x) + abs($pin_y - $port_y)) / $dbu }]
    set shortfall [expr { max($shortfall, [branch_estimate $distance] + $internal - $target) }]
  }
  if { $shortfall <= $stage / 2 } {
    break
  }
  if { $top_stages >= 40 } {
    error "the top's tree is still early after $top_stages delay stages"
  }
  set port_net [$clock_port getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  delay_loads $port_net $loads $delay_master clkbuf_top_delay_$top_stages $x $y
  incr top_stages
  estimate_parasitics -placement
}

# Free-running nets of clk, from the port through buffers only, each with
# its arrival and the places where a branch could leave it
set free_nets {}
set queue [list [$clock_port getNet]]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  set arrival {}
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend points [$inst getLocation]
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load_arrival [get_property [get_pins [sta_pin_name $inst [$iterm getMTerm]]] arrival_max_rise]
    set arrival [expr { $arrival == {} ? $load_arrival : min($arrival, $load_arrival) }]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend queue $output
      }
    }
  }
  lappend free_nets [list $net $arrival $points]
}

# Of the taps that leave room for the branch, the latest is taken
dict for { name entry } $pins {
  lassign $entry pin pin_x pin_y internal
  set room [expr { $target - $internal }]
  set distance [expr { double(abs($port_x - $pin_x) + abs($port_y - $pin_y)) / $dbu }]
  set best [list [branch_estimate $distance] [$clock_port getNet] $port_x $port_y 0.0]
  foreach candidate $free_nets {
    lassign $candidate net arrival points
    foreach point $points {
      lassign $point x y
      set distance [expr { double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu }]
      set estimate [expr { $arrival + [branch_estimate $distance] }]
      if { $estimate <= $room && ($estimate > [lindex $best 0] || [lindex $best 0] > $room) } {
        set best [list $estimate $net $x $y $arrival]
      }
    }
  }
  lassign $best estimate tap tap_x tap_y arrival

  # Buffers from the tap to the pin, evenly spaced
  set distance [expr { double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $dbu }]
  set segments [branch_segments $distance]
  set net $tap
  for { set index 0 } { $index <= $segments } { incr index } {
    set x [expr { $tap_x + ($pin_x - $tap_x) * $index / $segments }]
    set y [expr { $tap_y + ($pin_y - $tap_y) * $index / $segments }]
    set buffer_name [expr { $index == $segments ? "clkbuf_$name" : "clkbuf_${name}_$index" }]
    set net [add_clock_buffer $branch_master $buffer_name $net $x $y]
  }
  [[$block findInst $name] findITerm $pin] connect $net
  utl::report [format "%s taps %s at %.1f ps through %d buffers, estimated %.1f ps of %.1f ps" \
    $name [$tap getName] $arrival [expr { $segments + 1 }] $estimate $room]
}

detailed_placement
estimate_parasitics -placement

# =============================================================================
# Balance
# =============================================================================

# An early partition gets delay buffers between its branch and its own
# buffer, one at a time while a stage brings it closer to the top's mean
set partition_stages [pad_partition_branches $stage -placement clkbuf_delay]

detailed_placement
estimate_parasitics -placement

utl::report [format "Partition clock taps: %d delay stages before the top's tree, %d before partitions" \
  $top_stages $partition_stages]
report_partition_latency

# =============================================================================
# Port budgets from the built tree
# =============================================================================

# Every port delay is counted from the mean clock arrival, which exists only
# now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]
