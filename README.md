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
| Throughput | 34.0 Gpixel/s | 34.006 Gpixel/s | `check-throughput`, sign-off bench (runs/012) |
| Core clock, lane | 0.941 ns at SS, hold at FF | setup +64.5 ps, hold +6.0 ps | sign-off, runs/015 |
| Core clock, history | 0.941 ns at SS, hold at FF | setup +72.5 ps, hold +6.4 ps | sign-off, runs/015 |
| Core clock, top | 0.941 ns at SS, hold at FF | setup +28.8 ps, hold -16.0 ps, not met | sign-off after the repair on the routed database, runs/015 |
| Lane outline | 1.6:1 at 46% | 132.624 x 82.890 um | sign-off goal, runs/012 |
| History outline | square at 52% | 99.900 x 99.900 um, 57.1% with macros | sign-off, runs/012 |
| Top outline | channels of 12 um at most | 569.808 x 231.660 um, channels 11.958 um | sign-off goal, `check-channels`, runs/013 |
| SLVT share | 35% of cells at most | 0.30% lane, 0.30% history, 1.77% top | `check-slvt`, runs/015 |
| M6 left to the top | a third of each partition's | 95.1% lane, 99.9% history free of partition signals | `check-m6` |
| Heating loop | 16 cycles at most | 13 cycles | `check-heating-loop` |
| Static IR drop | 1% per partition, 2% top, 3% summed | lane 0.88%, history 0.69%; top 6.77% at sign-off, read at the one node where the check draws a partition's current, 0.74% at the top's own cells; sum not judged (`check-ir-sum` fails without the top's figure; 0.88% + 0.74% = 1.62%) | sign-off, `check-ir-top-cells`, `check-ir-sum`, runs/015 |
| Placed cells | about 111,000 | about 161,000: 4 x 24,647 lane, 36,776 history, 25,301 top | `check-slvt` counts on the final databases, runs/015 |

## Status

The RTL is frozen at commit e4d1edb. A later RTL change needs a reason
from a report, a review or a failing test. One change followed, in commit
cdaaebf: the top's RTL drives each partition's `scan_in` as the layout's
chains do, because the top's equiv and rtl checks of runs/013 found those
40 pins rewired by the chain stitching. Both checks pass since (runs/014).

Every level was built again from the repository on a new build machine
in runs/015 and routed to GDS with no router markers. The lane and the
history pass every check of a full `signoff` run in both modes (SIGNOFF
PASS, runs/015). The top ran through every check after the repair on its
routed database (SIGNOFF OPEN, runs/015) and is not signed off: setup,
drc, levels and goals pass, and the misses are listed in
`signoff/pending`, each with its figure.

The top's sign-off ir check is open with a `tool:` row: it draws each
partition's whole current at one node at the partition's centre and reads
6.77% there (tried again with signoff 1.6d in runs/015). `check-ir-top-cells`
stands in for it and holds the drop at the top's own cells to 2%; the drop
that the top's grid gives at the partitions' supply pins is judged by
neither, and `check-ir-sum` fails for want of the top's figure.

Open items:

- Hold at the top misses by 16.0 ps at FF on 5 endpoints from lane 0's
  history outputs to the history bus registers, whose clock passes a
  79 ps long-wire buffer of the tree. The repair stage read +6.0 ps
  before it routed the whole top again; the nets that it created were
  timed without wires (EST-0027).
- Slew at the top exceeds 320 ps on 57 pins at SS, 41 at TT and 53 at FF,
  the worst at a cloned scan-enable driver whose parasitics the repair
  stage could not match by name.
- Port-register skew at the top is 68.3 ps against 47.05 ps at SS, and
  31 output FIFO flops see a clock slew of up to 137.5 ps at TT against
  60 ps. The repair's clock-driver sizing did not cure it: the slew is the
  wire's (140.2 ps at SS behind a BUFx24), and its bound of 85 ps at SS,
  taken from the lane's driver-bound pins, let most of these pins pass.
- Flat timing across the levels (`check-flat-timing`) misses setup by
  345.3 ps at SS into lane 3's pixel inputs, where one INVx8 drives the
  stream bus from the west end and the pin sees 1.8 ns of slew. The
  partitions' timing views carry no slew limit and scalar setup and hold
  values, so neither the top's repair nor sign-off at the top sees the
  miss. Flat hold misses by 20.1 ps at FF on the path of the top's hold
  miss.
- Timing-driven placement of the top stops with RSZ-2008 on a port buffer,
  so the top is placed without timing weights.
- Five mutants of the default draw survive (doc/verification.rst section 8).
- The history's tap-word schedule supports TAPS 3 to 7, not 8 and 9.
- ECO 1 needs bit 2 of each table shift, whose registers the base drops.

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
| `make checks` | the project's own checks (scan shift, four-state outputs, heating loop, throughput, layout figures, drop at the top's own cells, flat timing, port skew) |
| `make early` | `signoff --early` on every level |
| `make signoff` | every level to GDS, every sign-off check at every level, and the own checks |
| `bash .ci/run` | the CI test command |

CI runs the model checks, the case regeneration, `signoff --only
lock,design,bench,coverage` at every level with mutants at the top, both partition
flows through placement, the floorplan check of each, the top's synthesis on
the placed partitions' views, and `signoff --early` on every level. The early
run fails on an unconstrained endpoint or a constraint that matches nothing,
and the floorplan check on an illegal macro or an unconnected supply. A
clean clone took 24 minutes for all of it on the 15-core build
machine (a run on commit d91524a, in runs/015).

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/floorplan.rst`, `doc/floorplan_top.rst`, `doc/constraints.rst`,
`doc/verification.rst`, `doc/design_review.rst`. Run records: `runs/`.
