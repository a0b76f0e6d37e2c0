==========================================================================
Run 030: make signoff from an empty build folder, and the ECO top's repair
==========================================================================

Run 030 ran ``make signoff`` of commit ``a767aad`` on a clean clone with an
empty build folder, from 09:07 UTC on 26 December, on a 15-core machine
(``AMD EPYC``, 47 GB), with an environment of only ``PATH``,
``FLOW_HOME``, ``PYTHON_EXE`` and the clone's own ``HOME``. A clean
checkout of the same commit, built the same way on two other machines,
had failed sign-off of the ECO top on one hold path at FF (-8.2 ps,
``u_stream_in/stage2_data[130]`` to ``u_stream_in/lane_data[130]``, both
modes) and on the record (setup +41.4 ps against +9.4 ps recorded).

Commit ``5ea7c8e`` adds a step after the ECO stage, ``eco-top-fix``: the
repair script on sign-off's parasitics of the ECO top, in a mode that only
adds delay cells. Commit ``876c97c`` makes that repair time the ports as
sign-off does (section 3). Neither changes a step before ``eco-top``: the
partitions, the base top and the ECO top's own stage of commit ``876c97c``
are those of ``a767aad``. This run therefore let ``make signoff`` of
``a767aad`` build every level up to the ECO top, with the ECO top's
sign-off, own checks and hand-off marked as done so that the driver left
them out, and then ran the new steps and the ECO revision's remaining
steps one by one in the same build folder, from a clean clone of the new
commit, with the targets and thread counts that ``flow/signoff.sh`` gives
them.

1. Steps
========

==============================  ======  =======  ==================================================
Step                            Start   Minutes  Outcome
==============================  ======  =======  ==================================================
``lane-gds``                    09:07   28       lane from RTL to GDS
``history-gds``                 09:07   38       history from RTL to GDS
lane parasitics, repair         09:35   18       lane repair on sign-off's extraction
history parasitics, repair      09:46   23       history repair on sign-off's extraction
``signoff-lane``                09:53   17       SIGNOFF PASS, 29 passed
``eco-lane``                    09:53   30       ECO 1 on the lane
``eco-history``                 10:08   21       ECO 2 on the history, 167 cells added, 0 moved;
                                                 no DRT-1231 stop
``top-gds``                     10:23   36       views, then the top from synthesis to GDS
``signoff-history``             10:29   22       SIGNOFF PASS, 29 passed
``eco-history-views``           10:29   2        the ECO history's views, one session a corner
``signoff-lane-eco``            10:31   19       SIGNOFF PASS, 30 passed
``signoff-history-eco``         10:50   21       SIGNOFF PASS, 30 passed
top parasitics, repair          10:59   33       ``top-fix``
top final repair, pass 1        11:31   18       cells changed
top final repair, pass 2        11:49   5        no cell changed: pass 3 left out
``eco-top``                     11:54   38       195 cells added, 61 removed, 0 moved
``signoff-top``                 11:54   61       SIGNOFF FAIL: slack and record (section 2)
``handoff-base``                12:55   6        39 files and the manifest
``checks-base``                 12:55   20       flat timing failed, every other own check
                                                 passed (section 5)
ECO top parasitics, pass 1      12:39   4        ``make parasitics-pec_top_eco SIGNOFF_JOBS=4``
``eco-top-fix``, pass 1         12:49   30       ``TOP_CORES=4 TOP_ROUTE_CORES=8``: 79 delay cells
                                                 (section 3)
ECO top parasitics, pass 2      13:19   4        on pass 1's result
``eco-top-fix``, pass 2         13:23   3        no cell added: the final database stands
slack and clocks, recorded      13:11   6        base top: ``runs/signoff.csv`` (section 4)
slack and clocks, recorded      13:26   7        ECO top: ``runs/signoff.csv``
``signoff-top`` again           13:18   82       6 jobs: SIGNOFF OPEN, 29 passed, slack open
``signoff-top-eco``             13:35   64       8 jobs: SIGNOFF OPEN, 29 passed, slack and
                                                 mutants open
