=========================================================================
Run 031: both tops rebuilt from their repair, ports timed at the mean
=========================================================================

Run 031 ran ``make signoff`` of commit ``2ee49c4`` on a clean clone, from
15:41 UTC on 26 December, on the 15-core machine of run 030 (``AMD
EPYC``, 47 GB), with an environment of only ``PATH``, ``FLOW_HOME``,
``PYTHON_EXE`` and the clone's own ``HOME``. Commit ``2ee49c4`` changes
the top's repair stages (``top-fix`` and ``top-fix-final``): they time
the ports from the register nearest the mean clock arrival on the
parasitics that they read (``FIX_PORT_REFERENCE``, as the ECO top's hold
repair of commit ``876c97c`` does), and they repair setup to 30 ps
instead of 5 ps (``flow/top.mk``).

The build folder was run 030's (``make signoff`` of commit ``a767aad``).
Its partitions' steps and the top's ``top-gds`` read files whose content
differs from ``a767aad``'s only in options that those steps leave unset
and in targets and steps that they do not run (the repair script's
``FIX_HOLD_ONLY`` and ``FIX_PORT_REFERENCE`` modes with
``port_reference.tcl``, the targets ``eco-top-fix`` and ``signoff-eco``,
``TOP_FIX_ARGS``, and the driver's step for the ECO top's repair). Their notes in
``build/signoff-steps`` were written again with this commit's hashes, so
that the driver left them out: ``lane-gds``, ``history-gds``, both
partitions' parasitics and repair, ``eco-lane``, ``eco-history`` and the
four partition sign-offs, which passed in run 030 (SIGNOFF PASS, 29
checks at each base partition and 30 at each ECO partition). Run 030's
repair had written over the top's final database, so ``make top-final
TOP_CORES=8 TOP_ROUTE_CORES=12`` made ``top-gds``'s last stage again from
its routed database (15:33 to 15:41: fill, final report, GDS, route
report) before ``make signoff`` started. Every other step ran in ``make
signoff``, from the top's first sign-off parasitics on.

1. Steps
========

==============================  ======  =======  ==================================================
Step                            Start   Minutes  Outcome
==============================  ======  =======  ==================================================
``make top-final``              15:33   8        ``top-gds``'s final stage from its routed database
``eco-history-views``           15:41   2        the ECO history's views, one session a corner
top parasitics, pass 0          15:41   3
``top-fix``                     15:44   33       156 cells new or resized in three rounds
                                                 (section 2)
top parasitics, pass 1          16:17   3
top final repair, pass 1        16:21   24       2 cells; the router met DRT-1231 and routed
                                                 every signal net again
top parasitics, pass 2          16:45   4
top final repair, pass 2        16:49   34       4 cells; DRT-1231 again, every signal net
                                                 routed again
top parasitics, pass 3          17:23   4
top final repair, pass 3        17:26   4        no cell changed: the final database stands
``signoff-top``                 17:30   75       SIGNOFF FAIL: slack and record, on the pending
                                                 rows and the record of run 030 (section 4)
``eco-top``                     17:30   43       195 cells added, 61 removed, 0 moved
slack and clocks, recorded      17:38   12       base top: ``runs/signoff.csv`` (section 4)
base top's second sign-off      17:52   121      SIGNOFF PASS, 30 passed (section 4), 4 jobs
ECO top parasitics, pass 1      18:13   5
``eco-top-fix``, pass 1         18:17   39       2 delay cells (section 3)
``handoff-base``                18:45   6        39 files and the manifest (section 6)
``checks-base``                 18:45   19       every own check passed (section 5)
ECO top parasitics, pass 2      18:56   3
``eco-top-fix``, pass 2         18:59   3        no cell added: the final database stands
``signoff-top-eco``             19:02   11       killed by the kernel's OOM killer (section 4)
slack and clocks, recorded      19:02   9        ECO top: ``runs/signoff.csv``
ECO top's second sign-off       19:11   78       SIGNOFF OPEN, 30 passed, mutants open on its
                                                 ``tool:`` row (section 4), 6 jobs
``handoff-eco``                 19:13   7        39 files and the manifest (section 6)
``checks-eco``                  19:13   22       failed: ``ir_top_cells`` found no drop map of
                                                 the killed sign-off (section 5)
ECO top parasitics and ir       19:37   15       ``--only parasitics,ir`` into the sign-off's
                                                 own folder, for the own checks
