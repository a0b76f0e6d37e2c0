# Cloquet-PEC

Cloquet-PEC is the edge-placement and resist-heating dose compensator of a
multi-beam mask writer's blanker data chip. It takes 160-bit pixel beats (four
stripes of eight 5-bit pixels a cycle), finds edge pixels and their direction
with four 3 x 3 gradient kernels, bins a 5 x 5 local density, and adds a
signed dose shift read from a per-stripe 64 x 256 table addressed by a heat
level. A history of 2,048 tiles accumulates the written dose, decays it once a
pass and returns the level to the lanes. The block is built in ASAP7 at
0.941 ns (1.0627 GHz) from four `pec_lane` partitions, one `pec_history`
partition and the `pec_top` level, with 24 SRAM macros.

![routed lane partition](runs/pictures/pec_lane_012.png)

## Targets and results

The table lists each target of the requirements with the latest measured
figure and the run that gave it. Timing is sign-off's, from the routed and
extracted database at SS and FF; paths through the SRAM models rest on
typical-only views, so they are estimates. Both partitions are signed off; the top
is not.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 34.0 Gpixel/s | 34.006 Gpixel/s | `check-throughput`, runs/016 (commit 2d19c02) |
| Core clock, lane | 0.941 ns at SS, hold at FF | setup +64.5 ps, hold +6.0 ps | sign-off of run 015's database, runs/016 (commit e3bfb18) |
| Core clock, history | 0.941 ns at SS, hold at FF | setup +72.5 ps, hold +6.4 ps | sign-off, runs/016 (commit 2d19c02) |
| Core clock, top | 0.941 ns at SS, hold at FF | setup +3.0 ps at SS; hold -36.4 ps at FF on 4 endpoints, not met | sign-off after the repair on the routed database, runs/016 (flow of commit 2d19c02, repair of e7e58c7) |
| Flat timing | setup and hold met at SS and FF | SS met in both modes; FF hold -22.3 ps on 5 endpoints, not met | `check-flat-timing`, runs/016 |
| Lane outline | 1.6:1 at 46% | 132.624 x 82.890 um | sign-off goal, runs/015 |
| History outline | square at 52% | 99.900 x 99.900 um, 57.1% with macros | sign-off goal, runs/016 |
| Top outline | channels of 12 um at most | 569.808 x 231.660 um, channels 11.958 um | `check-channels`, runs/016 |
| SLVT share | 35% of cells at most | 0.30% lane, 0.30% history, 1.95% top | `check-slvt`, runs/016 |
| M6 left to the top | a third of each partition's | 95.1% lane, 99.9% history free of partition signals | `check-m6`, runs/016 |
| Heating loop | 16 cycles at most | 13 cycles | `check-heating-loop`, runs/016 |
| Static IR drop | 1% per partition, 2% top, 3% summed | lane 0.88%, history 0.69% (sign-off, runs/015 and runs/016); top grid at the partitions' pins 10.34% on VDD in run 016's top, 1.39% with the grid of commit 63a1708 on run 015's database regridded (not yet routed); top's own cells 0.45%; sign-off's own top figure 6.69% and 6.77% at the node where it draws a partition's current (`tool:` row) | `check-ir-partition-pins`, `check-ir-top-cells`, sign-off on a copy with the pin buffers' supply pins joined, runs/016 |
| Placed cells | about 111,000 | about 160,000: 4 x 24,647 lane, 36,776 history, 24,998 top | `check-slvt` counts on the final databases, runs/016 |

## Status

The RTL is frozen at commit e4d1edb. A later RTL change needs a reason
from a report, a review or a failing test. Two changes followed. In commit
cdaaebf the top's RTL drives each partition's `scan_in` as the layout's
chains do, because the top's equiv and rtl checks of runs/013 found those
40 pins rewired by the chain stitching. In commit da8761b the history stops
elaboration for a TAPS outside 3 to 7, which its tap-word schedule cannot
serve; the TAPS = 3 netlist is unchanged and the history passed sign-off
again on it (runs/016).

The lane and the history pass every check of a full `signoff` run in both
modes (SIGNOFF PASS, runs/015 and runs/016). The top is not signed off. Its
run 016 meets setup at every corner and flat setup at SS, where run 015
missed it by 345.3 ps, but its repaired database failed sign-off's routing,
drc, lvs and grid checks (SIGNOFF FAIL, runs/016) through two defects of
that run's flow, which are fixed in the repository and not yet rebuilt: the repair stage extracted
parasitics in its own session before writing the database, which dropped
the router's patch shapes, and the pin buffers were held before their
supply pins were joined. The top's grid was strengthened after run 016
(commit 63a1708) and has not been routed yet. Every miss stands in
`signoff/pending` with its figure.

