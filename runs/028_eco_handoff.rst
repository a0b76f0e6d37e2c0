======================================================================
Run 028: the ECO revision rebuilt on run 027's steps, and its hand-off
======================================================================

Run 028 went on from the build folder of run 027 (a clean clone with an
empty build folder at its start, on the same machine, ``Intel Xeon
Processor @ 2.00GHz``, 15 cores), whose ``make signoff`` had stopped with
the machine. Its steps that had ended were kept: ``lane-gds``,
``history-gds``, both partitions' repair on sign-off's extraction and
their sign-off, ``top-gds`` and the top's first sign-off extraction. The
later steps were run one by one with the targets and thread counts that
``make signoff`` gives them, in the same environment (only ``PATH``,
``FLOW_HOME``, ``PYTHON_EXE`` and the clone's own ``HOME``), so that the
ECO revision could be built and handed off within the time available.
The clone was brought to commit ``268c83b`` first. Its flow inputs differ
from run 027's in two build files:

- ``eco/history.mk``: the ECO history's OpenROAD run now takes
  ``ROUTE_CORES`` threads. Before, it ran on ``FLOW_CORES`` (3) whatever
  ``make signoff`` gave it, which is why run 027's whole reroute used
  about 2.9 cores.
- ``eco/eco.mk``: ``make eco-sources`` builds the patched copy beside its
  folder and puts it in place under a lock, and only where the content
  differs. Without this, ``eco-lane`` and ``eco-history`` failed within a
  second when they were started together, each on files that the other
  had just copied.

Neither changes what a stage is asked to do, but the detailed router's
result depends on its thread count (run 023), so the ECO history's
figures are this run's own.

1. Steps
========

=================================  ======  =======  ==================================================
Step                               Start   Minutes  Outcome
=================================  ======  =======  ==================================================
top repair, last part              21:14   13       ``do-6_report do-gds`` and the route report of
                                                    ``top-fix``, whose repair rounds had ended in run
                                                    027 (132 new or resized cells)
``make parasitics-pec_top``        21:27   7        sign-off's extraction of the repaired top
``make top-fix-final``             21:34   3        no cell changed, so no further pass
``make eco-history``               21:15   93       ``FLOW_CORES=3 ROUTE_CORES=8``: DRT-1231 on the
                                                    same pin as in run 027, then the whole history
                                                    routed again on 8 threads, 0 violations (section
                                                    2)
``make eco-lane``                  21:15   87       ``FLOW_CORES=3 ROUTE_CORES=3``: 224 cells added,
                                                    16 removed, 0 moved
``make signoff-top``               21:43   268      3 jobs: SIGNOFF FAIL, clocks (section 4) and
                                                    record; drc passed after 268 minutes
``make eco-history-views``         22:48   3        the ECO history's views for the ECO top
``make signoff-lane-eco``          22:43   40       SIGNOFF PASS, 30 passed
``make signoff-history-eco``       22:51   47       SIGNOFF PASS, 30 passed
``make eco-top``                   22:51   76       ``TOP_CORES=4``: 196 cells added, 61 removed, 0
                                                    moved
``make parasitics-pec_top_eco``    00:07   6        sign-off's extraction of the ECO top
``make handoff REVISION=eco``      00:13   10       39 files and the manifest (section 5)
ECO top's sign-off                 00:24   33       ``--only`` every check but drc and mutants:
                                                    SIGNOFF FAIL, clocks and record (section 3)
=================================  ======  =======  ==================================================

(times in UTC on 24 and 25 December; the logs are in the clone's
``build/`` folders and were read for this record. ``make checks
REVISION=eco`` is in section 7; the base revision's own checks and
hand-off were not run.)

2. ECO 2 on the history
=======================

The stage's log (``build/eco/pec_history/logs/6_eco2_history.log``)::

    ECO 2: 167 cells added, 0 moved
    ECO 2: 250 nets routed again
    [ERROR DRT-1231] Pin channel\[1\].u_channel/u_accumulate/prior_result\[27\]$_DFFE_PP_/SE does not have access point
    ECO 2: DRT-1231 at channel[1].u_channel/u_accumulate/prior_result[27]$_DFFE_PP_, 36320 more nets routed again
    [INFO DRT-0199]   Number of violations = 6213.
    [INFO DRT-0199]   Number of violations = 517.
    [INFO DRT-0199]   Number of violations = 362.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    ECO 2: detailed route took 84 minutes
    worst slack max 71.2
    worst slack min 7.5

The first attempt stopped on the same pin as in run 027. The whole
reroute, now on 8 threads (the first iteration used 2:28 hours of CPU in
20 minutes), took 20, 30, 15 and 6 minutes for its four iterations and
ended clean; the slack lines are the stage's own extraction at SS and FF.
The whole stage, synthesis of the patched RTL and GDS included, took 93
minutes against run 027's unfinished 3 hours.

3. Sign-off
===========

Each level's ``build/signoff/NAME/report.json``, read for this table:

===================  =======  ==========  =========  ========  ==========================
Level                Verdict  Setup SS    Hold FF    Drop      Clock-pin slew at TT
===================  =======  ==========  =========  ========  ==========================
``pec_lane`` ECO     PASS     +63.7 ps    +6.8 ps    0.88%     30.76 ps
``pec_history`` ECO  PASS     +70.2 ps    +7.5 ps    0.70%     21.08 ps
``pec_top`` base     FAIL     +5.4 ps     +6.7 ps    1.81%     180.41 ps
``pec_top`` ECO      FAIL     +3.8 ps     +6.0 ps    1.82%     170.57 ps
===================  =======  ==========  =========  ========  ==========================

The base top's sign-off passed 28 checks, drc (on 274 of the die's
1,368 windows, 16,079 s on 3 jobs), lvs, equiv and mutants among them,
and failed clocks and record. The ECO top's sign-off
ran every check but drc and mutants (``signoff run
signoff/pec_top_eco.toml --only ...``, 6 jobs, 33 minutes), which makes
it no sign-off; of its checks, 27 passed, frozen and equiv among them
(196 cells added, 61 removed, 0 moved), and clocks and record failed. The
record check failed on setup (+3.8 ps against +42.5 ps recorded in run
025, 2% allowed), the variation between rebuilds that the README names;
the base top's failed the same way (+5.4 ps against +70.5 ps recorded).
No record was renewed.

