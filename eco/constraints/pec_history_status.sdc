# -----------------------------------------------------------------------------
# pec_history_status.sdc : status outputs of the ECO revision
# -----------------------------------------------------------------------------

# Read after the mode's own constraints, whose clock reference and output
# budget it takes. The base revision has no such ports.
set_output_delay {*}$core_clock -max $output_budget [get_ports {status_saturated status_tile*}]
set_output_delay {*}$core_clock -min 0              [get_ports {status_saturated status_tile*}]
