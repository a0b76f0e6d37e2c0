# -----------------------------------------------------------------------------
# route_fix.tcl : slew and timing repair on the routed database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# The routed database, and the parasitics that sign-off extracted from it,
# one file a corner. The result replaces the filled database, and the
# flow's final report then writes 6_final again.
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# At the top, names that the tools made at the top scope from hierarchical
# ones (clknet_0_u_stream_out/_10348_) are escaped first: read as they
# stand, at least a thousand of the top's nets stayed without parasitics
# (runs/014).
set block [ord::get_db_block]
set modules {}
foreach module_instance [$block getModInsts] {
  if { [[$module_instance getParent] getName] == [[$block getTopModule] getName] } {
    lappend modules [$module_instance getName]
  }
}

set final_time [file mtime $::env(RESULTS_DIR)/6_final.odb]
foreach corner $::env(CORNERS) {
  set spef $::env(FIX_SPEF_DIR)/$::env(FIX_SPEF_$corner)
  if { ![file exists $spef] || [file mtime $spef] < $final_time } {
    error "no sign-off parasitics of the final database for corner $corner: $spef"
  }
  if { [info exists ::env(FIX_SPEF_NAMES)] && $::env(FIX_SPEF_NAMES) } {
    set named $::env(RESULTS_DIR)/fix_$corner.spef
    exec python3 [file join [file dirname [info script]] spef_names.py] \
      $spef $named {*}$modules >@ stdout
    set spef $named
  }
  read_spef -corner $corner $spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# =============================================================================
# Repair
# =============================================================================

# Only new and resized cells may move: every other instance is locked
# around the legalization and given back its status afterwards.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
}

source $::env(FIX_ROUTE_LAYERS)
remove_fillers
global_route -start_incremental

# Slow clock edges: where a register's clock pin sees more slew than
# FIX_CLOCK_SLEW (ps, the worst corner loaded) the driver of its net takes
# the next size of its family, for up to three rounds. Sign-off judges
# clock-pin slew at TT; the stage reads SS and FF only.
proc next_clock_master { name } {
  if { ![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> base suffix] } {
    return ""
  }
  foreach family { {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
                   {BUFx2 BUFx3 BUFx4 BUFx8 BUFx12 BUFx16f BUFx24} } {
    set i [lsearch -exact $family $base]
    if { $i >= 0 && $i < [llength $family] - 1 } {
      return "[lindex $family [expr { $i + 1 }]]$suffix"
    }
  }
  return ""
}

if { [info exists ::env(FIX_CLOCK_SLEW)] } {
  for { set round 1 } { $round <= 3 } { incr round } {
    set drivers {}
    set slow_pins 0
    foreach pin [all_registers -clock_pins] {
      if { [get_property $pin slew_max] <= $::env(FIX_CLOCK_SLEW) } {
        continue
      }
      incr slow_pins
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          dict set drivers [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    utl::report "Clock slew round $round: $slow_pins clock pins over $::env(FIX_CLOCK_SLEW) ps, [dict size $drivers] drivers"
    set resized 0
    dict for { name master } $drivers {
      set bigger [next_clock_master $master]
      if { $bigger == "" } {
        utl::report "  $name ($master): no larger size"
        continue
      }
      utl::report "  $name: $master to $bigger"
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $bigger]
      incr resized
    }
    if { $resized == 0 } {
      break
    }
  }
}
# The HB delay cells serve hold repair only. Left free for the slew and
# setup repairs, repair_design took HB1xp67 as load buffers on the top's
# output slot select nets, and setup at SS fell from +9.7 to -91.3 ps
# (runs/014).
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
repair_design -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -setup_margin 0 -verbose
set_dont_use $delay_cells
repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [$inst getMaster] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
utl::report "Route fix: [llength $changed] new or resized cells"

# Wires of every net on a new or resized cell are routed again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]] } {
      dict set touched [$net getName] 1
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
}
global_route -end_incremental

# The detailed router routes the whole block again whatever was touched
# (32 minutes for the lane's two new buffers, run 015), so it runs only
# where a cell changed.
if { [llength $changed] > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -verbose 0
} else {
  utl::report "Route fix: nothing changed, the routing stands"
}

# =============================================================================
# Fill and result
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
