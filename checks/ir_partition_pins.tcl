# -----------------------------------------------------------------------------
# ir_partition_pins.tcl : top grid drop at the partitions' supply pins
# -----------------------------------------------------------------------------
#
# openroad -exit checks/ir_partition_pins.tcl
# CHECK_TOP_ODB replaces the flow's final top database.
# CHECK_SIGNOFF_DIR replaces build/signoff as the root of the reports.
#
# Sign-off's ir check at the top draws each partition's whole current at one
# node, so it gives no drop of the top's grid at the partitions' pins. Here a
# one-pin tap cell on the pin draws the current of every M5 to M6 via of the
# partition's own sign-off run, at that via.

set root [file dirname [file dirname [file normalize [info script]]]]
set top_odb $root/build/flow/pec_top/results/asap7/pec_top/base/6_final.odb
if { [info exists ::env(CHECK_TOP_ODB)] } {
  set top_odb $::env(CHECK_TOP_ODB)
}
set signoff_dir $root/build/signoff
if { [info exists ::env(CHECK_SIGNOFF_DIR)] } {
  set signoff_dir $::env(CHECK_SIGNOFF_DIR)
}
set out_dir $root/build/checks/ir_partition_pins
set drops_csv $out_dir/drops.csv
set supply_v 0.7
set rails { VDD VSS }

proc fail { message } {
  puts "ir_partition_pins: FAIL $message"
  exit 1
}

proc open_checked { path } {
  if { ![file readable $path] } {
    fail "cannot judge: $path is missing"
  }
  return [open $path]
}

file mkdir $out_dir
file delete -force $drops_csv

# =============================================================================
# Limit of the top
# =============================================================================

set stream [open_checked $root/signoff/pec_top.limits.toml]
set section ""
while { [gets $stream line] >= 0 } {
  regexp {^\s*\[([^\]]+)\]} $line -> section
  if { $section == "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $line -> limit_pct] } {
    break
  }
}
close $stream
if { ![info exists limit_pct] } {
  fail "cannot judge: no ir_drop_pct under \[limits\] in signoff/pec_top.limits.toml"
}
set limit_mv [expr { 10.0 * $limit_pct * $supply_v }]

# =============================================================================
# Top database
# =============================================================================

if { ![file readable $top_odb] } {
  fail "cannot judge: $top_odb is missing"
}
read_db $top_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
foreach rail $rails {
  set_pdnsim_net_voltage -net $rail -voltage [expr { $rail == "VDD" ? $supply_v : 0.0 }]
}

# One tap cell for each rail, a single M6 pin of 48 nm square at its origin.
# It is read as LEF because the timer links only the masters of a library
# read that way, and psm crashes on a master that it does not know.
set lef $out_dir/ir_taps.lef
set stream [open $lef w]
puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach rail $rails use { POWER GROUND } {
  puts $stream "MACRO ir_tap_$rail\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.048 BY 0.048 ;"
  puts $stream "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;"
  puts $stream "    PORT\n      LAYER M6 ;\n        RECT 0 0 0.048 0.048 ;\n    END\n  END $rail"
  puts $stream "END ir_tap_$rail"
}
puts $stream "END LIBRARY"
close $stream
read_lef -library $lef
foreach rail $rails {
  dict set tap_masters $rail [[ord::get_db] findMaster ir_tap_$rail]
}

# =============================================================================
# Partitions
# =============================================================================

set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set design [$master getName]
  if { [$inst getOrient] != "R0" } {
    fail "cannot judge: $name is placed [$inst getOrient], only R0 is read"
  }
  lassign [$inst getOrigin] origin_x origin_y
  lappend partitions $name
  dict set design_of $name $design

  # Sign-off's currents must come from the database that the top was built on
  set ir_dir $signoff_dir/$design/ir
  set partition_odb $root/build/flow/$design/results/asap7/$design/base/6_final.odb
  if { [file exists $partition_odb] && [file exists $ir_dir/VDD.current.csv] \
         && [file mtime $partition_odb] > [file mtime $ir_dir/VDD.current.csv] } {
    fail "cannot judge: $partition_odb is newer than the sign-off run in $ir_dir"
  }

  foreach rail $rails {
    set iterm [$inst findITerm $rail]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      fail "cannot judge: $name/$rail is not connected"
    }
    set net [$iterm getNet]

    # Pins as plain wires, so that no pin is tied to another at the cell
    set pins {}
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set shape [list [expr { $origin_x + [$box xMin] }] [expr { $origin_y + [$box yMin] }] \
                        [expr { $origin_x + [$box xMax] }] [expr { $origin_y + [$box yMax] }]]
        odb::dbSBox_create $wire $layer {*}$shape STRIPE
        if { $layer == $m6 } {
          lappend pins $shape
        }
      }
    }
    $iterm disconnect

    # The partition's own current, from its sign-off log
    set stream [open_checked $ir_dir/$rail.log]
    set log [read $stream]
    close $stream
    if { ![regexp {Total power\s*:\s*(\S+) W} $log -> partition_w] \
           || ![regexp {Supply voltage\s*:\s*(\S+) V} $log -> partition_v] } {
      fail "cannot judge: $ir_dir/$rail.log gives no total power and supply"
    }

    # Taps where the partition's M5 to M6 vias take current from its pins
    set stream [open_checked $ir_dir/$rail.current.csv]
    set header [gets $stream]
    if { $header != "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current" } {
      fail "cannot judge: unexpected header in $ir_dir/$rail.current.csv: $header"
    }
    set taps 0
    set drawn 0.0
    set number 1
    while { [gets $stream line] >= 0 } {
      incr number
      set fields [split $line ,]
      if { [llength $fields] != 7 || ![string is double -strict [lindex $fields 6]] } {
        fail "cannot judge: $ir_dir/$rail.current.csv line $number is not a branch current: $line"
      }
      lassign $fields layer0 x0 y0 layer1 x1 y1 current
      if { $layer0 != "M5" || $layer1 != "M6" } {
        continue
      }
      set x [expr { $origin_x + round(1000 * $x1) }]
      set y [expr { $origin_y + round(1000 * $y1) }]
      set on_pin 0
      foreach shape $pins {
        lassign $shape x_min y_min x_max y_max
        if { $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max } {
          set on_pin 1
          break
        }
      }
      if { !$on_pin } {
        fail "cannot judge: $ir_dir/$rail.current.csv line $number lies on no $rail pin of $design"
      }
      set tap [odb::dbInst_create $block [dict get $tap_masters $rail] ir_tap_${name}_${rail}_$taps]
      $tap setOrigin [expr { $x - 24 }] [expr { $y - 24 }]
      $tap setPlacementStatus FIRM
      [$tap findITerm $rail] connect $net
      set_pdnsim_inst_power -inst [$tap getName] -power [expr { $current * $supply_v }]
      incr taps
      set drawn [expr { $drawn + $current }]
    }
    close $stream

    # Every via branch together must carry the partition's whole current
    set expected [expr { $partition_w / $partition_v }]
    if { $taps == 0 || abs($drawn - $expected) > 0.01 * $expected } {
      fail [format "cannot judge: %s %s taps draw %.2f mA of the %.2f mA of its sign-off run" \
        $name $rail [expr { 1000 * $drawn }] [expr { 1000 * $expected }]]
    }
    puts [format "ir_partition_pins: %-9s %s %4d taps, %.2f mA" $name $rail $taps [expr { 1000 * $drawn }]]
  }
}
if { $partitions == {} } {
  fail "cannot judge: $top_odb holds no partition"
}

