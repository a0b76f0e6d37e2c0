# -----------------------------------------------------------------------------
# pec_lane_eco.toml : sign-off configuration of the lane, ECO revision
# -----------------------------------------------------------------------------
include = "signoff/pec_lane.limits.toml"
design  = "build/eco/src/designs/pec_lane.json"

[files]
synth = "build/flow/pec_lane/results/asap7/pec_lane/eco/1_2_yosys.v"
odb   = "build/flow/pec_lane/results/asap7/pec_lane/eco/6_final.odb"
gds   = "build/flow/pec_lane/results/asap7/pec_lane/eco/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/pec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pec_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/rtl/macros/fakeram7_64x256.sv"]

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

# =============================================================================
# ECO 1 against the base revision
# =============================================================================

# Ports, pins, outline, macros and every base cell's place stay as they
# were, and so does the clock tree. The power grid is not edited by the
# ECO stage, and the grid and ir checks judge it.
[frozen]
start  = "build/flow/pec_lane/results/asap7/pec_lane/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_apply/_0947_", "u_apply/_0969_",
  "u_apply/_1077_", "u_apply/_1099_",
  "u_apply/_1051_", "u_apply/_1073_",
  "u_apply/_0895_", "u_apply/_0917_",
  "u_apply/_1025_", "u_apply/_1047_",
  "u_apply/_0999_", "u_apply/_1021_",
  "u_apply/_0973_", "u_apply/_0995_",
  "u_apply/_0921_", "u_apply/_0943_",
  "u_select/shift[2]$_DFF_P_", "u_select/shift[10]$_DFF_P_",
  "u_select/shift[18]$_DFF_P_", "u_select/shift[26]$_DFF_P_",
  "u_select/shift[34]$_DFF_P_", "u_select/shift[42]$_DFF_P_",
  "u_select/shift[50]$_DFF_P_", "u_select/shift[58]$_DFF_P_",
]
reason = """\
The u_apply cells are the bit-0 carry (AND2) and its NOR2 of each slot, \
which a full adder with the rounding bit as carry-in replaces, so they are \
removed. The u_select flops hold bit 2 of each slot's selected shift, which \
the rounding reads, and are new sinks on existing leaves of the free clock."""

# At most 300 added cells, and at most 1% of the base's 24,647 placed cells
# moved
[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 246
