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

![routed top, run 022](runs/pictures/pec_top_022.png)

## Targets and results

The table lists each target of the requirements with the latest measured
figure, the run that gave it and the commit of the flow. Timing is
sign-off's, from the routed and extracted database at SS and FF; paths
through the SRAM models rest on typical-only views, so they are estimates.
Run 021 rebuilt every level of both revisions from commits 9028ca3 and
5179fad (runs/021_rebuild_top_repair.rst). Run 022 rebuilt the top of both
revisions from its floorplan with a new grid and port-register target, on
run 021's partitions (runs/022_top_grid_port_skew.rst).

| Target | Limit | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, setup +64.5 ps, hold +6.0 ps | PASS, setup +63.4 ps, hold +5.2 ps | runs/021 (commit 9028ca3) |
| Sign-off, history | SIGNOFF PASS | PASS, setup +71.2 ps, hold +6.4 ps | PASS, setup +71.0 ps, hold +6.5 ps | runs/021 (commit 9028ca3) |
| Sign-off, top | SIGNOFF PASS | not signed off: clocks misses clock-pin slew on one pin (67.4 ps at TT against 60 ps); setup +16.1 ps at SS, hold +6.1 ps at FF, ir 1.81%, port-register skew within its limit | not signed off: clocks misses the same pin (66.1 ps at TT); setup +16.9 ps at SS, hold +5.7 ps at FF, ir 1.82%, drc, lvs, frozen and electrical pass; 195 added, 0 moved | runs/022 (commits 1cd08b4, e09d806) |
| ECO change | 300 cells added, 1% moved per level | \- | lane 224 added, 0 moved; history 167 added, 0 moved (runs/021); top 195 added, 61 removed, 0 moved (runs/022) | runs/021, runs/022 |
| Throughput | 34.0 Gpixel/s | 34.006 Gpixel/s | 34.006 Gpixel/s | `check-throughput` and sign-off's bench, runs/021, runs/022 (base) |
| Flat timing | setup and hold met at SS and FF | met: setup +10.0 ps SS, +215.4 ps FF; hold +14.4 ps SS, +5.1 ps FF, both modes (runs/022) | met: setup +9.0 ps SS, +215.0 ps FF; hold +13.5 ps SS, +4.7 ps FF, both modes (runs/022) | `check-flat-timing`, runs/022 |
| Port-register skew | 5% of the period (47.05 ps) | 15.28 ps at SS, 12.64 ps at TT, 11.67 ps at FF | 15.51 ps at SS, 12.60 ps at TT, 11.63 ps at FF | sign-off's clocks check, runs/022 |
| Lane outline | 1.6:1 at 46% | 132.624 x 82.890 um, 37.0% of the core | same | `check-utilization`, runs/021, runs/022 (base) |
| History outline | square at 52% | 99.900 x 99.900 um, 51.6% | same | `check-utilization`, runs/021, runs/022 (base) |
| Top outline | channels of 12 um at most | 569.808 x 231.660 um, channels 11.958 um | same | `check-channels`, runs/021, runs/022 (base) |
| SLVT share | 35% of cells at most | 0.30% lane, 0.30% history, 0.68% top (runs/022) | 0.30% lane, 0.30% history, 0.67% top (runs/022) | `check-slvt`, runs/021 and runs/022 |
| M6 left to the top | a third of each partition's | 95.1% lane, 99.9% history free of partition signals | 95.0% lane, 99.9% history | `check-m6`, runs/021, runs/022 (base) |
| Heating loop | 16 cycles at most | 13 cycles | 13 cycles | `check-heating-loop`, runs/021, runs/022 (base) |
| Static IR drop | 1% per partition, 2% top, 3% summed | lane 0.88%, history 0.69% (sign-off, runs/021); top 1.81% (sign-off, runs/022); top grid at the partitions' pins 0.86%, top's cells 0.52%, summed 1.74% (own checks, runs/022) | top 1.82% (sign-off); top grid at the partitions' pins 0.86%, top's cells 0.52%, summed 1.74% (own checks), runs/022 | sign-off's ir check and `check-ir-*`, runs/021 and runs/022 |
| Placed cells | about 111,000 | 4 x 24,647 lane, 36,776 history (runs/021), 25,117 top (runs/022) | ECO adds 224 per lane, 167 history, 195 top | `check-slvt` counts, runs/021 and runs/022 |

