# -----------------------------------------------------------------------------
# ir_map.tcl : voltage map of the top's grid around one partition
# -----------------------------------------------------------------------------
#
# openroad -exit scripts/ir_map.tcl
#   IR_MAP_ODB       top database (default: the flow's final base top)
#   IR_MAP_INST      partition instance to map (default u_lane1)
#   IR_MAP_OUT       output folder (default build/ir_map)
#   IR_MAP_SPREAD    0: each partition's current drawn through its instance
#                    terminal, as a whole; 1: its pins made plain wires and
#                    its current drawn where its own M5 to M6 vias take it
#   IR_MAP_OHMS      optional list of layer and sheet (or cut) resistance,
#                    in ohms, set on the technology before the analysis,
#                    for example the values of sign-off's ir check
#   IR_MAP_RAILS     rails to analyse (default VDD VSS)
#   IR_MAP_PDN       optional grid script: the database's grid is removed
#                    and this one built in its place, to judge a grid
#                    before a run (signal wires are left as they are)
#
# A diagnostic, not a check. It loads every partition's and every own
# cell's power as in checks/ir_partition_pins.tcl, keeps the partitions
# connected as instances (IR_MAP_SPREAD=0), and puts probe cells of
# negligible current on the top's M6, M7, M8 and M9 supply shapes over the
# mapped partition, one every 2.7 um along each shape. Each probe reports
# the grid's voltage at its node, so the probes' table (probes.csv) and the
# summary by layer show at which level the drop builds: the top's mesh
# (M9 to M7), the M7 to M6 vias onto the partition's pins, or the
# connection of the partition's current to its pins.

set root [file dirname [file dirname [file normalize [info script]]]]
proc env_or { name default } {
  return [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}
set top_odb  [env_or IR_MAP_ODB $root/build/flow/pec_top/results/asap7/pec_top/base/6_final.odb]
set target   [env_or IR_MAP_INST u_lane1]
set out_dir  [env_or IR_MAP_OUT $root/build/ir_map]
set spread   [env_or IR_MAP_SPREAD 0]
set signoff_dir $root/build/signoff
set supply_v 0.7
set rails [env_or IR_MAP_RAILS { VDD VSS }]
set probe_pitch 2700
set probe_w 1e-12

proc fail { message } {
  puts "ir_map: FAIL $message"
  exit 1
}
proc read_file_checked { path } {
  if { ![file readable $path] } {
    fail "$path is missing"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

file mkdir $out_dir
read_db $top_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if { [env_or IR_MAP_PDN ""] != "" } {
  source $::env(IR_MAP_PDN)
  pdngen -ripup
  source $::env(IR_MAP_PDN)
  pdngen
  puts "ir_map: grid of $::env(IR_MAP_PDN)"
}
foreach { layer ohms } [env_or IR_MAP_OHMS {}] {
  [$tech findLayer $layer] setResistance $ohms
  puts "ir_map: $layer $ohms ohm"
}
foreach rail $rails {
  set_pdnsim_net_voltage -net $rail -voltage [expr { $rail == "VDD" ? $supply_v : 0.0 }]
}

# Probe masters: one 48 nm pin on each supply layer
set lef $out_dir/ir_probes.lef
set stream [open $lef w]
puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach rail { VDD VSS } use { POWER GROUND } {
  foreach layer { M5 M6 M7 M8 M9 } {
    puts $stream "MACRO ir_probe_${rail}_$layer\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.048 BY 0.048 ;"
    puts $stream "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;"
    puts $stream "    PORT\n      LAYER $layer ;\n        RECT 0 0 0.048 0.048 ;\n    END\n  END $rail"
    puts $stream "END ir_probe_${rail}_$layer"
  }
}
puts $stream "END LIBRARY"
close $stream
read_lef -library $lef

# =============================================================================
# Partitions' power, from their own sign-off runs
# =============================================================================

set target_inst [$block findInst $target]
if { $target_inst == "NULL" } {
  fail "no instance $target"
}
set box [$target_inst getBBox]
set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [string match ir_probe_* [$master getName]] } {
    continue
  }
  set design [$master getName]
  set log [read_file_checked $signoff_dir/$design/ir/VDD.log]
  if { ![regexp {Total power\s*:\s*(\S+) W} $log -> watts] } {
    fail "no total power in $signoff_dir/$design/ir/VDD.log"
  }
  if { !$spread } {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    puts [format "ir_map: %-9s %.2f mW at its terminal" [$inst getName] [expr { 1000 * $watts }]]
    continue
  }
  # Spread: pins as plain wires, current at the partition's M5 to M6 vias
  lassign [$inst getOrigin] origin_x origin_y
  foreach rail $rails {
    set iterm [$inst findITerm $rail]
    set net [$iterm getNet]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pbox [$mpin getGeometry] {
        odb::dbSBox_create $wire [$pbox getTechLayer] \
          [expr { $origin_x + [$pbox xMin] }] [expr { $origin_y + [$pbox yMin] }] \
          [expr { $origin_x + [$pbox xMax] }] [expr { $origin_y + [$pbox yMax] }] STRIPE
      }
    }
    $iterm disconnect
    set stream [open $signoff_dir/$design/ir/$rail.current.csv]
    gets $stream
    set master_tap [[ord::get_db] findMaster ir_probe_${rail}_M6]
    while { [gets $stream line] >= 0 } {
      lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
      if { $layer0 != "M5" || $layer1 != "M6" } {
        continue
      }
      set tap [odb::dbInst_create $block $master_tap ir_tap_${taps}]
      $tap setOrigin [expr { $origin_x + round(1000 * $x1) - 24 }] [expr { $origin_y + round(1000 * $y1) - 24 }]
      $tap setPlacementStatus FIRM
      [$tap findITerm $rail] connect $net
      set_pdnsim_inst_power -inst [$tap getName] -power [expr { $current * $supply_v }]
      incr taps
    }
    close $stream
  }
  puts [format "ir_map: %-9s %.2f mW spread over its vias" [$inst getName] [expr { 1000 * $watts }]]
}