``checks REVISION=eco``         14:39   18       flat timing failed, every other own check
                                                 passed (section 5)
``handoff REVISION=eco``        14:39   5        39 files and the manifest (section 6)
==============================  ======  =======  ==================================================

(times in UTC; ``make signoff``'s steps from its driver's log, the
others from their own logs, all of which were read for this record.)
The first pass of ``eco-top-fix`` ran three times. The first, at 12:44
with commit ``5ea7c8e``, read the ECO top's hold as met (+6.3 ps) and
changed nothing, so the final database stood (section 3); the second
stopped at once on an error in the new script (a ``regexp`` pattern
read as an option); the third, on commit ``876c97c``'s script, is the one
in the table. Each started from the ECO stage's unchanged final database.

2. The base top: slack and record fail
======================================

Sign-off of the base top (``build/signoff-steps/signoff-top.log``)::

    FAIL  slack        27 of 30 items passed, 462 s
            fail output_setup/func/SS: -0.026506 ns (at least 0), u_stream_out/port_slot$_SDFF_PP0_/QN to pix_out_data[59]; 14 of 206 endpoints miss, by 0.319 ns in all
            fail hold/func/FF: -0.004367 ns (at least 0), pix_in_data[9] to u_stream_in/entry_data[9]$_DFFE_PP_/D; 34 of 16662 endpoints miss, by 0.06171 ns in all
            fail hold/shift/FF: -0.004367 ns (at least 0), pix_in_data[9] to u_stream_in/entry_data[9]$_DFFE_PP_/D; 34 of 16659 endpoints miss, by 0.06171 ns in all
    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: -0.026506, recorded as 0.005395 (within 0.0188)
    SIGNOFF FAIL pec_top (not signed off): 28 passed; failed: slack, record

Every miss is at a port of the ``clk`` domain: outputs of the pixel stream
(setup at SS) and inputs of the pixel stream (hold at FF). Sign-off times
a port budget from the register whose clock arrives nearest the mean
arrival of its clock, chosen on the routed layout's parasitics (the
project's SDC calls ``at_mean_arrival``). The flow chooses that register
once, when it reads the SDC again after the clock tree, and its written SDC
names it from then on, through routing and every repair. On this run's
routed top the flow's register, ``u_hist_bus/history_req_group[11]``,
arrives 38.3 ps after the mean at SS and 34.4 ps after it at FF, on
sign-off's parasitics (``port_reference.tcl``'s log, section 3). The
repair therefore read the outputs 38 ps better and the inputs' hold 34 ps
better than sign-off does, and left both. Where the flow's choice lies
near the mean, the same flow passes; a rebuild on another machine can
differ there, which is one cause of the top's setup moving between
rebuilds.

Flat timing (``checks-base``) agrees: setup -24.1 ps at SS (14 endpoints,
func mode; shift +547.7 ps), hold -3.3 ps at FF (22 endpoints, both
modes).

The base top's flow is unchanged in this run, so these misses stand, in
``signoff/pending`` with their figures. A trial pass of the repair with
the port reference chosen again (``make top-fix-final
FIX_PORT_REFERENCE=1 TOP_CORES=4 TOP_ROUTE_CORES=4``, on a copy of this
run's base top in a build folder of its own) read -26.7 ps of setup and
-4.1 ps of hold on sign-off's parasitics, added 77 hold buffers and
resized 3 cells in its first round, and read +39.4 ps of setup and +5.6
ps of hold on its own extraction of that round; its second round stopped
on RSZ-0074, and the trial was stopped before its final report. It was
not signed off, and the trial's database is not used: a change of the
base top's repair takes a rebuild of both tops from ``top-fix`` on, which
did not fit in this run.

3. The ECO top's hold repair
============================

``make eco-top-fix`` runs ``flow/scripts/route_fix.tcl`` on the ECO
top's final database with ``FIX_HOLD_ONLY`` (no slew or setup repair, no
clock edit), ``FIX_PORT_REFERENCE`` and the top's hold margin of 6 ps.
The first attempt, without ``FIX_PORT_REFERENCE``, read::

    worst slack max 13.4
    worst slack min 6.3
    [INFO RSZ-0033] No hold violations found.

