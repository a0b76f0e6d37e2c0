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

## Targets and results

The table lists each target of the requirements with the latest measured
figure, the run that gave it and the commit of the flow. Timing is
sign-off's, from the routed and extracted database at SS and FF; paths
through the SRAM models rest on typical-only views, so they are estimates.
Run 021 rebuilt every level of both revisions from commits 9028ca3 and
5179fad (runs/021_rebuild_top_repair.rst).

| Target | Limit | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, setup +64.5 ps, hold +6.0 ps | PASS, setup +63.4 ps, hold +5.2 ps | runs/021 (commit 9028ca3) |
| Sign-off, history | SIGNOFF PASS | PASS, setup +71.2 ps, hold +6.4 ps | PASS, setup +71.0 ps, hold +6.5 ps | runs/021 (commit 9028ca3) |
| Sign-off, top | SIGNOFF PASS | not signed off: clocks (port-register skew 57.96 ps) and ir (3.22%) miss; sign-off's setup +11.4 ps at SS and hold +6.3 ps at FF | no whole run; a run of every check but drc misses clocks (port-register skew 58.66 ps), ir (3.23%) and electrical (one load 25.34 fF against 23.04 fF), and lvs on a GDS since written again (lvs alone then passes) | runs/021 (commit 34d1973) |
| ECO change | 300 cells added, 1% moved per level | \- | lane 224 added, 0 moved; history 167 added, 0 moved; top 194 added, 61 removed, 0 moved | runs/021 |
| Throughput | 34.0 Gpixel/s | 34.006 Gpixel/s | 34.006 Gpixel/s | `check-throughput` and sign-off's bench, runs/021 |
| Flat timing | setup and hold met at SS and FF | met: setup +3.9 ps SS, +203.7 ps FF; hold +11.7 ps SS, +6.3 ps FF, both modes | met: setup +2.6 ps SS, +204.3 ps FF; hold +12.1 ps SS, +6.5 ps FF | `check-flat-timing`, runs/021 |
| Port-register skew | 5% of the period (47.05 ps) | 57.96 ps at SS, not met | 58.66 ps at SS, not met | sign-off's clocks check, runs/021 |
| Lane outline | 1.6:1 at 46% | 132.624 x 82.890 um, 37.0% of the core | same | `check-utilization`, runs/021 |
| History outline | square at 52% | 99.900 x 99.900 um, 51.6% | same | `check-utilization`, runs/021 |
| Top outline | channels of 12 um at most | 569.808 x 231.660 um, channels 11.958 um | same | `check-channels`, runs/021 |
| SLVT share | 35% of cells at most | 0.30% lane, 0.30% history, 0.71% top | 0.30% lane, 0.30% history, 0.71% top | `check-slvt`, runs/021 |
| M6 left to the top | a third of each partition's | 95.1% lane, 99.9% history free of partition signals | 95.0% lane, 99.9% history | `check-m6`, runs/021 |
| Heating loop | 16 cycles at most | 13 cycles | 13 cycles | `check-heating-loop`, runs/021 |
| Static IR drop | 1% per partition, 2% top, 3% summed | lane 0.88%, history 0.69% (sign-off); top grid at the partitions' pins 1.39%, top's cells 0.53%, summed 2.24% (own checks); sign-off's top figure 3.22%, not met | top grid at the partitions' pins 1.39%, top's cells 0.53%, summed 2.23% (own checks); sign-off's top figure 3.23%, not met | sign-off's ir check and `check-ir-*`, runs/021 |
| Placed cells | about 111,000 | 4 x 24,647 lane, 36,776 history, 24,967 top | ECO adds 224 per lane, 167 history, 194 top | `check-slvt` counts, runs/021 |

## Status

Release 1.0 is not declared. The lane and the history of both revisions
are signed off (SIGNOFF PASS, run 021). The top of the base revision is not
signed off, and the top of the ECO revision has no whole sign-off run.
Every open item stands in `signoff/pending` with its figure, and run 021's
record gives the tool's lines, causes and fixes.

The RTL is frozen at commit e4d1edb, with the two later changes that
runs/013 and runs/016 give (the top's `scan_in` wiring and the TAPS range
check). The ECO revision (ECO 1 and ECO 2, specification section 10) is
kept as patches in `eco/`, applied by `make eco-sources`, and made on the
base's routed databases by one scripted stage a level.

Run 021 rebuilt both revisions on a new build machine. The top's repair
after global route now follows the port-register balance, the repair on
the routed top routes only what its later rounds change, and a final
repair stage runs on sign-off's parasitics of the repaired top. Against
run 020, the top's sign-off now passes slack (setup +11.4 ps at SS, hold
+6.3 ps at FF), electrical, clock-pin slew, rtl, routing,
lvs and grid. A fault of the scan reorder after the clock tree, which had
moved the reset synchronizer's output buffer onto another flop, was found
by sign-off's rtl check, fixed in the flow and repaired on run 021's
routed top by a scripted stage (runs/021 section 4). A clean rebuild with
the corrected reorder has not been run.

Open items:

- Base top, clocks: port-register skew 57.96 ps at SS against 47.05 ps,
  after three attempts; the repair stage's own arrivals of the same
  registers span 31.5 ps, and the cause of the difference is not settled.
- Base top, ir: sign-off reads 3.22% (VSS) and 2.87% (VDD) at the node
  where it draws lane 1's current, against 2%. The project's checks read
  1.39% at the partitions' pins, 0.53% at the top's own cells and 2.24%
  summed against 3%. The cause is not settled.
- Base top, record: no reference row while the top misses.
- ECO top: ECO 2 made on run 021's repaired base top (194 cells added, 61
  removed, the removed ones exactly the `[frozen]` exceptions), judged by
  a sign-off run of every check but drc, which was left out for time. It
  misses clocks and ir (the base's misses), electrical (`u_ahb/_4309_/Y`
  drives 25.34 fF against 23.04 fF at FF) and lvs, whose cause, SLVT
  cells left empty in the GDS merge, is fixed (the lvs check alone passes on the GDS written again). Its drc
  has not been run.
- Mutants of the ECO revision: 23 of 30 against 26 (`tool:` row); the
  seven survivors are reached by no legal stimulus (doc/verification.rst
  section 10.6). Run again in run 021 with the same result.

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
| `make signoff` | both revisions to GDS from a clean checkout, every sign-off check at every level of each, the own checks and the hand-off views |
| `bash .ci/run` | the CI test command |

CI runs the model checks, the case regeneration, `signoff --only
lock,design,bench,coverage` at every level with mutants at the top,
`signoff --only lock,design,bench` on the ECO revision's patched copy, both partition
flows through placement, the floorplan check of each, the top's synthesis on
the placed partitions' views, and `signoff --early` on every level. The early
run fails on an unconstrained endpoint or a constraint that matches nothing,
and the floorplan check on an illegal macro or an unconnected supply. A
clean clone of commit 5179fad took 13 minutes for all of it on the 15-core
build machine, beside other runs (runs/021).

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/floorplan.rst`, `doc/floorplan_top.rst`, `doc/constraints.rst`,
`doc/verification.rst`, `doc/design_review.rst`, `doc/integration.rst`.
Run records: `runs/`.
