# -----------------------------------------------------------------------------
# pec_history_eco.toml : sign-off configuration of the history, ECO revision
# -----------------------------------------------------------------------------
include = "signoff/pec_history.limits.toml"
design  = "build/eco/src/designs/pec_history.json"

[files]
synth = "build/flow/pec_history/results/asap7/pec_history/eco/1_2_yosys.v"
odb   = "build/flow/pec_history/results/asap7/pec_history/eco/6_final.odb"
gds   = "build/flow/pec_history/results/asap7/pec_history/eco/6_final.gds"

# The status outputs take the budget of every other output
[[mode]]
name = "func"
sdc  = ["constraints/pec_history.func.sdc", "eco/constraints/pec_history_status.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pec_history.shift.sdc", "eco/constraints/pec_history_status.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

# Partition port budgets, derived in doc/constraints.rst
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[allow]]
what   = "unread_input"
names  = ["cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the configuration word carries four weight bytes, and with TAPS = 3 the fourth is not read"

[[allow]]
what   = "unread_input"
names  = ["hist_dose_tile[9]", "hist_dose_tile[10]", "hist_dose_tile[20]", "hist_dose_tile[21]", "hist_dose_tile[31]", "hist_dose_tile[32]", "hist_dose_tile[42]", "hist_dose_tile[43]"]
reason = "each lane's dose tile carries its own lane number, which only the channel's assertion reads"

# =============================================================================
# ECO 2 against the base revision
# =============================================================================

# Ports, pins, outline, macros and every base cell's place stay as they
# were, and so does the clock tree. The power grid is not edited by the
# ECO stage, and the grid and ir checks judge it.
[frozen]
start  = "build/flow/pec_history/results/asap7/pec_history/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "status_saturated*", "status_tile*", "rst_n",
  "carry*", "armed*",
]
reason = """\
status_saturated and status_tile are the saturation record's outputs, \
which the specification adds in the twelve pin slots that the base keeps \
free on the south edge. rst_n keeps its place, but its west neighbour on \
the edge is now status_tile[10] instead of cfg_data[15]. The carry, armed \
and status flops are the record's new registers, which hang as sinks on \
existing leaves of the free clock."""

# At most 300 added cells, and at most 1% of the base's 36,777 placed cells
# moved
[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 367
