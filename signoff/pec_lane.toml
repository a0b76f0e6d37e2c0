# -----------------------------------------------------------------------------
# pec_lane.toml : sign-off configuration of the lane partition
# -----------------------------------------------------------------------------
include = "signoff/pec_lane.limits.toml"
design  = "designs/pec_lane.json"

[files]
synth = "build/flow/pec_lane/results/asap7/pec_lane/base/1_2_yosys.v"
odb   = "build/flow/pec_lane/results/asap7/pec_lane/base/6_final.odb"
gds   = "build/flow/pec_lane/results/asap7/pec_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/pec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pec_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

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

