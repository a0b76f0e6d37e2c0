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

![routed lane partition, run 021](runs/pictures/pec_lane_021.png)

![routed top, run 023](runs/pictures/pec_top_023.png)

## Targets and results

The table lists each target of the requirements with the latest measured
figure, the run that gave it and the commit of the flow. Timing is
sign-off's, from the routed and extracted database at SS and FF; paths
through the SRAM models rest on typical-only views, so they are estimates.
Run 021 rebuilt every level of both revisions from commits 9028ca3 and
5179fad (runs/021_rebuild_top_repair.rst). Run 022 rebuilt the top of both
revisions from its floorplan with a new grid and port-register target, on
run 021's partitions (runs/022_top_grid_port_skew.rst). Run 023 ran the
top's final repair once more on run 022's top with commit d1a5cf7, made the
ECO top again on it, and signed off both tops (runs/023_top_clock_leaf.rst).

| Target | Limit | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, setup +64.5 ps, hold +6.0 ps | PASS, setup +63.4 ps, hold +5.2 ps | runs/021 (commit 9028ca3) |
| Sign-off, history | SIGNOFF PASS | PASS, setup +71.2 ps, hold +6.4 ps | PASS, setup +71.0 ps, hold +6.5 ps | runs/021 (commit 9028ca3) |
| Sign-off, top | SIGNOFF PASS | PASS: setup +16.0 ps at SS, hold +6.1 ps at FF, worst clock-pin slew 46.95 ps at TT, ir 1.81%, drc and lvs pass | OPEN: every check passes but mutants (`tool:` row, 23 of 30); setup +16.7 ps at SS, hold +5.9 ps at FF, clock-pin slew 46.50 ps, ir 1.82%, frozen, equiv, drc and lvs pass; 195 added, 0 moved | runs/023 (commit d1a5cf7) |
| ECO change | 300 cells added, 1% moved per level | \- | lane 224 added, 0 moved; history 167 added, 0 moved (runs/021); top 195 added, 61 removed, 0 moved (runs/023) | runs/021, runs/023 |
| Throughput | 34.0 Gpixel/s | 34.006 Gpixel/s | 34.006 Gpixel/s | `check-throughput` and sign-off's bench, runs/021, runs/023 |
| Flat timing | setup and hold met at SS and FF | met: setup +9.3 ps SS, +215.8 ps FF; hold +14.4 ps SS, +5.1 ps FF, both modes (runs/023) | met: setup +11.2 ps SS, +215.0 ps FF; hold +15.0 ps SS, +5.0 ps FF, both modes (runs/023) | `check-flat-timing`, runs/023 |
| Port-register skew | 5% of the period (47.05 ps) | 15.27 ps at SS, 12.63 ps at TT, 11.66 ps at FF (runs/023) | 14.98 ps at SS, 12.50 ps at TT, 11.56 ps at FF (runs/023) | sign-off's clocks check, runs/023 |
| Lane outline | 1.6:1 at 46% | 132.624 x 82.890 um, 37.0% of the core | 132.624 x 82.890 um, 37.3% | `check-utilization`, runs/021, runs/023 |
| History outline | square at 52% | 99.900 x 99.900 um, 51.6% | 99.900 x 99.900 um, 51.8% | `check-utilization`, runs/021, runs/023 |
| Top outline | channels of 12 um at most | 569.808 x 231.660 um, channels 11.958 um | same | `check-channels`, runs/021, runs/023 |
| SLVT share | 35% of cells at most | 0.30% lane, 0.30% history, 0.68% top (runs/023) | 0.30% lane, 0.30% history, 0.67% top (runs/023) | `check-slvt`, runs/021 and runs/023 |
| M6 left to the top | a third of each partition's | 95.1% lane, 99.9% history free of partition signals | 95.0% lane, 99.9% history | `check-m6`, runs/021, runs/023 |
| Heating loop | 16 cycles at most | 13 cycles | 13 cycles | `check-heating-loop`, runs/021, runs/023 |
| Static IR drop | 1% per partition, 2% top, 3% summed | lane 0.88%, history 0.69% (sign-off, runs/021); top 1.81% (sign-off, runs/023); top grid at the partitions' pins 0.86%, top's cells 0.52%, summed 1.74% (own checks, runs/023) | top 1.82% (sign-off); top grid at the partitions' pins 0.86%, top's cells 0.52%, summed 1.74% (own checks), runs/023 | sign-off's ir check and `check-ir-*`, runs/021 and runs/023 |
| Placed cells | about 111,000 | 4 x 24,647 lane, 36,776 history (runs/021), 25,120 top (runs/023) | ECO adds 224 per lane, 167 history, 195 top | `check-slvt` counts, runs/021 and runs/023 |

