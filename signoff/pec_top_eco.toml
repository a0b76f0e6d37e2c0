# -----------------------------------------------------------------------------
# pec_top_eco.toml : sign-off configuration of the top, ECO revision
# -----------------------------------------------------------------------------
include = "signoff/pec_top.limits.toml"
design  = "build/eco/src/design.json"
patience = 3

# The base top's final database, which the ECO stage starts from
[vars]
base_odb = "build/flow/pec_top/results/asap7/pec_top/base/6_final.odb"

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

# Hardened partitions: views written from their databases, one corner a
# session. The lane keeps its base views, because ECO 1 changes no port.
[[macro]]
name = "pec_lane"
lef  = "build/flow/pec_top/views/pec_lane.lef"
gds  = "build/flow/pec_lane/results/asap7/pec_lane/eco/6_final.gds"
lib  = { slow = "build/flow/pec_top/views/pec_lane_slow.lib", typical = "build/flow/pec_top/views/pec_lane_typical.lib", fast = "build/flow/pec_top/views/pec_lane_fast.lib" }

# The history's views carry the status pins of its ECO database
[[macro]]
name = "pec_history"
lef  = "build/flow/pec_top/views_eco/pec_history.lef"
gds  = "build/flow/pec_history/results/asap7/pec_history/eco/6_final.gds"
lib  = { slow = "build/flow/pec_top/views_eco/pec_history_slow.lib", typical = "build/flow/pec_top/views_eco/pec_history_typical.lib", fast = "build/flow/pec_top/views_eco/pec_history_fast.lib" }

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_history.status_saturated"]
to     = ["u_status.u_saturated_sync.stage1"]
reason = "saturation flag of the history, a clk register, through pec_sync into hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_history.status_tile"]
to     = ["u_status.saturation_tile"]
reason = "the history holds the tile index while the flag is 1, and the copy loads it once on the synchronized flag"

[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so HTRANS[0] is not read"

# =============================================================================
# ECO 2 against the base revision
# =============================================================================

# Ports, pins, outline, macros and every base cell's place stay as they
# were, and so does the clock tree. The power grid is not edited by the
# ECO stage, and the grid and ir checks judge it.
[frozen]
start  = "$base_odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_status/saturation_flag*", "u_status/saturation_tile*",
  "u_status/u_saturated_sync/stage1*", "u_status/u_saturated_sync/q*",
  "u_ahb/_4456_", "u_ahb/_4462_", "u_ahb/_4463_", "u_ahb/_4464_",
  "u_ahb/_4465_", "u_ahb/_4466_", "u_ahb/_4472_", "u_ahb/_4473_",
  "u_ahb/_4474_", "u_ahb/_4475_", "u_ahb/_4476_", "u_ahb/_4482_",
  "u_ahb/_4483_", "u_ahb/_4484_", "u_ahb/_4485_", "u_ahb/_4504_",
  "u_ahb/_4511_", "u_ahb/_4513_", "u_ahb/_4514_", "u_ahb/_4515_",
  "u_ahb/_4516_", "u_ahb/_4528_", "u_ahb/_4529_", "u_ahb/_4535_",
  "u_ahb/_4538_", "u_ahb/_4539_", "u_ahb/_4540_", "u_ahb/_4541_",
  "u_ahb/_4544_", "u_ahb/_4551_", "u_ahb/_4554_", "u_ahb/_4555_",
  "u_ahb/_4556_", "u_ahb/_4558_", "u_ahb/_4559_", "u_ahb/_4570_",
  "u_ahb/_4571_", "u_ahb/_4572_", "u_ahb/_4578_", "u_ahb/_4580_",
  "u_ahb/_4581_", "u_ahb/_4584_", "u_ahb/_4585_", "u_ahb/_4586_",
  "u_ahb/_4587_", "u_ahb/_4598_", "u_ahb/_4599_", "u_ahb/_4600_",
  "u_ahb/_4940_", "u_ahb/_4941_", "u_ahb/_4942_", "u_ahb/_4965_",
  "u_ahb/_4966_", "u_ahb/_4967_", "u_ahb/_4969_", "u_ahb/_4992_",
  "u_ahb/_4993_", "u_ahb/_4997_", "u_ahb/_4998_", "u_ahb/_5025_",
  "u_ahb/_5026_",
]
reason = """\
The u_status flops are the saturation register's copy and the two stages \
of its flag synchronizer, which the ECO adds as sinks on existing leaves \
of the free hclk tree. The u_ahb gates are the base's read data and \
response logic for the registers that the ECO changes (ahb_rdata bits 0, \
1 and 16 to 26, ahb_resp and ahb_readyout). Once the stage connects those \
registers to their new logic, these gates drive nothing, and the stage \
removes them."""

# At most 300 added cells, and at most 1% of the base's 25,301 placed cells
# moved
[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 253
