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

![routed lane partition, run 024](runs/pictures/pec_lane_024.png)

![routed top, run 025](runs/pictures/pec_top_025.png)

## Targets and results

The table lists each target of the requirements with the latest measured
figure, the run that gave it and the commit of the flow. Timing is
sign-off's, from the routed and extracted database at SS and FF; paths
through the SRAM models rest on typical-only views, so they are estimates.
Run 024 ran `make signoff` from an empty build folder on a clean clone of
commit 1408e71 and rebuilt the partitions of both revisions
(runs/024_make_signoff.rst). Run 025 ran `make signoff` of commit 1c50168
to its end in that clone, on run 024's partition flow steps, whose inputs
had not changed: it rebuilt the top of both revisions with the partitions'
hold share in the top's repair, and signed off and checked every level of
both revisions (runs/025_partition_hold_share.rst).

| Target | Limit | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, setup +64.8 ps, hold +7.2 ps | PASS, setup +63.9 ps, hold +6.5 ps | runs/025 on run 024's database (commit 1c50168) |
| Sign-off, history | SIGNOFF PASS | PASS, setup +71.9 ps, hold +7.3 ps | PASS, setup +70.6 ps, hold +7.4 ps | runs/025 on run 024's database (commit 1c50168) |
| Sign-off, top | SIGNOFF PASS | PASS, record included: setup +42.4 ps at SS, hold +6.5 ps at FF, worst clock-pin slew 54.01 ps at TT, ir 1.81%, drc and lvs pass | OPEN: every check passes but mutants (`tool:` row, 23 of 30); setup +43.3 ps at SS, hold +5.4 ps at FF, clock-pin slew 53.79 ps, ir 1.82%, record, frozen, equiv, drc and lvs pass; 196 added, 0 moved | runs/025 (commit 1c50168) |
| ECO change | 300 cells added, 1% moved per level | \- | lane 224 added, 0 moved; history 167 added, 0 moved (runs/024); top 196 added, 61 removed, 0 moved (runs/025) | runs/024, runs/025 |
| Throughput | 34.0 Gpixel/s | 34.006 Gpixel/s | 34.006 Gpixel/s | `check-throughput` and sign-off's bench, runs/025 |
| Flat timing | setup and hold met at SS and FF | met: setup +21.0 ps SS, +219.1 ps FF; hold +11.5 ps SS, +6.5 ps FF, both modes | met: setup +21.2 ps SS, +218.7 ps FF; hold +11.3 ps SS, +5.4 ps FF, both modes | `check-flat-timing`, runs/025 |
| Port-register skew | 5% of the period (47.05 ps) | 18.78 ps at SS, 23.79 ps at TT, 25.96 ps at FF | 19.27 ps at SS, 24.20 ps at TT, 26.52 ps at FF | sign-off's clocks check, runs/025 |
| Lane outline | 1.6:1 at 46% | 132.624 x 82.890 um, 37.0% of the core | 132.624 x 82.890 um, 37.3% | `check-utilization`, runs/025 |
| History outline | square at 52% | 99.900 x 99.900 um, 51.6% | 99.900 x 99.900 um, 51.8% | `check-utilization`, runs/025 |
| Top outline | channels of 12 um at most | 569.808 x 231.660 um, channels 11.958 um | same, channels 11.958 um | `check-channels`, runs/025 |
| SLVT share | 35% of cells at most | 0.30% lane, 0.30% history, 0.77% top | 0.30% lane, 0.30% history, 0.76% top | `check-slvt`, runs/025 |
| M6 left to the top | a third of each partition's | 95.1% lane, 99.9% history free of partition signals | 95.0% lane, 99.9% history | `check-m6`, runs/025 |
| Heating loop | 16 cycles at most | 13 cycles | 13 cycles | `check-heating-loop`, runs/025 |
| Static IR drop | 1% per partition, 2% top, 3% summed | lane 0.88%, history 0.69% (sign-off); top 1.81% (sign-off); top grid at the partitions' pins 0.86%, top's cells 0.53%, summed 1.74% (own checks) | lane 0.88%, history 0.70% (sign-off); top 1.82% (sign-off); top grid at the partitions' pins 0.86%, top's cells 0.53%, summed 1.74% (own checks) | sign-off's ir check and `check-ir-*`, runs/025 |
| Placed cells | about 111,000 | 4 x 24,649 lane, 36,777 history, 25,158 top | 4 x 24,857 lane, 36,944 history, 25,293 top | `check-slvt` counts, runs/025 |

## Status

Release 1.0 is declared on the databases that `make signoff` of commit
1c50168 builds, as run 025 made them (the partitions' flow steps of run
024, the tops of run 025), with the figures of the table above. They
replace the databases of runs 021 and 023, from which the earlier
statement of release 1.0 was made. Signed off, by SIGNOFF PASS of the
`signoff` command in run 025:

- `pec_lane` and `pec_history`, base and ECO revisions (29 and 30 checks
  passed);