# Own cells
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set stream [open $signoff_dir/pec_top/power/instances.tsv]
gets $stream
set own_w 0.0
while { [gets $stream line] >= 0 } {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set watts [lindex $fields end]
  if { $watts == 0 || ![dict exists $instances $name] } {
    continue
  }
  if { [[[dict get $instances $name] getMaster] isBlock] } {
    continue
  }
  set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts
  set own_w [expr { $own_w + $watts }]
}
close $stream
puts [format "ir_map: own cells %.2f mW" [expr { 1000 * $own_w }]]

# =============================================================================
# Probes on the supply shapes over the mapped partition
# =============================================================================

proc clip { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr { max($ax0, $bx0) }]
  set y0 [expr { max($ay0, $by0) }]
  set x1 [expr { min($ax1, $bx1) }]
  set y1 [expr { min($ay1, $by1) }]
  if { $x0 >= $x1 || $y0 >= $y1 } {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

set probes 0
foreach rail $rails {
  set net [$block findNet $rail]
  set points {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if { [lsearch -exact { M5 M6 M7 M8 M9 } $layer] < 0 } {
        continue
      }
      set shape [clip [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $area]
      if { $shape == {} } {
        continue
      }
      lassign $shape x0 y0 x1 y1
      # Along the shape's long side, at its centre line
      if { $x1 - $x0 >= $y1 - $y0 } {
        set y [expr { ($y0 + $y1) / 2 }]
        for { set x [expr { $x0 + 1350 }] } { $x < $x1 } { incr x $probe_pitch } {
          dict set points "$layer $x $y" 1
        }
      } else {
        set x [expr { ($x0 + $x1) / 2 }]
        for { set y [expr { $y0 + 1350 }] } { $y < $y1 } { incr y $probe_pitch } {
          dict set points "$layer $x $y" 1
        }
      }
    }
  }
  foreach point [dict keys $points] {
    lassign $point layer x y
    set probe [odb::dbInst_create $block [[ord::get_db] findMaster ir_probe_${rail}_$layer] \
      ir_probe_${rail}_${layer}_$probes]
    $probe setOrigin [expr { $x - 24 }] [expr { $y - 24 }]
    $probe setPlacementStatus FIRM
    [$probe findITerm $rail] connect $net
    set_pdnsim_inst_power -inst [$probe getName] -power $probe_w
    incr probes
  }
}
puts "ir_map: $probes probes over $target"

# =============================================================================
# Drop
# =============================================================================

set table [open $out_dir/probes.csv w]
puts $table "rail,layer,x_um,y_um,drop_mv"
foreach rail $rails {
  set voltage_csv $out_dir/$rail.voltage.csv
  file delete -force $voltage_csv
  analyze_power_grid -net $rail -voltage_file $voltage_csv
  set stream [open $voltage_csv]
  gets $stream
  set worst {}
  while { [gets $stream line] >= 0 } {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr { 1000.0 * ($rail == "VDD" ? $supply_v - $voltage : $voltage) }]
    if { [regexp "^ir_probe_${rail}_(M\[0-9\])_" $instance -> probe_layer] } {
      puts $table [format "%s,%s,%s,%s,%.3f" $rail $probe_layer $x $y $drop]
      set key $probe_layer
    } elseif { $instance == $target } {
      set key "$target terminal"
    } elseif { [string match ir_tap_* $instance] } {
      set key "$target pins (spread)"
      if { [expr { $x * 1000 }] < [lindex $area 0] || [expr { $x * 1000 }] > [lindex $area 2] } {
        continue
      }
    } else {
      continue
    }
    if { ![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 0] } {
      dict set worst $key [list $drop $x $y]
    }
    dict lappend all $rail/$key $drop
  }
  close $stream
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] drop x y
    set drops [dict get $all $rail/$key]
    set mean [expr { [tcl::mathop::+ {*}$drops] / [llength $drops] }]
    puts [format "ir_map: %s %-22s worst %6.2f mV (%.2f%%) at (%s, %s), mean %6.2f mV over %d nodes" \
      $rail $key $drop [expr { $drop / $supply_v / 10.0 }] $x $y $mean [llength $drops]]
  }
}
close $table
puts "ir_map: table in $out_dir/probes.csv"