``make checks REVISION=eco``    19:52   20       every own check passed (section 5)
==============================  ======  =======  ==================================================

(times in UTC; ``make signoff``'s steps from its driver's log and
``build/signoff-steps``, the others from their own logs, all of which
were read for this record. The record runs and the second sign-offs ran
from a second clean clone in the same build folder, each with an output
folder of its own, at 3 to 6 jobs beside ``make signoff``.)

2. The base top's repair
========================

Each repair pass chose the port reference again on sign-off's
parasitics of the database that it read
(``build/signoff-steps/top-fix.log``)::

    port reference: clk at WC, mean arrival 545.2 ps, u_hist_bus/history_req_group[11]$_DFF_P_/CLK 584.8, u_stream_out/memory[0][34]$_DFFE_PP_/CLK 545.7
    port reference: clk at BC, mean arrival 328.8 ps, u_hist_bus/history_req_group[11]$_DFF_P_/CLK 363.8, u_stream_out/memory[0][34]$_DFFE_PP_/CLK 328.5
    worst slack max -37.3
    worst slack min -6.2
    Route fix round 1
    [INFO RSZ-0046] Found 110 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 92 hold buffers.
    [INFO RSZ-0094] Found 16 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
    Route fix round 1: 139 new or resized cells
    Route fix round 1, own extraction: 0 slew misses
    worst slack max 36.8
    worst slack min -21.3

The register that the flow chose after the clock tree,
``u_hist_bus/history_req_group[11]``, arrives 39.6 ps after the mean at
SS and 35.0 ps at FF on this top; timed from the register nearest the
mean, the ports read -37.3 ps of setup and -6.2 ps of hold before the
repair. Of the 16 endpoints under the 30 ps setup margin, the pixel
outputs behind ``u_stream_out/port_slot`` were the worst. Three resized
cells took them above the margin; the worst endpoint was then the
internal ``u_stream_out/slot_data[258]`` at +28.6 ps, and a fourth took
it to +32.2 ps in the repair's timing.

Rounds 2 and 3 added 12 and 5 cells and read -41.0 and -16.1 ps of hold
on their own extraction, as in run 030 (-40.8 and -15.6 ps). The final
passes read sign-off's parasitics:

=========  ================  =======================  ==========================
Pass       Sign-off's        Cells new or resized     Own extraction at the end
           parasitics read
=========  ================  =======================  ==========================
1          +36.5 / -16.1 ps  2 (hold), DRT-1231:      +35.7 / +6.0 ps
                             every net routed again
2          +36.3 / +6.0 ps   4 (1 hold, 3 at          +36.0 / +6.4 ps
                             partition inputs over
                             45 ps), DRT-1231
3          +35.8 / +6.3 ps   0                        \-
=========  ================  =======================  ==========================