- `pec_top`, base revision: 30 checks passed, the record, drc and lvs
  among them. Its setup and hold figures in `runs/signoff.csv` were
  renewed from run 024's rebuild before the run, whose setup (+43.7 ps)
  lay outside the record's tolerance of the databases of run 023
  (+16.0 ps).

Not signed off:

- `pec_top`, ECO revision: SIGNOFF OPEN (run 025). Every check passes,
  record, frozen, equiv, drc and lvs among them, but mutants: 23 of 30
  caught against 26 over all modules (18 of 20 in control logic, which
  passes). The seven survivors are reached by no legal stimulus
  (doc/verification.rst section 10.6), and the command did not try them
  for equivalence on this revision because the design is too large; the
  item stands in `signoff/pending` as a `tool:` row after five runs (runs
  021 to 025) with the same draw and survivors.

Every own check of both revisions passed in run 025 (`make signoff`'s `checks-base` and `checks-eco` steps).
Flat hold at the fast corner, which missed by 3.4 ps at a lane input in
run 024, now reads +6.5 ps: the partitions' views carry no on-chip
variation derates, and the top's repair now adds the share that they
leave out (11.29 ps for the lane, 9.92 ps for the history at FF) to the
hold uncertainty at each partition's clock pin (runs/025, doc/floorplan_top.rst
section 6).

Not done, and weaknesses:

- One `make signoff` from an empty build folder has not run to its end in
  one go. Run 024 ran it from an empty build folder through the
  partitions of both revisions and the base top; run 025 ran it to its
  end in the same clone at commit 1c50168, skipping the partition flow
  steps that run 024 had ended on the same inputs (their stamps were
  rewritten to the partitions' input hash, which is the same at both
  commits). The graph order of `flow/signoff.sh` ran for the first time in
  run 025 and took 3.5 hours, from the top's views to the ECO revision's
  own checks, with the partitions' four sign-offs run again beside the
  top because the recorded figures had changed.
- The top's own Liberty view in the hand-off leaves out the top's derates
  as the partitions' views do, and its share is not measured
  (doc/integration.rst section 8.1). The views' setup values lack the
  derates too; flat setup, which the own checks time, passes.
- The worst clock-pin slew rose from 45.99 ps (run 024) to 54.01 ps at TT
  (bound 60 ps); why was not looked into, nor whether run 025's top keeps
  clock buffers in series on a leaf as run 023's did.
- Sign-off's drc deck ran on 274 of the top's 1,368 windows, the ones that
  the command draws; the others were not checked.
- Paths through the SRAM macros rest on typical-only views.

Run 023 removed the last clock-pin slew miss of run 022 (67.4 ps at TT on
`u_stream_in/lane_data[130]`, against 60 ps): the repair on the routed top
had put that leaf's new buffer at the centre of three sinks that spread
122 um, round after round. A net whose sinks lie farther apart than from
their driver now moves its farthest sink alone to a buffer beside it; the
worst clock pin was 46.95 ps at TT on run 023's base top, and is 54.01 ps
on run 025's (53.79 ps on its ECO top). Run 022 had found the causes of run 021's two other misses at the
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
| `make signoff` | both revisions to GDS from a clean checkout, every sign-off check at every level of each, the own checks and the hand-off views (`flow/signoff.sh`: a graph of steps that start once what they read has ended, at the thread counts that made the delivered databases; a step that ended on the same inputs is not run again, so a stopped run goes on). The detailed router does not repeat its result exactly, so a rebuild's figures are its own (runs/023, runs/024). Run 024 took 4.8 hours to the end of the top's sign-off with the fixed branches of commit 1408e71; run 025 ran the graph of commit 1c50168 to its end in 3.5 hours on run 024's partition flow steps. The partitions' steps are noted with the hash of the inputs that they read, without the top-only files, so a change to the top's flow rebuilds only the top |
| `signoff run signoff/NAME.toml --release --out build/signoff/NAME_release` | a level's whole sign-off with the release bars, under which nothing may be open; its own folder keeps the own checks' inputs in `build/signoff/NAME` |
| `bash .ci/run` | the CI test command |

CI runs the model checks, the case regeneration, `signoff --only
lock,design,bench,coverage` at every level with mutants at the top,
`signoff --only lock,design,bench` on the ECO revision's patched copy, both partition
flows through placement, the floorplan check of each, the top's synthesis on
the placed partitions' views, and `signoff --early` on every level. The early
run fails on an unconstrained endpoint or a constraint that matches nothing,
and the floorplan check on an illegal macro or an unconnected supply. A
clean clone of commit 6f90416 took 771 s for all of it (7 passed) on the
15-core build machine with nothing else running (after run 025).

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/floorplan.rst`, `doc/floorplan_top.rst`, `doc/constraints.rst`,
`doc/verification.rst`, `doc/design_review.rst`, `doc/integration.rst`.
Run records: `runs/`.
