# -----------------------------------------------------------------------------
# grt_balance.tcl : clock arrival after global route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_latency.tcl]
source [file join [file dirname [info script]] clock_branch.tcl]
source [file join [file dirname [info script]] port_balance.tcl]

# The branches were balanced with placement parasitics. With the global
# routes the top's tree reads about 90 ps slower and the branches 10 to
# 20 ps, so the partitions come out early. They are only reported here.
estimate_parasitics -global_routing
report_partition_latency

# =============================================================================
# Port registers
# =============================================================================

# Placement parasitics put u_stream_out/port_slot 54 ps early on run 016's
# tree, and sign-off read it 208 ps late, so the port registers are
# balanced on the global routes. The new branches are routed
# incrementally, so that the detailed router and the next estimate see
# them.
foreach { prefix mode } { clkbuf_port rehang clkbuf_port_pad pad } {
  global_route -start_incremental
  balance_port_registers 20.0 25.0 $prefix $mode
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
balance_port_registers 20.0 25.0 clkbuf_port_none report

# =============================================================================
# Repair after the balance
# =============================================================================

# The flow's repair after global route (SKIP_INCREMENTAL_REPAIR = 1), run
# here on the balanced tree as the flow's global_route.tcl runs it: slew
# and load first, then setup and hold, each followed by legalization and
# an incremental global route of what moved.
if { [info exists ::env(TOP_GRT_REPAIR)] && $::env(TOP_GRT_REPAIR) } {
  utl::report "Repair after the port-register balance"
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  # The balance edits the database outside the resizer, and repair_design
  # then stops with EST-0104 (inconsistent parasitics state) after a fresh
  # estimate from the global routes alone; an estimate from placement
  # first clears that state
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  balance_port_registers 20.0 25.0 clkbuf_port_none report
}