(setup at SS / hold at FF, the worst of every path, from the repair's
``worst slack`` lines; pass 1's second round stopped on RSZ-0074 and its
first round's routing stands.) The reference register that each pass
chose lies within 0.5 ps of the mean at SS and FF.

3. The ECO top
==============

The ECO stage (``eco-top``) added 195 cells and removed 61, and moved
none, as in run 030. Its hold repair (``eco-top-fix``, commit
``876c97c``'s, unchanged) read sign-off's parasitics of the ECO top
(``build/signoff-steps/eco-top-fix-1.log``)::

    port reference: clk at WC, mean arrival 546.3 ps, u_hist_bus/history_req_group[11]$_DFF_P_/CLK 584.7, u_stream_out/memory[0][20]$_DFFE_PP_/CLK 546.6
    port reference: clk at BC, mean arrival 329.4 ps, u_hist_bus/history_req_group[11]$_DFF_P_/CLK 363.8, u_stream_out/memory[0][20]$_DFFE_PP_/CLK 329.3
    [WARNING FLW-0001] 7 routed nets without sign-off parasitics: clknet_leaf_1_hclk_regs eco2_u_status_u_saturated_sync__3_Y history_saturated net6420 ...
    worst slack max 37.4
    worst slack min 5.9
    Route fix round 1
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    Route fix round 1: DRT-1231, routed again with route_all 2
    Route fix round 1: every signal net routed again but 1343 clock nets that the round left as they were
    worst slack max 37.0
    worst slack min 6.1
    Route fix round 2: nothing changed, the routing stands

The ECO stage left the ECO top with setup +37.4 ps and hold +5.9 ps on
sign-off's parasitics: no miss, and two endpoints under the 6 ps margin,
which the repair mended with two delay cells. The router then met
DRT-1231 and routed every signal net but the untouched clock nets again.
Pass 2, on sign-off's parasitics of pass 1's result, read +36.7 ps and
+6.1 ps and added no cell. The ECO top's ports are the base top's, so
the outputs that missed by 25.6 ps in run 030 read +36.8 ps here.

The hold miss that a clean checkout of commit ``a767aad`` gave on two
other machines (-8.2 ps at FF, ``u_stream_in/stage2_data[130]`` to
``u_stream_in/lane_data[130]``) did not occur in this build: the worst
hold at FF was +5.9 ps before the repair and +6.1 ps after it, on
``u_lane3/hist_dose[0]`` to ``u_hist_bus/history_dose[24]``. The repair
reads sign-off's parasitics and times internal paths as sign-off does,
so where a build has such a miss the repair sees it; that was not seen
on a database that has one.

4. Sign-off
===========

``make signoff`` ran each top's sign-off on the pending rows and the
record of run 030. On the base top it failed slack and record only::

    FAIL  slack        30 of 33 items passed, 498 s
            fail pending/output_setup/func/SS: nothing fails under the pending row pec_top:slack:output_setup/func/SS: remove the row
            fail pending/hold/func/FF: nothing fails under the pending row pec_top:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row pec_top:slack:hold/shift/FF: remove the row
    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: 0.036018, recorded as -0.026506 (within 0.0188)
    SIGNOFF FAIL pec_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

``make signoff``'s sign-off of the ECO top was killed at 19:13, 11
minutes in, by the kernel's OOM killer (``Out of memory: Killed process
15377 (python3) ... anon-rss:12329032kB``): the two second sign-offs,
started beside ``make signoff`` from the second clone and each holding
9 to 12 GB, ran with it and the base revision's own checks, and the 47
GB of the machine ran out. By then it had passed 11 checks and failed
slack on the pending output row of run 030 alone. The driver then ran
the ECO revision's hand-off and own checks on what the killed run had
written: the hand-off read its parasitics, which that run had finished
(they equal those of the later ``--only parasitics,ir`` run but for the
date line), and the own check of the drop at the top's cells found no
drop map and failed (section 5). ``make signoff`` therefore ended::

    signoff.sh: failed or not passed: signoff-top signoff-top-eco checks-eco
    make: *** [Makefile:97: signoff] Error 1

``signoff run signoff/NAME.toml --only slack,clocks --record`` on each
final database renewed the tops' setup, hold and period in
``runs/signoff.csv``, and the pending rows under which nothing failed
were removed (commits ``4c5684f`` and ``23151c8``). The second sign-off
of each top read those files:

===================  ============  ==========  =========  ========  ==========================
Level                Verdict       Setup SS    Hold FF    Drop      Clock-pin slew at TT
===================  ============  ==========  =========  ========  ==========================
``pec_top`` base     PASS          +36.0 ps    +6.2 ps    1.81%     55.18 ps
``pec_top`` ECO      OPEN          +36.8 ps    +6.1 ps    1.82%     55.41 ps
===================  ============  ==========  =========  ========  ==========================

(``build/signoff/pec_top_2`` and ``pec_top_eco_2``, whose logs and
``report.json`` were read for this record.) The base top passed 30
checks, slack (30 of 30 items), record (21 of 21), drc (274 of the die's
1,368 windows), lvs, equiv and mutants (27 of 30) among them; frozen,
antenna, rebuilt and faults had nothing to judge. The ECO top passed 30
checks, record, frozen (197 cells added, 61 removed, 0 moved, 0 resized;
no change in ports, pins, outline, placement or clock tree), equiv, drc
(274 windows) and lvs among them, and mutants was open on its ``tool:``
row alone: 23 of 30 caught over all modules against 26 and 18 of 20 in
control logic, which passes, the command naming survivors 15, 18, 24,
25, 27, 28 and 29 of the full draw and 92 and 99 of the control draw, as
in run 030.

Worst paths at SS in the base top: the outputs behind
``u_stream_out/port_slot`` (+36.0 ps to ``pix_out_data[59]``) and the
internal ``u_stream_out/read_select[6]`` to
``u_stream_out/slot_data[258]`` (+37.0 ps); in the ECO top +36.8 and
+39.9 ps on the same paths. Hold at FF: +6.2 ps on ``pix_in_data[25]``
to ``u_stream_in/entry_data[25]`` (base), +6.1 ps on
``u_lane3/hist_dose[0]`` to ``u_hist_bus/history_dose[24]`` (ECO).
Port-register skew on ``clk``: 17.06, 14.23 and 15.96 ps at SS, TT and
FF (base), 15.64, 14.05 and 15.28 ps (ECO), against 47.05 ps.

5. Own checks
=============

``checks-base`` (``make checks``, in ``make signoff``) passed every own
check: scan shift of 2,666, 3,165 and 8,162 flops, 0 unknown outputs at
425 ``clk`` and 158 ``hclk`` edges, heating loop 13 cycles, 34.006
Gpixel/s, utilization 37.0% and 51.6%, SLVT 0.30%, 0.30% and 0.77% (195
of 25,325 cells at the top), channels 11.958 um, M6 95.1% and 99.9% free,
drop 0.86% at the partitions' pins, 0.55% at the top's cells and 12.19
mV (1.74%) summed, port skew at SS and FF, and flat timing: setup +37.0
ps at SS and +219.1 ps at FF in the func mode, hold +7.5 ps at SS and
+1.5 ps at FF in both modes (``u_lane3/u_apply/pix_out_data[12]`` to
``u_stream_out/stage1_data[132]``, a lane's output into the top).

``checks-eco`` (``make checks REVISION=eco``, in ``make signoff``)
failed one check::

    ir_top_cells: FAIL cannot judge: /var/cache/pec31/build/checks/eco/build/signoff/pec_top/ir/VDD.voltage.csv is missing

since the killed sign-off had not reached its drop analysis (section 4).
``signoff run signoff/pec_top_eco.toml --only parasitics,ir -j 3 --out
build/signoff/pec_top_eco`` then wrote that folder's parasitics and drop
map again (SIGNOFF PARTIAL: parasitics and ir passed, 1.82% on VDD), and
``make checks REVISION=eco`` passed every own check: scan shift of
2,674, 3,194 and 8,176 flops, 0 unknown outputs, heating loop 13 cycles,
34.006 Gpixel/s, utilization 37.3% and 51.8%, SLVT 0.30%, 0.30% and
0.77% (195 of 25,461 cells at the top), channels 11.958 um, M6 95.0% and
99.8% free, drop 0.86% at the partitions' pins, 0.55% at the top's cells
and 12.19 mV (1.74%) summed, port skew at SS and FF, and flat timing:
setup +38.9 ps at SS and +221.4 ps at FF in the func mode, hold +7.3 ps
at SS and +1.5 ps at FF in both modes.

6. Hand-off
===========

``make signoff``'s ``handoff-base`` wrote 39 files (14 for each
partition, 11 for the top) and a manifest into ``build/handoff/base``;
``sha256sum -c manifest.sha256`` found every file OK, and the top's GDS
there is identical (``cmp``) to the top's final GDS. ``handoff-eco`` did
the same into ``build/handoff/eco`` (39 files, every one OK, the ECO
top's GDS identical to its final GDS, written after its hold repair); it
read the parasitics of the killed sign-off, which that run had finished,
and which equal the later ones but for the date line (section 4).

Layout pictures of this run's final tops: ``runs/pictures/pec_top_031.png``
(``QT_QPA_PLATFORM=offscreen make top-picture TOP_STAGE=6_final``) and
``runs/pictures/pec_top_eco_031.png`` (``flow/pec_top/picture.tcl`` with
``PICTURE_ODB`` set to the ECO variant's ``6_final.odb``).

7. Not done
===========

- The partitions' steps and the top's flow to GDS were not run again;
  their notes were renewed by hand (introduction).
- The written ``6_final.sdc`` of each top still names the register that
  the flow chose after the clock tree: ORFS copies it from the routed
  stage's SDC, and the repair's own choice goes to ``6_1_fill.sdc`` only.
  Each repair pass chooses the register again, so the repairs are not
  affected; the hand-off's SDC is the project's own.
- Each top's worst setup now lies at the 30 ps margin or above. The
  record allows 18.8 ps about +36.0 and +36.8 ps; a rebuild whose every
  path lies above about +55 ps, as in run 026 (+70.5 ps), fails it. No
  rebuild on another machine was made with this commit.
