# -----------------------------------------------------------------------------
# scan_end_fix.tcl : functional loads that the scan reorder moved, put back
# -----------------------------------------------------------------------------

# The scan reorder after the clock tree (scan_reorder.tcl, before commit
# of this stage) moved the input of the first buffer on the path from a
# chain's last flop to scan_out onto the new last flop, even where that
# buffer also fed functional logic. In run 021 the reset synchronizer's
# output u_reset/u_core_sync/u_sync/q reached its inverter u_sync/_2_
# through the long-wire buffer wire6962, which also fed scan_out through
# wire6961, and the reorder hung wire6962 on u_sequencer/lane_cfg_addr[38]:
# sign-off's rtl check found the next states of u_reset.core_reset and
# u_reset.partition_rst_n changed. The corrected reorder stops at such a
# buffer. This stage repairs a routed database made before the correction:
# the functional buffer goes back on the synchronizer, the buffer towards
# scan_out stays on the chain's last flop, and only the nets touched are
# routed again. On a database where the synchronizer already drives the
# inverter, it changes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
source $::env(FIX_ROUTE_LAYERS)

proc inst_of { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "scan end fix: no instance $name"
  }
  return $inst
}

# The functional inverter's input, traced back through buffers
set sync_q   [inst_of {u_reset/u_core_sync/u_sync/q$_DFF_P_}]
set inverter [inst_of {u_reset/u_core_sync/u_sync/_2_}]
set sync_net [[$sync_q findITerm QN] getNet]
set net [[$inverter findITerm A] getNet]
set path {}
while { $net != $sync_net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
       && ![string match HB* [[[$driver getInst] getMaster] getName]] } {
    break
  }
  lappend path [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}
if { $net == $sync_net } {
  utl::report "Scan end fix: u_sync/_2_ is driven from u_sync/q, nothing to repair"
  set touched {}
} else {
  # path: buffers from the inverter back to the wrong flop. The first one
  # (nearest the inverter) feeds the inverter and the scan_out branch.
  set functional [lindex $path 0]
  set shared [[$functional findITerm Y] getNet]
  set upstream [[$functional findITerm A] getNet]
  set scan_loads {}
  foreach iterm [$shared getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $inverter } {
      lappend scan_loads $iterm
    }
  }
  if { [llength $scan_loads] != 1 } {
    error "scan end fix: [$shared getName] has [llength $scan_loads] loads beside the inverter, expected one towards scan_out"
  }
  set scan_load [lindex $scan_loads 0]
  utl::report "Scan end fix: [$functional getName] back on [$sync_net getName], [[$scan_load getInst] getName]/[[$scan_load getMTerm] getName] on [$upstream getName]"
  remove_fillers
  global_route -start_incremental
  set input [$functional findITerm A]
  $input disconnect
  $input connect $sync_net
  $scan_load disconnect
  $scan_load connect $upstream
  global_route -end_incremental
  set touched [list $sync_net $shared $upstream]
  foreach net $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_scan_end_fix_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  check_placement -verbose
}
utl::report "Scan end fix: [llength $touched] nets routed again"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