while sign-off of the same database read -5.0 ps of hold at FF on
``pix_in_data[7]`` and -23.8 ps of output setup at SS
(``signoff run signoff/pec_top_eco.toml --only slack,clocks``, on a copy
of the database in a build folder of its own; clocks passed). With the
port reference chosen again on sign-off's parasitics (pass 1, log
``build/eco/pec_top/logs/route_fix_eco.log``)::

    port reference: clk at WC, mean arrival 546.0 ps, u_hist_bus/history_req_group[11]$_DFF_P_/CLK 584.3, u_stream_out/memory[0][26]$_DFFE_PP_/CLK 546.1
    port reference: clk at BC, mean arrival 329.2 ps, u_hist_bus/history_req_group[11]$_DFF_P_/CLK 363.6, u_stream_out/memory[0][26]$_DFFE_PP_/CLK 329.0
    port reference: hclk from u_ahb/table_word[228]$_SDFF_PP0_/CLK to u_ahb/weights[13]$_SDFF_PP0_/CLK
    worst slack max -25.7
    worst slack min -4.8
    Route fix round 1
    [INFO RSZ-0046] Found 78 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 78 hold buffers.
    Route fix round 1: 392 nets routed again
    worst slack min 5.9
    Route fix round 2
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Route fix round 2: 39 nets routed again
    worst slack max -25.7
    worst slack min 6.1
    Route fix: 79 new or resized cells in all rounds

The slack lines after each round are the stage's own extraction. Pass 2,
on sign-off's parasitics of pass 1's result, read +6.1 ps of hold and
added no cell. The repair leaves the output setup miss, which is the base
top's (section 2): the ECO revision keeps every base cell as it was. Seven
routed nets of the ECO's status synchronizer have no parasitics in the
repair's session (``FLW-0001``: the ECO's flat names under ``u_status``
are not found in the SPEF as ``spef_names.py`` writes it); they are timed
without their wires there, and sign-off times them with their wires.

On this machine the path of the other machines' hold miss,
``u_stream_in/stage2_data[130]`` to ``u_stream_in/lane_data[130]``, read
+48.3 ps of hold at FF after the repair; it was not among the misses
before it either. The repair reads sign-off's parasitics and times
internal paths as sign-off does, so it repairs such a miss where the
flow builds one; that was not seen on a database that has it.

4. Sign-off
===========

``runs/signoff.csv`` holds the setup, hold and period of both tops as
this run recorded them from its databases before their second sign-off
(``signoff run signoff/NAME.toml --only slack,clocks --record``): setup
-26.5 ps and hold -4.4 ps on the base top, setup -25.6 ps and hold +5.8
ps on the ECO top. The record check compares a rebuild with these within
2% of the period; the other machines' rebuild of the ECO top read +41.4
ps, so a rebuild that differs as much fails the record again.

===================  ============  ==========  =========  ========  ==========================
Level                Verdict       Setup SS    Hold FF    Drop      Clock-pin slew at TT
===================  ============  ==========  =========  ========  ==========================
``pec_lane``         PASS          +64.3 ps    +5.7 ps    0.88%     \-
``pec_history``      PASS          +70.9 ps    +6.8 ps    0.69%     \-
``pec_lane`` ECO     PASS          +64.1 ps    +6.7 ps    0.88%     \-
``pec_history`` ECO  PASS          +71.1 ps    +6.4 ps    0.70%     \-
``pec_top`` base     OPEN          -26.5 ps    -4.4 ps    1.81%     44.80 ps
``pec_top`` ECO      OPEN          -25.6 ps    +5.8 ps    1.82%     45.59 ps
===================  ============  ==========  =========  ========  ==========================

