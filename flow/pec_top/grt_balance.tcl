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