## Status

Release 1.0 is declared on the databases of runs 021 (partitions) and 023
(top), as the table above and the list below give them. Signed off, by
SIGNOFF PASS of the `signoff` command:

- `pec_lane` and `pec_history`, base and ECO revisions (run 021, flow
  commit 9028ca3, ECO stages of commits 5179fad and earlier);
- `pec_top`, base revision (run 023: 29 checks passed, drc and lvs among
  them; flow commit d1a5cf7 on the top of run 022, commits 8b2bd3f,
  1cd08b4 and e09d806). Its figures are recorded in `runs/signoff.csv`,
  and a second whole run with `--release` compared them and passed all 30
  checks that apply.

Not signed off:

- `pec_top`, ECO revision: SIGNOFF OPEN (run 023). Every check passes,
  frozen, equiv, drc and lvs among them, but mutants: 23 of 30 caught
  against 26 over all modules (18 of 20 in control logic, which passes).
  The seven survivors are reached by no legal stimulus
  (doc/verification.rst section 10.6), and the command did not try them
  for equivalence on this revision because the design is too large; the
  item stands in `signoff/pending` as a `tool:` row after three runs
  (runs 021, 022 and 023) with the same draw and survivors. Its figures
  are recorded in `runs/signoff.csv`.

Not done, and weaknesses:

