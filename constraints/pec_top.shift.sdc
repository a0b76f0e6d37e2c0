# -----------------------------------------------------------------------------
# pec_top.shift.sdc : top level, scan shift mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold   8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# =============================================================================
# Mode
# =============================================================================

# Scan shift: every flip-flop takes its scan input, every clock gate is open
# and the reset pins bypass their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Every pin of the design, the partitions' pins among them, whose views
# carry tighter limits of their own on data inputs
set_max_transition 320 [current_design]
set_load 5 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Scan chains, 0 to 7 on clk and 8 and 9 on hclk
set core_scan_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set fabric_scan_inputs  [get_ports {scan_in[8] scan_in[9]}]
set core_scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_scan_outputs [get_ports {scan_out[8] scan_out[9]}]
set_input_delay  {*}$core_clock   -max 3000 $core_scan_inputs
set_input_delay  {*}$core_clock   -min    0 $core_scan_inputs
set_input_delay  {*}$fabric_clock -max 3000 $fabric_scan_inputs
set_input_delay  {*}$fabric_clock -min    0 $fabric_scan_inputs
set_output_delay {*}$core_clock   -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock   -min    0 $core_scan_outputs
set_output_delay {*}$fabric_clock -max 3000 $fabric_scan_outputs
set_output_delay {*}$fabric_clock -min    0 $fabric_scan_outputs

# Pixel input, from the rasterizer
set_input_delay  {*}$core_clock   -max  380 [get_ports {pix_in_valid pix_in_data*}]
set_input_delay  {*}$core_clock   -min    0 [get_ports {pix_in_valid pix_in_data*}]
set_output_delay {*}$core_clock   -max  380 [get_ports pix_in_ready]
set_output_delay {*}$core_clock   -min    0 [get_ports pix_in_ready]

# Pixel output, to the serializer
set_input_delay  {*}$core_clock   -max  470 [get_ports pix_out_ready]
set_input_delay  {*}$core_clock   -min    0 [get_ports pix_out_ready]
set_output_delay {*}$core_clock   -max  470 [get_ports {pix_out_valid pix_out_data*}]
set_output_delay {*}$core_clock   -min    0 [get_ports {pix_out_valid pix_out_data*}]

# AHB-Lite slave
set_input_delay  {*}$fabric_clock -max 1100 [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set_input_delay  {*}$fabric_clock -min    0 [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set_output_delay {*}$fabric_clock -max 1200 [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
set_output_delay {*}$fabric_clock -min    0 [get_ports {ahb_readyout ahb_resp ahb_rdata*}]

# Asynchronous resets, bounded below
set_input_delay  -clock clk  0 [get_ports rst_n]
set_input_delay  -clock hclk 0 [get_ports hrst_n]

# =============================================================================
# Exceptions
# =============================================================================

# clk and hclk stay asynchronous in this mode, and no chain mixes them. The
# functional crossings keep the bound of the functional mode, and hold does
# not apply across them.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The reset pins are asynchronous to both clocks. With test_mode high they
# reach the registered reset fan-out directly, and the bound of the
# functional mode holds for that path too.
set_max_delay  941 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hrst_n]
set_false_path -hold -from [get_ports {rst_n hrst_n}]
