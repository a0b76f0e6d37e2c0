#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# ir_top_cells.tcl : static drop at the top's own cells
# -----------------------------------------------------------------------------
#
# tclsh checks/ir_top_cells.tcl
# CHECK_SIGNOFF_DIR replaces build/signoff as the root of the reports.
#
# Sign-off's ir check draws each partition's whole current at one node at
# the partition's centre, so its worst figure at the top lies at a
# partition and does not show the drop that the top's grid gives its own
# cells. This check reads the voltage of every instance terminal that
# sign-off's ir check wrote for each rail, leaves out the partitions' own
# nodes, and holds the worst drop on the rest to the top's 2%. The drop
# that the top's grid gives at the partitions' supply pins is not judged
# here.

set root [file dirname [file dirname [file normalize [info script]]]]
set signoff_dir $root/build/signoff
if { [info exists ::env(CHECK_SIGNOFF_DIR)] } {
  set signoff_dir $::env(CHECK_SIGNOFF_DIR)
}

set supply_v 0.7
set limit_pct 2.0
set partitions { u_lane0 u_lane1 u_lane2 u_lane3 u_history }

proc fail { message } {
  puts "ir_top_cells: FAIL $message"
  exit 1
}

set worst {}
foreach rail { VDD VSS } {
  set path $signoff_dir/pec_top/ir/$rail.voltage.csv
  if { ![file exists $path] } {
    fail "cannot judge: $path is missing"
  }
  set stream [open $path]
  set header [gets $stream]
  if { $header != "Instance,Terminal,Layer,X location,Y location,Voltage" } {
    close $stream
    fail "cannot judge: unexpected header in $path: $header"
  }

  set own 0
  set seen {}
  set extreme {}
  set place {}
  set number 1
  while { [gets $stream line] >= 0 } {
    incr number
    set fields [split $line ,]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
      close $stream
      fail "cannot judge: $path line $number is not a terminal voltage: $line"
    }
    lassign $fields instance terminal layer x y voltage
    if { [lsearch -exact $partitions $instance] >= 0 } {
      dict set seen $instance 1
      continue
    }
    incr own
    # VDD falls from the supply, VSS rises from 0
    set drop [expr { $rail == "VDD" ? $supply_v - $voltage : $voltage }]
    if { $extreme == {} || $drop > $extreme } {
      set extreme $drop
      set place "$instance ($x, $y)"
    }
  }
  close $stream

  foreach partition $partitions {
    if { ![dict exists $seen $partition] } {
      fail "cannot judge: $partition has no node in $path"
    }
  }
  if { $own == 0 } {
    fail "cannot judge: no own cell in $path"
  }
  set percent [expr { 100.0 * $extreme / $supply_v }]
  puts [format "ir_top_cells: %s %.2f%% (%.1f mV) at %s over %d own terminals, partitions left out" \
    $rail $percent [expr { 1000.0 * $extreme }] $place $own]
  lappend worst $percent
}

set percent [tcl::mathfunc::max {*}$worst]
if { $percent > $limit_pct } {
  fail [format "worst drop %.2f%% against %.1f%%" $percent $limit_pct]
}
puts [format "ir_top_cells: PASS worst drop %.2f%% against %.1f%%" $percent $limit_pct]
