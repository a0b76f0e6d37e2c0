# -----------------------------------------------------------------------------
# pre_grt.tcl : buffers at partition pins, then routing layers
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/pin_buffers.tcl
source $::env(TOP_FLOW_DIR)/route_layers.tcl