Layout pictures of this run's final databases:
``runs/pictures/pec_top_028.png`` (``QT_QPA_PLATFORM=offscreen make
top-picture TOP_STAGE=6_final``), and ``pec_lane_eco_028.png``,
``pec_history_eco_028.png`` and ``pec_top_eco_028.png``, drawn by the same
scripts (``scripts/layout_picture.tcl`` and ``.py``,
``flow/pec_top/picture.tcl``) with ``PICTURE_ODB`` set to the ECO
variant's ``6_final.odb``.

The ECO lane passed 30 checks, the record and frozen among them (224
cells added, 16 removed, 0 moved, 550 nets routed again), with the same
slack as run 026's. The ECO history passed 30 (167 added, 0 moved); the
report counts 25,062 nets routed again, the whole reroute of section 2,
and its frozen check passed.

4. The top's clock-pin slew
===========================

Sign-off's clocks check failed on the base top and on the ECO top built on
it, on one register pin each (the ``clocks`` lines of both runs)::

    pec_top      fail slew/func/TT: 180.41 ps (at most 60), u_stream_in/lane_data[137]$_DFFE_PP_/CLK; 1 of 8162 pins over
    pec_top_eco  fail slew/func/TT: 170.57 ps (at most 60), u_stream_in/lane_data[137]$_DFFE_PP_/CLK; 1 of 8176 pins over

and the same in the shift mode. The net was read from the base top's
final database with sign-off's TT extraction (OpenSTA ``report_net`` and
the pins' placement, in a scratch session)::

    Net clknet_4_8__leaf_u_stream_in__1891_
     Wire capacitance: 27.441-27.441
    Driver pins
     clkbuf_4_8__f_u_stream_in__1891_/Y output (BUFx12_ASAP7_75t_L) (129, 33)
    Load pins
     clkload495/A input (BUFx8_ASAP7_75t_L) 0.680-0.884 (128, 33)
     clock_split_2_29638/A input (BUFx12_ASAP7_75t_L) 0.953-1.252 (292, 33)
     u_stream_in/lane_data[137]$_DFFE_PP_/CLK input (SDFHx3_ASAP7_75t_L) 0.369-0.483 (217, 30)

The wire runs from the driver past the flop (88 um) to a buffer that the
repair's second round had split off the same leaf (163 um); the flop's
slew is the wire's (178.5 ps at FF, 185.6 ps at SS). From then on the
repair's split rule left the net (``the farthest sink is a buffer, left
as it is`` in every later round of ``top-fix`` and in ``top-fix-final``):
the farthest sink alone was a buffer, and the three sinks lie farther
apart than their centre stands from the driver, so the net did not move
whole either. This is the weakness that the README named after run 026
(59.02 ps there, on ``lane_data[132]``); this rebuild crossed the bound.

