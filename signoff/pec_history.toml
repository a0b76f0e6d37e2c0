# -----------------------------------------------------------------------------
# pec_history.toml : sign-off configuration of the history partition
# -----------------------------------------------------------------------------
include = "signoff/pec_history.limits.toml"
design  = "designs/pec_history.json"

[files]
synth = "build/flow/pec_history/results/asap7/pec_history/base/1_2_yosys.v"
odb   = "build/flow/pec_history/results/asap7/pec_history/base/6_final.odb"
gds   = "build/flow/pec_history/results/asap7/pec_history/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/pec_history.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pec_history.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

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