The ECO revision (ECO 1 and ECO 2, specification section 10) is specified,
reviewed from the requirements alone (doc/design_review.rst section 4),
modelled, and written as patches in `eco/` that `make eco-sources` applies
to a copy; the testbench passes all twelve runs on both revisions. ECO 1
is scripted on the routed lane (runs/017); the rest of the ECO work is
listed below.

Run 020 rebuilt every level from a clean checkout with the port
registers balanced as one group. Its top passes sign-off's routing, drc,
lvs, grid and ir checks, and misses hold by 13.0 ps at FF on 37
endpoints, port-register skew by 7.4 ps (54.4 ps against 47.05 ps) and
slew at 9 partition inputs (runs/020). The open items below that name
run 016 are superseded by that record and by `signoff/pending`.

Open items:

- The top's tree: the port registers are not balanced as one group. The
  register tree's east branch puts `u_stream_out/port_slot` 208 ps after
  the mean arrival at SS, where no data-path delay closes hold (-36.4 ps
  at FF) and setup (+24.0 ps) together, and the history's clock pin
  arrives 49.9 ps after the top's mean. Port-register skew is 208.0 ps
  against 47.05 ps, and 6 clock pins see up to 143.9 ps of slew at TT
  against 60 ps.
- Eight partition inputs see 51 to 66 ps of slew at SS against the views'
  50 ps.
- The top's rebuild with the corrected repair stage and the new grid, and
  a whole sign-off run of it.
- Sign-off's ir check at the top draws each partition's current at one
  node (`tool:` row, 6.69% and 6.77%); `check-ir-partition-pins` stands in.
- Mutants of the ECO revision: 23 of 30 against 26; the seven survivors
  are reached by no legal stimulus (doc/verification.rst section 10.6), and
  the base revision's draw catches 27 of 30.
- ECO 1 is made on the routed lane by `make eco-lane` with 224 cells
  added by hand and none moved (runs/017; a synthesized change took 476
  against the limit of 300), and passes the sign-off checks run on it, but
  the ECO lane has had no whole sign-off run. ECO 2's scripts on the
  history and the top, the ECO revision's views and sign-off, and the
  release are not done.

## Using the repository

Required tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs a level off), Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator 5,
Icarus Verilog 13, KLayout and Python 3 with NumPy.

| Command | Does |
|---|---|
| `make model` | reference model checks |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make sim` | testbench runs on the RTL (`signoff --only design,bench`) |
| `make lane-place`, `make history-place`, `make top-place` | flows through placement |
| `make lane-check`, `make history-check` | floorplan and scan targets of a placed partition |
| `make lane-gds`, `make history-gds`, `make top-gds` | flows to GDS, each stage from the saved database of the one before |
| `make lane-fix`, `make history-fix`, `make top-fix` | timing repair on the routed database with sign-off's parasitics |
| `make checks` | the project's own checks (scan shift, four-state outputs, heating loop, throughput, layout figures, drop at the top's own cells and at the partitions' pins, summed drop, flat timing, port skew) |
| `make eco-sources` | the ECO revision's sources: a copy in `build/eco/src` with the patches of `eco/` applied |
| `make handoff REVISION=base` | hand-off views of every level (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) with a manifest, in `build/handoff` |
| `make early` | `signoff --early` on every level |
| `make signoff` | every level to GDS, every sign-off check at every level, and the own checks |
| `bash .ci/run` | the CI test command |

CI runs the model checks, the case regeneration, `signoff --only
lock,design,bench,coverage` at every level with mutants at the top,
`signoff --only lock,design,bench` on the ECO revision's patched copy, both partition
flows through placement, the floorplan check of each, the top's synthesis on
the placed partitions' views, and `signoff --early` on every level. The early
run fails on an unconstrained endpoint or a constraint that matches nothing,
and the floorplan check on an illegal macro or an unconnected supply. A
clean clone of commit 6ad86f1 took 16 minutes for all of it on the 15-core
build machine (runs/016).

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/floorplan.rst`, `doc/floorplan_top.rst`, `doc/constraints.rst`,
`doc/verification.rst`, `doc/design_review.rst`, `doc/integration.rst`.
Run records: `runs/`.