## Status

Release 1.0 is not declared. The lane and the history of both revisions
are signed off (SIGNOFF PASS, run 021). The top of neither revision is
signed off: in run 022 both tops pass every check of sign-off, drc and lvs
included, but clocks, where one clock pin of about 8,170 has 67.4 ps (base)
and 66.1 ps (ECO) of slew at TT against 60 ps, and the reference record,
which waits for a passing top. The base's whole run also failed ir, only
on the pending row of run 021's drop, removed during the run (ir run alone
then passes), and the ECO revision's mutants stay a `tool:` row. That miss is new in run 022 and has had one
attempt, so it does not yet count as a miss that three attempts left. Every
open item stands in `signoff/pending` with its figure, and run 022's record
gives the tool's lines, causes and fixes.

The RTL is frozen at commit e4d1edb, with the two later changes that
runs/013 and runs/016 give (the top's `scan_in` wiring and the TAPS range
check). The ECO revision (ECO 1 and ECO 2, specification section 10) is
kept as patches in `eco/`, applied by `make eco-sources`, and made on the
base's routed databases by one scripted stage a level.

Run 022 found the causes of run 021's two misses at the top and rebuilt
the top of both revisions from its floorplan:

- Port-register skew: sign-off holds the port registers within 5% of the
  period of the mean arrival of all registers of `clk`, each read midway
  between early and late; the flow had balanced them around their own
  mean late arrival, 32 to 58 ps early. The balance now takes sign-off's
  target through the sign-off SDC library that the constraints source: 15.28 ps at SS
  against 47.05 ps (was 57.96 ps).
- Static drop: sign-off draws each partition's whole current at one node
  over its middle; a voltage map of the grid there (`scripts/ir_map.tcl`)
  put most of the drop in the top's M8 straps. M8 and M9 now carry pairs
  every 5.4 and 10.8 um: 1.81% on VDD and 1.45% on VSS against 2% (was
  3.22%).
- The repair on the routed top stacked four clock buffers in series on one
  leaf, which cost 15.4 ps of hold (repaired by a further final round) and
  leaves one clock pin at 67.4 ps of slew. The flow no longer does so
  (commit e09d806); the databases of run 022 were repaired before it.

Open items:

- Base top, clocks: clock-pin slew 67.4 ps at TT against 60 ps on
  `u_stream_in/lane_data[130]` (cause above).
- Base top, record: no reference row while the top misses.
- ECO top: ECO 2 made on run 022's base top (195 cells added, 61 removed,
  0 moved). Its whole sign-off run, drc included, passes every check but
  clocks (the base's one slew miss, 66.1 ps) and the reference record;
  the load over its limit in run 021 is buffered by the ECO stage now.
- ECO top, record: no reference row while it misses.
- Mutants of the ECO revision: 23 of 30 against 26 (`tool:` row); the
  seven survivors are reached by no legal stimulus (doc/verification.rst
  section 10.6). Run again in runs 021 and 022 (signoff 1.6d) with the
  same result.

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
| `make signoff` | both revisions to GDS from a clean checkout, every sign-off check at every level of each, the own checks and the hand-off views |
| `bash .ci/run` | the CI test command |

CI runs the model checks, the case regeneration, `signoff --only
lock,design,bench,coverage` at every level with mutants at the top,
`signoff --only lock,design,bench` on the ECO revision's patched copy, both partition
flows through placement, the floorplan check of each, the top's synthesis on
the placed partitions' views, and `signoff --early` on every level. The early
run fails on an unconstrained endpoint or a constraint that matches nothing,
and the floorplan check on an illegal macro or an unconnected supply. A
clean clone of commit 219d110 took 736 s for all of it on the 15-core
build machine, beside other runs (runs/022).

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/floorplan.rst`, `doc/floorplan_top.rst`, `doc/constraints.rst`,
`doc/verification.rst`, `doc/design_review.rst`, `doc/integration.rst`.
Run records: `runs/`.
