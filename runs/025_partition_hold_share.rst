=====================================================================
Run 025: hold at the partitions' inputs, and make signoff to its end
=====================================================================

Run 024's rebuilt top passed sign-off at the top but for the record, and
its flat timing missed hold at the fast corner by 3.4 ps at one lane
input, where sign-off at the top read +6.2 ps. Run 025 found the cause
(section 1), fixed it in the top's repair (section 2), and ran ``make
signoff`` of commit ``1c50168`` to its end in run 024's clone, on the
partition steps that run 024 had ended (section 3).

1. Cause: the views carry no derates
====================================

Sign-off at the top and the top's repair time each partition by its
Liberty view; flat timing times its netlist. The path of the miss is the
same in both (``u_stream_in/lane_data[15]`` to lane 0's
``u_input/in_data[15]``, through ``pix_in_data[15]``). OpenSTA on the top's
netlist with the fast views and sign-off's FF extraction (a session of
its own, not committed) gives::

    291.1   data arrival time               (u_lane0/pix_in_data[15])
    202.9 ^ u_lane0/clk (pec_lane)
      8.0   clock uncertainty
     72.9   library hold time               (the view's hold value)
      7.3   slack (MET)

Flat timing of the same extractions gives -3.4 ps: inside the lane the
capturing flop's clock arrives 159.1 ps after the lane's ``clk`` pin, and
the data takes 68.2 ps from the pin to its D pin through two hold cells.
The lane timed alone at FF with its sign-off extraction and its views'
SDC (a further session, not committed) puts the hold requirement of that
input at 83.8 ps after its ``clk`` pin with the SDC's 5% early and late
derates, and 72.9 ps without them: 1.05 x 147.9 ps of clock less 0.95 x
70.0 ps of data against 147.9 ps less 70.0 ps. ``write_timing_model``
writes every arc at its nominal delay, so the view's hold value lacks the
late derate of the lane's clock path and the early derate of its data
path, 10.9 ps here. The top's repair kept 6 ps of margin on the views and
was 10.7 ps short in the flat netlist.

The clock-to-output arcs of a view are cell arcs, which the top's own
derates cover; flat hold behind the lanes' outputs read +5.6 ps in run
024, so only the views' setup and hold values lack the derates.

2. Fix
======

- ``flow/scripts/top_abstract.tcl``, which writes every partition view,
  now also measures the share that the view leaves out: with every data
  input launched at the clock edge, it takes the partition's derates away
  and writes the largest gain in any input's hold slack beside the view
  (``pec_lane_fast_hold_share.txt`` and so on). The views themselves are
  the same files as before (compared with ``cmp`` against run 024's).
- ``flow/pec_top/partition_hold.tcl``, sourced by the top's repair round
  script, sets the hold uncertainty at each partition's ``clk`` pin to the
  SDC's hold uncertainty (8 ps) plus the partition's fast share. The SDC
  and sign-off stay as they were.
- ``flow/signoff.sh`` notes the partitions' steps with a hash of the
  inputs that they read, which leaves out the files that only the top's
  steps read (the script itself, ``flow/top.mk``, ``flow/pec_top`` and
  ``flow/scripts/top_abstract.tcl``). A change to the top's flow then
  rebuilds the top on the partitions that stand.
- ``runs/signoff.csv``: setup and hold of ``pec_top`` and ``pec_top_eco``
  renewed from run 024's rebuilt databases (``signoff run ... --only slack
  --record``), since the rebuild moved the top's setup from +16.0 to +43.7
  ps and a release is to carry what ``make signoff`` builds.

Shares measured in this run (the ECO history's views: 10.00 ps at FF and
16.77 ps at SS, at ``hist_dose_tile[40]``)::

    pec_lane fast: hold share left out of the view 11.29 ps at scan_in[1] over 126 inputs
    pec_lane slow: hold share left out of the view 19.27 ps at scan_in[1] over 126 inputs
    pec_history fast: 9.92 ps, slow: 16.68 ps, both at hist_req_row[33]

The stage stops if a share file is missing (tried once: with the
history's file moved away, ``partition_hold: pec_history has no hold
share``).

3. How the run was made
=======================

Run 024's clone (``1408e71``, with its build folder) was moved to commit
``1c50168``. Between the two commits no file that a partition step reads
changed (``git diff 1408e71 1c50168`` on every tracked file but the
documents, the run records, the README, CI, the pending file and the four
top-only paths of section 2 is empty), and the partitions' input hash is
``752b8ab3accf10fc`` at both. The stamps of the partition flow steps that
run 024 had ended (both partitions to GDS, their parasitics and repairs,
the ECO lane and ECO history) were rewritten with that hash, since run 024
had written them with its whole-repository hash; every other stamp was
left as run 024 wrote it. ``make signoff`` then ran with an environment
of only ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and the clone's own
``HOME``, from 18:36 UTC. This is therefore not one ``make signoff`` from
an empty build folder: the partitions' flow steps are run 024's.

==========================  ==========  ==========  ==========================================
Step                        Start       Minutes     Outcome
==========================  ==========  ==========  ==========================================
partition flow steps        \-          \-          ended in run 024 on the same inputs, not
                                                    run again
``eco-history-views``       18:36       2           views and shares
``signoff-history``         18:36       23          SIGNOFF PASS, 29 passed
``signoff-lane``            18:38       17          SIGNOFF PASS, 29 passed
``signoff-lane-eco``        18:55       25          SIGNOFF PASS, 30 passed
``signoff-history-eco``     19:00       27          SIGNOFF PASS, 30 passed
``top-gds``                 18:36       40          views again, then the top from synthesis
                                                    to GDS
top parasitics, repair      19:16       39          three rounds, 101 cells, 13 clock nets
                                                    split; +42.9 / +6.5 ps
top final repair, pass 1    19:55       5           no cell changed: passes 2 and 3 left out
``signoff-top``             20:00       68          SIGNOFF PASS, 30 passed
``eco-top``                 20:00       35          196 cells added, 61 removed, 0 moved
``checks-base``             21:08       21          every own check passes
``handoff-base``            21:08       7           hand-off views of the base revision
``signoff-top-eco``         20:35       74          SIGNOFF OPEN: 30 passed, mutants open
``checks-eco``              21:49       19          every own check passes
``handoff-eco``             21:49       6           hand-off views of the ECO revision
==========================  ==========  ==========  ==========================================

(repair figures: setup at SS / hold at FF in ps on the stage's own
extraction after its last round, with the partitions' shares in the hold
uncertainty.) The repair read +45.8 / -24.8 ps on sign-off's parasitics of
the routed top before its first round, as in run 024, and made 101 cells
where run 024 made 86. The final pass read +42.9 / +6.5 ps on sign-off's
parasitics of the repaired top and changed nothing.

4. Results
==========

``pec_top``, base revision, SIGNOFF PASS with the record::

    SIGNOFF PASS pec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       21 of 21 items passed, 0 s
    slack setup/func/SS pass 0.042375 ns, pix_out_ready to u_stream_out/port_slot$_SDFF_PP0_/D
    slack hold/func/FF pass 0.006526 ns, u_command/core_weights[21]$_DFFE_PP_/QN to u_sequencer/history_cfg_data[21]$_SDFF_PN0_/D
    clocks slew/func/TT pass 54.013 ps (at most 60), u_stream_in/lane_data[133]$_DFFE_PP_/CLK
    clocks port_skew/func/FF/clk pass 0.025956 ns (at most 0.04705)
    ir drop/VDD pass 1.8134 % (at most 2), 12.7 mV at u_lane3
    mutants all pass 90 % (at least 85), 27 of 30 caught (5 others proved equivalent)

drc ran its deck on 274 of the die's 1,368 windows (4,073 s), lvs passed,
and the placement is legal with 25,158 cells at the top.

Flat timing of the base revision (``checks-base``), in ps:

==============  ===============  ===============  ===============
Corner, mode    Setup            Hold, run 024    Hold, run 025
==============  ===============  ===============  ===============
SS, func        +21.0            passed           +11.5
SS, shift       +657.6           passed           +11.5
FF, func        +219.1           -3.4             +6.5
FF, shift       +779.0           -3.4             +6.5
==============  ===============  ===============  ===============

At the partitions' boundaries, hold at FF now reads +7.7 ps at lane 0's
inputs (-3.4 in run 024) and +19.9 ps at the history's (+5.1). Every
other own check of the base revision passed: scan shift on all levels,
four-state outputs, heating loop (13 cycles), throughput (34.006
Gpixel/s), utilization and outlines, SLVT share (0.77% at the top), M6
share, the drop at the partitions' pins, at the top's cells (0.53%) and
summed, and port skew.

``pec_top``, ECO revision, built on this base (196 cells added, 61
removed, 0 moved), SIGNOFF OPEN on mutants alone::

    SIGNOFF OPEN pec_top_eco (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults
    slack setup/func/SS pass 0.043311 ns, pix_out_ready to u_stream_out/port_slot$_SDFF_PP0_/D
    slack hold/func/FF pass 0.005427 ns, u_stream_in/lane_data[96]$_DFFE_PP_/QN to u_stream_in/stage2_data[94]$_DFFE_PP_/SI
    clocks slew/func/TT pass 53.787 ps (at most 60)
    ir drop/VDD pass 1.8157 % (at most 2)
    mutants all fail 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The record (against the figures renewed from run 024's ECO top), frozen
(no change to ports, pins, outline, placement or clock tree), equiv (8,176
registers proved against the patched RTL), drc (4,420 s) and lvs passed.
The mutant survivors are the same seven as in runs 021 to 024 (15, 18,
24, 25, 27, 28, 29); the item stays on its ``tool:`` row, which now names
this fifth run.

Own checks of the ECO revision (``checks-eco``) all passed. Flat timing:
setup +21.2 ps at SS and +218.7 ps at FF, hold +11.3 ps at SS and +5.4 ps
at FF, both modes; drop summed at most 12.19 mV of 21.0 mV; SLVT 0.76% at
the top; scan shift over 8,176 top flops and both partitions' chains.

``make signoff`` ended with ``signoff.sh: every step ended`` at 22:08 UTC,
3 hours 32 minutes after it started: the ECO top's OPEN verdict, whose one
open item is listed in the pending file, is not a failed step.

Layout picture of the rebuilt top: ``runs/pictures/pec_top_025.png``
(``make top-picture TOP_STAGE=6_final`` in the clone). The partitions'
databases are run 024's, whose pictures are
``runs/pictures/pec_lane_024.png`` and ``runs/pictures/pec_history_024.png``.

5. Not done
===========

- ``make signoff`` has not run from an empty build folder to its end in
  one go: run 025 ran on run 024's partition flow steps (section 3).
- The top's own view, which the hand-off writes for chip integration,
  leaves out the top's derates in the same way; its share was not
  measured (doc/integration.rst section 8.1).
- The views' setup values lack the derates too (5% of the path inside
  the partition); setup at the partitions' boundaries is not repaired
  with a share, and flat setup, which the own checks time, passes with
  +21.0 ps at SS.
- The worst clock-pin slew rose from 45.99 ps (run 024) to 54.01 ps at TT,
  within the 60 ps bound. Its pin, ``u_stream_in/lane_data[133]``, hangs
  on a leaf driven by a long-wire buffer (``wire7107``, BUFx12f at x =
  129.4 um) whose loads reach to x = 213.4 um: three flops and the buffer
  ``clock_split_1b_09632`` that the repair's first round put there (read
  from the final database). Why this leaf is slower than any of run 024's
  was not looked into.