The rule was changed in commit ``53e0f23``: a lone farthest buffer now
takes the sinks next in distance with it up to the first register pin.
It was tried on a copy of the base top (flow variant ``slewtest``,
``route_fix.tcl`` with the arguments of ``make top-fix-final`` on 4
threads, 75 minutes)::

    clknet_4_8__leaf_u_stream_in__1891_: 2 of 3 sinks to clock_split_1_0 (BUFx12_ASAP7_75t_L)
    Route fix round 1, own extraction: 0 slew misses
    Route fix round 2, own extraction: 0 slew misses
    Route fix: 2 new or resized cells in all rounds

On the stage's own extraction of its second round, read at TT in a
scratch session, the flop's clock pin had 28.7 ps and the worst register
clock pin of the top 46.9 ps (``u_stream_out/memory[10][27]``). The copy
was not signed off, and neither top of this run was made again with the
rule: that takes the top's repair, its sign-off and the whole ECO top
again, about four hours on this machine.

5. Hand-off of the ECO revision
===============================

``make handoff REVISION=eco HANDOFF_THREADS=2`` ran from 00:13 to 00:23,
after sign-off of both ECO partitions and ``make parasitics-pec_top_eco``,
on the ECO databases of this run. It wrote 39 files into
``build/handoff/eco`` (14 for each partition, its three hold-share
files among them, and 11 for the top), and ``sha256sum -c manifest.sha256`` from that folder
found every file OK.

The delivered SDC of ``pec_history`` in each mode is the mode's own
followed by the status outputs' budget. ``pec_history.func.sdc`` begins
and ends::

    # Generated by handoff/handoff.mk: constraints/pec_history.func.sdc eco/constraints/pec_history_status.sdc
    ...
    set_output_delay {*}$core_clock -max $output_budget [get_ports {status_saturated status_tile*}]
    set_output_delay {*}$core_clock -min 0              [get_ports {status_saturated status_tile*}]

and ``pec_history.shift.sdc``::

    # Generated by handoff/handoff.mk: constraints/pec_history.shift.sdc eco/constraints/pec_history_status.sdc
    ...
    set_output_delay {*}$core_clock -max $output_budget [get_ports {status_saturated status_tile*}]
    set_output_delay {*}$core_clock -min 0              [get_ports {status_saturated status_tile*}]

The SDC of the history's views (``build/handoff/work/eco/
pec_history_views.sdc``) holds the same two lines, and differs from the
SDC that ``make eco-history-views`` wrote for the ECO top's flow only in
its first comment line (``diff``). The delivered Liberty views at SS, TT
and FF, the LEF and the hold shares of the ECO history are byte for byte
the files that the ECO top was built from (``cmp`` against
``build/flow/pec_top/views_eco``). Each corner was written in an
OpenROAD session of its own: ``status_saturated``'s first clock-to-output
value reads 319.3 ps in the slow view, 232.0 ps in the typical and
182.3 ps in the fast one. The ECO top's three views were written with
the hand-off's ECO lane and history views of the same corner in place of
the partitions (the log's ``partitions from`` lines).

The hand-off is of this run's ECO databases: the ECO lane and history
passed sign-off, the ECO top did not (section 3).

6. The mutants row of the ECO top, tried again
===============================================

The row's check ran alone in the working folder on the sources that
``make eco-sources`` builds from commit ``268c83b`` (``signoff run
signoff/pec_top_eco.toml --only mutants -j 1``, 1,718 s beside the
flow)::

    OPEN  mutants      1 of 2 items passed, 1718 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

The survivors are the same (15, 18, 24, 25, 27, 28, 29 over all modules,
92 and 99 in control logic), and the ``tool:`` row stays.

7. Own checks of the ECO revision
=================================

``make checks REVISION=eco`` ran from 01:38 to 02:10 on this run's ECO
databases and sign-off folders and ended with status 0: every own check
passed (scan shift of each level, four-state outputs, heating loop 13
cycles, throughput 34.006 Gpixel/s, outlines, SLVT share, channels, M6,
drop at the partitions' pins and the top's cells, summed drop, flat
timing and port skew). Flat timing across the levels, from
``build/checks/flat_timing/CORNER_MODE.log`` of the checks' copy::

    slow func    setup   3.8 ps   hold  9.8 ps
    slow shift   setup 355.5 ps   hold  9.8 ps
    fast func    setup 209.4 ps   hold  3.8 ps
    fast shift   setup 628.7 ps   hold  3.8 ps

Flat hold at FF is 3.8 ps, 1.6 ps below run 025's ECO top.

8. Not done
===========

- ``make signoff`` has still not run to its end from an empty build
  folder; this run's steps after run 027's were started by hand.
- Neither top passes sign-off: one clock pin over the slew bound on each
  (section 4). The rule is mended but not yet run in a full flow.
- The ECO top's sign-off ran without drc and mutants (``--only`` with
  every other check), so it is no sign-off; mutants ran alone (section
  6).
- The own checks of the base revision and the base revision's hand-off
  were not run.
