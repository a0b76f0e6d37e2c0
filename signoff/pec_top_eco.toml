# -----------------------------------------------------------------------------
# pec_top_eco.toml : sign-off configuration of the top, ECO revision
# -----------------------------------------------------------------------------
include = "signoff/pec_top.limits.toml"
design  = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/flow/pec_top/results/asap7/pec_top/eco/1_2_yosys.v"
odb   = "build/flow/pec_top/results/asap7/pec_top/eco/6_final.odb"
gds   = "build/flow/pec_top/results/asap7/pec_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/pec_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pec_top.shift.sdc"]

# Hardened partitions: views written from their databases, one corner a session
[[macro]]
name = "pec_lane"
lef  = "build/flow/pec_top/views/pec_lane.lef"
gds  = "build/flow/pec_lane/results/asap7/pec_lane/eco/6_final.gds"
lib  = { slow = "build/flow/pec_top/views/pec_lane_slow.lib", typical = "build/flow/pec_top/views/pec_lane_typical.lib", fast = "build/flow/pec_top/views/pec_lane_fast.lib" }

[[macro]]
name = "pec_history"
lef  = "build/flow/pec_top/views/pec_history.lef"
gds  = "build/flow/pec_history/results/asap7/pec_history/eco/6_final.gds"
lib  = { slow = "build/flow/pec_top/views/pec_history_slow.lib", typical = "build/flow/pec_top/views/pec_history_typical.lib", fast = "build/flow/pec_top/views/pec_history_fast.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

# The specification's budgets hold in the shift mode too
[[timing.port]]
name      = "pix_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "pix_out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.2]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Scan ports: 30% of the period of their clock, doc/constraints.rst
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# =============================================================================
# Clock-domain crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_command.ack_toggle", "u_command.request_toggle", "u_sequencer.core_busy", "u_status.pass_gray"]
reason = "command toggles, core busy level and Gray pass count, each through pec_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.weights", "u_ahb.table_word", "u_ahb.rows", "u_ahb.passes", "u_ahb.level_shift",
          "u_ahb.edge_threshold", "u_ahb.density", "u_ahb.decay_shift", "u_ahb.commit_mask",
          "u_ahb.commit_level", "u_ahb.command"]
to     = ["u_command.core_weights", "u_command.core_table_word", "u_command.core_rows",
          "u_command.core_passes", "u_command.core_level_shift", "u_command.core_edge_threshold",
          "u_command.core_density", "u_command.core_decay_shift", "u_command.core_commit_mask",
          "u_command.core_commit_level", "u_command.core_command"]
reason = "operands are held while a command is pending and loaded on the synchronized request toggle"

[[crossing]]
scheme = "reset"
from   = ["hrst_n"]
to     = ["u_reset.u_fabric_sync.u_sync.stage1"]
modes  = ["func"]
reason = "fabric reset pin, asserted asynchronously and released through two hclk stages"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_sync.u_sync.stage1"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through two clk stages"

[[crossing]]
scheme = "reset"
from   = ["u_reset.core_reset", "u_reset.fabric_reset", "u_status.u_core_reset_sync.q"]
modes  = ["func"]
reason = "each domain's reset also resets the other half of the command handshake through a reset synchronizer"

[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so HTRANS[0] is not read"

