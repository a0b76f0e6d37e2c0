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
repair_design -verbose
repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -setup_margin 0 -verbose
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -verbose 0

# =============================================================================
# Fill and result
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