# =============================================================================
# Own cells
# =============================================================================

set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set path $signoff_dir/pec_top/power/instances.tsv
set stream [open_checked $path]
set header [gets $stream]
if { [lrange [split $header \t] 0 1] != "instance cell" || [lindex [split $header \t] end] != "total_w" } {
  fail "cannot judge: unexpected header in $path: $header"
}
set own_w 0.0
set number 1
while { [gets $stream line] >= 0 } {
  incr number
  set fields [split $line \t]
  set name [lindex $fields 0]
  set watts [lindex $fields end]
  if { ![string is double -strict $watts] || ![dict exists $instances $name] } {
    fail "cannot judge: $path line $number names no instance with power: $line"
  }
  if { $watts == 0 || [lsearch -exact $partitions $name] >= 0 } {
    continue
  }
  set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts
  set own_w [expr { $own_w + $watts }]
}
close $stream
puts [format "ir_partition_pins: own cells %.2f mW" [expr { 1000 * $own_w }]]

# =============================================================================
# Drop
# =============================================================================

# The top's M9 supply pins are the sources
set results {}
set failures 0
foreach rail $rails {
  set voltage_csv $out_dir/$rail.voltage.csv
  file delete -force $voltage_csv
  analyze_power_grid -net $rail -voltage_file $voltage_csv
  set stream [open_checked $voltage_csv]
  set header [gets $stream]
  if { $header != "Instance,Terminal,Layer,X location,Y location,Voltage" } {
    fail "cannot judge: unexpected header in $voltage_csv: $header"
  }

  set worst {}
  set number 1
  while { [gets $stream line] >= 0 } {
    incr number
    set fields [split $line ,]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
      fail "cannot judge: $voltage_csv line $number is not a terminal voltage: $line"
    }
    lassign $fields instance terminal layer x y voltage
    if { ![regexp "^ir_tap_(.+)_${rail}_\[0-9\]+\$" $instance -> owner] } {
      set owner own
    }
    # VDD falls from the supply, VSS rises from 0
    set drop [expr { 1000.0 * ($rail == "VDD" ? $supply_v - $voltage : $voltage) }]
    if { ![dict exists $worst $owner] || $drop > [lindex [dict get $worst $owner] 0] } {
      dict set worst $owner [list $drop $x $y]
    }
  }
  close $stream

  foreach owner [concat $partitions own] {
    if { ![dict exists $worst $owner] } {
      fail "cannot judge: $owner has no terminal in $voltage_csv"
    }
    lassign [dict get $worst $owner] drop x y
    set ok [expr { $drop <= $limit_mv }]
    if { !$ok } {
      incr failures
    }
    set design [expr { $owner == "own" ? "pec_top" : [dict get $design_of $owner] }]
    lappend results [list $owner $design $rail [format %.3f $drop] $x $y]
    puts [format "%s %-9s %s %6.2f mV (%.2f%%) at (%s, %s)" [expr { $ok ? "PASS" : "FAIL" }] \
      $owner $rail $drop [expr { $drop / $supply_v / 10.0 }] $x $y]
  }
}

# Figures for ir_sum, written only once every rail has been read
set stream [open $drops_csv w]
puts $stream "instance,design,rail,drop_mv,x,y"
foreach result $results {
  puts $stream [join $result ,]
}
close $stream

if { $failures > 0 } {
  fail [format "%d drops over %.2f mV (%.1f%% of %.1f V)" $failures $limit_mv $limit_pct $supply_v]
}
puts [format "ir_partition_pins: PASS every drop within %.2f mV (%.1f%% of %.1f V)" $limit_mv $limit_pct $supply_v]