- One `make signoff` from an empty build folder has not run to its end.
  Run 024 (runs/024_make_signoff.rst) started it on a clean clone of
  commit 1408e71 with an empty build folder: both partitions of both
  revisions were rebuilt and gave SIGNOFF PASS, and the top was rebuilt
  from synthesis to its final repair and passed every sign-off check that
  applies but the record: its setup slack at SS, +43.7 ps, lies 27.6 ps
  above the +16.0 ps recorded for the delivered top, outside the record's
  tolerance of 18.8 ps (SIGNOFF FAIL on record only; not recorded, and the
  delivered databases were not replaced). Its own checks passed but flat
  hold at the fast corner, -3.4 ps at one lane input
  (`u_lane0/u_input/in_data[15]`), where the top's sign-off read +6.2 ps. The run was
  stopped before the ECO top's sign-off and the own checks and hand-off of the
  ECO revision. The steps that ended are noted with the hash of their
  inputs, so `make signoff` in that clone skips them and runs the rest (the
  top's sign-off and base checks again, as they did not pass). The delivered databases were made by the stage targets in
  the order that `make signoff` runs them, over several runs and commits:
  the partitions in run 021, the top from its floorplan in run 022 and its
  last repair pass in run 023.
- `make signoff` of commit 2b14e6c, which starts each step once the steps
  that it reads have ended, has been tried only with a stand-in for make
  that logs its arguments; run 024 ran the fixed branches of commit
  1408e71, in which the finished top waited 1.7 hours for the ECO
  partitions.
- The signed top keeps the four clock buffers that run 022's repair put in
  series on one leaf of `u_stream_in`; the arrivals behind them were
  settled with them in place (runs/023, section 2).
- Sign-off's drc deck ran on 274 of the top's 1,368 windows, the ones that
  the command draws; the others were not checked.
- Paths through the SRAM macros rest on typical-only views.

Run 023 removed the last clock-pin slew miss of run 022 (67.4 ps at TT on
`u_stream_in/lane_data[130]`, against 60 ps): the repair on the routed top
had put that leaf's new buffer at the centre of three sinks that spread
122 um, round after round. A net whose sinks lie farther apart than from
their driver now moves its farthest sink alone to a buffer beside it; the
worst clock pin is 46.95 ps at TT on the base top and 46.50 ps on the ECO
top. Run 022 had found the causes of run 021's two other misses at the
top, port-register skew (sign-off's target taken by the balance) and the
static drop (M8 and M9 meshes doubled); runs/022 gives them.

The RTL is frozen at commit e4d1edb, with the two later changes that
runs/013 and runs/016 give (the top's `scan_in` wiring and the TAPS range
check). The ECO revision (ECO 1 and ECO 2, specification section 10) is
kept as patches in `eco/`, applied by `make eco-sources`, and made on the
base's routed databases by one scripted stage a level.

Every open item stands in `signoff/pending` with its figure. There is no
`tb/pending`, which the command reads as an empty list: no testbench miss
is open.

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
| `make top-fix-final` | two more repair rounds on the repaired top, each routing only what it changed (after `make parasitics-pec_top`) |
| `make top-scan-end-fix` | puts back a functional load that the scan reorder of flows before commit 5179fad moved (runs/021); changes nothing on a database built since |
| `make eco-lane`, `make eco-history`, `make eco-history-views`, `make eco-top` | the ECO revision's stages on the base's routed databases |
| `make checks` | the project's own checks (scan shift, four-state outputs, heating loop, throughput, layout figures, drop at the top's own cells and at the partitions' pins, summed drop, flat timing, port skew) |
| `make eco-sources` | the ECO revision's sources: a copy in `build/eco/src` with the patches of `eco/` applied |
| `make handoff REVISION=base`, `make handoff REVISION=eco` | hand-off views of every level of a revision (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) with a manifest, in `build/handoff/REVISION` |
| `make checks REVISION=eco` | the own checks on the ECO revision (after `make eco-sources`) |
| `make early` | `signoff --early` on every level |
| `openroad -exit scripts/ir_map.tcl` | voltage map of the top's grid around one partition (a diagnostic; options in the script's header), pictured by `scripts/ir_map_picture.py` |
| `make signoff` | both revisions to GDS from a clean checkout, every sign-off check at every level of each, the own checks and the hand-off views (`flow/signoff.sh`: a graph of steps that start once what they read has ended, at the thread counts that made the delivered databases; a step that ended on the same inputs is not run again, so a stopped run goes on). The detailed router does not repeat its result exactly, so a rebuild's figures are its own (runs/023, runs/024). Run 024 took 4.8 hours to the end of the top's sign-off with the fixed branches of commit 1408e71 |
| `signoff run signoff/NAME.toml --release --out build/signoff/NAME_release` | a level's whole sign-off with the release bars, under which nothing may be open; its own folder keeps the own checks' inputs in `build/signoff/NAME` |
| `bash .ci/run` | the CI test command |

CI runs the model checks, the case regeneration, `signoff --only
lock,design,bench,coverage` at every level with mutants at the top,
`signoff --only lock,design,bench` on the ECO revision's patched copy, both partition
flows through placement, the floorplan check of each, the top's synthesis on
the placed partitions' views, and `signoff --early` on every level. The early
run fails on an unconstrained endpoint or a constraint that matches nothing,
and the floorplan check on an illegal macro or an unconnected supply. A
clean clone of commit 2b14e6c took 836 s for all of it (7 passed) on the
15-core build machine, beside a sign-off run (run 024).

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/floorplan.rst`, `doc/floorplan_top.rst`, `doc/constraints.rst`,
`doc/verification.rst`, `doc/design_review.rst`, `doc/integration.rst`.
Run records: `runs/`.
