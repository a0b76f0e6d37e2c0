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

![routed lane partition, run 026](runs/pictures/pec_lane_026.png)

![routed top, run 030](runs/pictures/pec_top_030.png)

## Targets and results

The table gives each target of the requirements with its figure from run
030 (runs/030_make_signoff_port_reference.rst). That run ran `make
signoff` of commit a767aad from an empty build folder on a clean clone,
on a 15-core machine, up to the ECO top's stage, and then the ECO top's
hold repair of commit 876c97c (`make eco-top-fix`, whose earlier steps
are a767aad's) and the ECO revision's remaining steps one by one in the
same build folder, with `make signoff`'s targets and thread counts.
Timing is sign-off's, from the routed and extracted database at SS and
FF; paths through the SRAM models rest on typical-only views, so they are
estimates.

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, setup +64.3 ps, hold +5.7 ps | PASS, setup +64.1 ps, hold +6.7 ps |
| Sign-off, history | SIGNOFF PASS | PASS, setup +70.9 ps, hold +6.8 ps | PASS, setup +71.1 ps, hold +6.4 ps |
| Sign-off, top | SIGNOFF PASS | OPEN: 29 checks passed, record, drc and lvs among them; slack open at the pixel ports (`signoff/pending`): setup -26.5 ps at SS on 14 outputs, hold -4.4 ps at FF on 34 inputs in both modes; worst clock-pin slew 44.80 ps at TT, ir 1.81% | OPEN: 29 checks passed, record, frozen, equiv, drc and lvs among them; slack open at the pixel outputs, setup -25.6 ps at SS on 14 outputs (hold +5.8 ps at FF), and mutants on its `tool:` row (23 of 30); worst clock-pin slew 45.59 ps at TT, ir 1.82% |
| ECO change | 300 cells added, 1% moved per level | \- | lane 224 added, 0 moved; history 167 added, 0 moved; top 274 added (195 by the ECO stage, 79 delay cells by its hold repair), 61 removed, 0 moved |
| Throughput | 34.0 Gpixel/s | 34.006 Gpixel/s | 34.006 Gpixel/s |
| Flat timing | setup and hold met at SS and FF | missed: setup -24.1 ps at SS (14 pixel outputs, func mode), hold -3.3 ps at FF (22 pixel inputs, both modes); setup +190.5 ps at FF, hold +7.5 ps at SS | missed: setup -23.9 ps at SS (14 pixel outputs, func mode); hold +1.3 ps at FF, +8.1 ps at SS, setup +191.3 ps at FF, both modes |
| Port-register skew | 5% of the period (47.05 ps) | 17.29 ps at SS, 14.40 ps at TT, 15.73 ps at FF | 17.25 ps at SS, 14.48 ps at TT, 15.96 ps at FF |
| Lane outline | 1.6:1 at 46% | 132.624 x 82.890 um, 37.0% of the core | 132.624 x 82.890 um, 37.3% |
| History outline | square at 52% | 99.900 x 99.900 um, 51.6% | 99.900 x 99.900 um, 51.8% |
| Top outline | channels of 12 um at most | 569.808 x 231.660 um, channels 11.958 um | channels 11.958 um |
| SLVT share | 35% of cells at most | 0.30% lane, 0.30% history, 0.77% top | 0.30% lane, 0.30% history, 0.76% top |
| M6 left to the top | a third of each partition's | 95.1% lane, 99.9% history free of partition signals | 95.0% lane, 99.8% history |
| Heating loop | 16 cycles at most | 13 cycles | 13 cycles |
| Static IR drop | 1% per partition, 2% top, 3% summed | lane 0.88%, history 0.69%, top 1.81% (sign-off); top grid at the partitions' pins 0.86%, top's cells 0.55%, summed 1.74% (own checks) | lane 0.88%, history 0.70%, top 1.82% (sign-off); top grid at the partitions' pins 0.86%, top's cells 0.55%, summed 1.74% (own checks) |
| Placed cells | about 111,000 | 4 x 24,648 lane, 36,777 history, 25,243 top | 4 x 24,856 lane, 36,944 history, 25,456 top |

The partitions' sign-off figures and the base revision's own checks come
from `make signoff`'s steps; both tops' sign-off figures come from their
second sign-off, run one by one after the record of their slack, and the
ECO revision's own checks from the steps run one by one after `make
signoff`.

## Status

Signed off by SIGNOFF PASS of the `signoff` command, in run 030:
`pec_lane` and `pec_history` in both revisions (29 checks passed at each
base partition, 30 at each ECO partition).

Not signed off:

- `pec_top`, base revision: SIGNOFF OPEN (29 checks passed, the record, drc and lvs among them). Slack is open at the pixel ports, listed in `signoff/pending` with its figures: setup -26.5 ps at SS on 14 of the 206 output endpoints (`u_stream_out/port_slot` to `pix_out_data[59]` the worst), and hold -4.4 ps at FF on 34 pixel inputs in both modes (`pix_in_data[9]` to `u_stream_in/entry_data[9]` the worst).
- `pec_top`, ECO revision: SIGNOFF OPEN (29 checks passed, the record, frozen, equiv, drc and lvs among them). Slack is open on the same 14 outputs, -25.6 ps at SS; hold passes at +5.8 ps at FF after the ECO top's hold repair. Mutants stand as a `tool:` row: 23 of 30 caught against 26 over all modules (18 of 20 in control logic, which passes); the seven survivors are reached by no legal stimulus (doc/verification.rst section 10.6), and the command did not try them for equivalence because the design is too large.

The misses of both tops are at the pixel ports of the `clk` domain, and
they have one cause. The project's SDC times each port from the register
whose clock arrives nearest the mean arrival of its clock. The top's flow
chooses that register once, after the clock tree, and names it in its
written SDC through routing and the repairs; sign-off chooses it on the
routed layout's parasitics. In run 030 the flow's register arrives 38.3
ps after the mean at SS and 34.4 ps at FF, so the top's repair read these
outputs and these inputs' hold as met. The ECO top's repair (`make
eco-top-fix`) chooses the register again on sign-off's parasitics
(`flow/scripts/port_reference.tcl`) and repaired the inputs' hold; it
adds delay cells only, so the outputs' setup, which the base top's
cells set, stays. The base top's repair does not choose the register
again: a trial pass with that choice on a copy of run 030's base top read
+39.4 ps of setup and +5.6 ps of hold on its own extraction, but it was
neither signed off nor used, because the change needs both tops built
again from the base top's repair on (runs/030 section 2).

Both revisions were handed off from run 030's databases (`make signoff`'s `handoff-base`, and `make handoff REVISION=eco` after the ECO top's sign-off: 39 files and a manifest each).
The own checks of the base revision passed but flat timing, which misses
at the same ports (`make signoff`'s `checks-base`); those of the ECO revision passed but flat timing too, which misses setup at the same outputs (`make checks REVISION=eco`, one by one after the ECO top's sign-off).

Release 1.0 was declared on the databases of runs 025 and 026, whose
figures those run records give; they are no longer on the build machine.

Not done, and weaknesses:

- `make signoff` of the current commit has not run as one command from an
  empty folder. Run 030 ran that of commit a767aad, whose steps up to the
  ECO top's stage do what the current commit's do (the later commits add
  options to the repair script that those steps leave unset), and the
  steps after it one by one.
- Flat hold at FF in the ECO revision is +1.3 ps, against +5.8 ps in
  sign-off with the partitions' views.
- The top's figures differ between rebuilds and between machines. A clean
  checkout of commit a767aad built on two other machines gave an ECO top
  with setup +41.4 ps and one hold miss of -8.2 ps at FF on
  `u_stream_in/stage2_data[130]` to `u_stream_in/lane_data[130]`, and a
  base top that passed; run 030 on this machine gave the port misses
  above, and that path +48.3 ps of hold. `runs/signoff.csv` holds run
  030's figures, so the record, which allows 2% of the period, and the
  top's pending rows may not match a rebuild elsewhere. Where the flow's
  choice of port register lies far from the mean, the ports fail as in
  run 030.
- In the ECO top's repair, seven routed nets of the ECO's status
  synchronizer have no parasitics (their flat names under `u_status` are
  not found in sign-off's SPEF as `spef_names.py` rewrites it); the repair
  times them without their wires.
- The ECO top's mutants check stands as a `tool:` row (23 of 30 caught
  against 26; the seven survivors are reached by no legal stimulus,
  doc/verification.rst section 10.6).
- The top's own Liberty view in the hand-off leaves out the top's derates
  as the partitions' views do (doc/integration.rst section 8.1).
- Sign-off's drc deck runs on the windows that the command draws (274 of
  the top's 1,368); the others are not checked.
- Paths through the SRAM macros rest on typical-only views.

The RTL is frozen at commit e4d1edb, with the two later changes that
runs/013 and runs/016 give (the top's `scan_in` wiring and the TAPS range
check). The ECO revision (ECO 1 and ECO 2, specification section 10) is
kept as patches in `eco/`, applied by `make eco-sources`, and made on the
base's routed databases by one scripted stage a level, with a hold repair
after the top's.

Every open item of sign-off stands in `signoff/pending` with its figure.
There is no `tb/pending`, which the command reads as an empty list: no
testbench miss is open.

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
| `make eco-top-fix` | hold repair of the ECO top with sign-off's parasitics of it (after `make parasitics-pec_top_eco`): delay cells only, the ports timed from the register nearest the mean clock arrival on those parasitics |
| `make checks` | the project's own checks (scan shift, four-state outputs, heating loop, throughput, layout figures, drop at the top's own cells and at the partitions' pins, summed drop, flat timing, port skew) |
| `make eco-sources` | the ECO revision's sources: a copy in `build/eco/src` with the patches of `eco/` applied |
| `make handoff REVISION=base`, `make handoff REVISION=eco` | hand-off views of every level of a revision (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, the ECO history's with its status outputs' budget) with a manifest, in `build/handoff/REVISION` |
| `make checks REVISION=eco` | the own checks on the ECO revision (after `make eco-sources`) |
| `make early` | `signoff --early` on every level |
| `openroad -exit scripts/ir_map.tcl` | voltage map of the top's grid around one partition (a diagnostic; options in the script's header), pictured by `scripts/ir_map_picture.py` |
| `make signoff` | both revisions to GDS from a clean checkout, every sign-off check at every level of each, the own checks and the hand-off views (`flow/signoff.sh`: a graph of steps that start once what they read has ended, at fixed thread counts; a step that ended on the same inputs is not run again, so a stopped run goes on). A rebuild's figures are its own: they differ between rebuilds and between machines (runs/023, runs/030). In run 030, on a 15-core machine, `make signoff` of commit a767aad took 3 hours 24 minutes from an empty folder to the end of the ECO top's stage and 4 hours 8 minutes to the end of the base revision's own checks; the ECO top's repair, its sign-off, own checks and hand-off then took 2 hours 18 minutes from the ECO top's first parasitics to the end of its own checks, of which its repair took 41 minutes in two passes with their parasitics and its sign-off 64 minutes on 8 jobs one by one. The partitions' steps are noted with the hash of the inputs that they read, without the top-only files, so a change to the top's flow rebuilds only the top |
| `signoff run signoff/NAME.toml --release --out build/signoff/NAME_release` | a level's whole sign-off with the release bars, under which nothing may be open; its own folder keeps the own checks' inputs in `build/signoff/NAME` |
| `bash .ci/run` | the CI test command |

CI runs the model checks, the case regeneration, `signoff --only
lock,design,bench,coverage` at every level with mutants at the top,
`signoff --only lock,design,bench` on the ECO revision's patched copy, both partition
flows through placement, the floorplan check of each, the top's synthesis on
the placed partitions' views, and `signoff --early` on every level. The early
run fails on an unconstrained endpoint or a constraint that matches nothing,
and the floorplan check on an illegal macro or an unconnected supply. A
clean clone of commit 75b1d7c took 13 minutes for all of it (7 passed)
on run 030's machine with nothing else running; the later commits change
documents only.

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/floorplan.rst`, `doc/floorplan_top.rst`, `doc/constraints.rst`,
`doc/verification.rst`, `doc/design_review.rst`, `doc/integration.rst`.
Run records: `runs/`.
