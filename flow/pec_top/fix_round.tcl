# -----------------------------------------------------------------------------
# fix_round.tcl : port-register balance in each repair round
# -----------------------------------------------------------------------------

source [file join $::env(TOP_FLOW_DIR) clock_branch.tcl]
source [file join $::env(TOP_FLOW_DIR) port_balance.tcl]

# Hold at the partitions' inputs with the share that their views leave out
source [file join $::env(TOP_FLOW_DIR) partition_hold.tcl]

# Sign-off's parasitics, or the last round's own extraction, give the
# arrivals. Late units are hung on an earlier tap in the first round only,
# so that no branch is left without loads.
balance_port_registers 20.0 25.0 clkbuf_port_fix$::fix_round [expr { $::fix_round == 1 ? "rehang" : "pad" }]