The partitions' figures are from ``make signoff``'s sign-off steps, the
tops' from their second sign-off (``build/signoff/pec_top`` and
``pec_top_eco``, whose ``report.json`` and logs were read for this
record). The base top's first sign-off, in ``make signoff``, failed slack
and record (section 2). In its second, on the pending rows and the
record of section 4, 29 checks passed, record, drc (274 of the die's
1,368 windows), lvs, equiv and mutants (27 of 30)
among them, and slack was open on the three rows of ``signoff/pending``;
frozen, antenna, rebuilt and faults had nothing to judge. Port-register
skew was 17.29 ps at SS, 14.40 ps at TT and 15.73 ps at FF on ``clk``
(bound 47.05 ps).

The ECO top passed 29 checks, record, frozen (274 cells added, 61
removed, 0 moved, 0 resized; no change but those that its configuration's
exceptions allow: 61 in placement, 14 in the clock tree), equiv, drc (274
windows) and lvs among them. Slack was open on its
pending row alone (29 of 30 items passed: hold +5.8 ps at FF), and
mutants on its ``tool:`` row: 23 of 30 caught over all modules against 26
and 18 of 20 in control logic, which passes; the command's
notes name survivors 15, 18, 24, 25, 27, 28 and 29 of the full draw and
92 and 99 of the control draw. Port-register skew was 17.25, 14.48 and
15.96 ps on ``clk``.

5. Own checks
=============

``checks-base`` (``make checks``, in ``make signoff``) passed every own
check but flat timing: scan shift of 2,666, 3,165 and 8,162 flops, 0
unknown outputs at 425 ``clk`` and 158 ``hclk`` edges, heating loop 13
cycles, 34.006 Gpixel/s, utilization 37.0% and 51.6%, SLVT 0.30%, 0.30%
and 0.77% (194 of 25,243 cells at the top), channels 11.958 um, M6 95.1%
and 99.9% free, drop 0.86% at the partitions' pins, 0.55% at the top's
cells and 12.19 mV (1.74%) summed, port skew at SS and FF. Flat timing
failed: setup -24.1 ps at SS in the func mode (14 endpoints), hold -3.3
ps at FF in both modes (22 endpoints), the ports of section 2.

``make checks REVISION=eco``, after the ECO top's sign-off, passed every
own check but flat timing as well: scan shift of 2,674, 3,194 and 8,176
flops, 0 unknown outputs, heating loop 13 cycles, 34.006 Gpixel/s,
utilization 37.3% and 51.8%, SLVT 0.30%, 0.30% and 0.76% (194 of 25,456
cells at the top), channels 11.958 um, M6 95.0% and 99.8% free, drop
0.86% at the partitions' pins, 0.55% at the top's cells and 12.19 mV
(1.74%) summed, port skew at SS and FF. Flat timing failed on setup at
SS in the func mode, -23.9 ps on 14 endpoints, the outputs of section 2;
hold is +1.3 ps at FF and +8.1 ps at SS in both modes.

6. Hand-off
===========

``make signoff``'s ``handoff-base`` and ``make handoff REVISION=eco``
each wrote 39 files (14 for each partition, 11 for the top) and a
manifest into ``build/handoff/base`` and ``build/handoff/eco``.
``sha256sum -c manifest.sha256`` found every file OK in both, and each
top's GDS in them is identical (``cmp``) to that top's final GDS, the ECO
top's written after its hold repair.

Layout pictures of this run's final tops: ``runs/pictures/pec_top_030.png``
(``QT_QPA_PLATFORM=offscreen make top-picture TOP_STAGE=6_final``) and
``runs/pictures/pec_top_eco_030.png`` (``flow/pec_top/picture.tcl`` with
``PICTURE_ODB`` set to the ECO variant's ``6_final.odb``).
