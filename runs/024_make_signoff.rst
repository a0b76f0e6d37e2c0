================================================
Run 024: make signoff from an empty build folder
================================================

Run 024 ran ``make signoff`` on a clean clone of commit ``1408e71`` with
an empty build folder of its own, on the build machine (15 cores, 48 GB),
with an environment of only ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and a
new, empty ``HOME``. Commit ``1408e71`` changed only how ``make signoff`` orders its
steps (section 1); the flow's stages, scripts and constraints are those of
run 023 but for the count of changed cells that the repair on the routed
database now writes, and the top's final repair leaving its database,
report and GDS as they stand when it changed no cell. The ECO top's mutants item was run once more on the
delivered databases (section 5).

1. What changed in make signoff
===============================

Until run 023, ``make signoff`` ran its steps one after the other, and the
stages' measured times added up to about 9 hours, longer than the build
machine is kept for one run. ``flow/signoff.sh``, which ``make signoff``
now calls, runs them in branches side by side:

====  ===========================================  ==================================================
Step  Branch one                                   Branch two
====  ===========================================  ==================================================
1     lane to GDS, its parasitics, its repair      history to GDS, its parasitics, its repair
2     top to GDS, its repair, up to three final    partitions' sign-offs (3 jobs), ECO lane, ECO
      repair passes (8 threads, 12 in detailed     history (3 threads), ECO history's views, ECO
      route)                                       partitions' sign-offs (3 jobs)
3     top's sign-off (11 jobs)                     ECO top (4 threads)
4     ECO top's sign-off (11 jobs)                 base revision's own checks and hand-off views
5     ECO revision's own checks and hand-off views
====  ===========================================  ==================================================

Each step that ends well is noted in ``build/signoff-steps`` with a hash
of the content of the tracked files that it reads (all but the documents,
the run records, the README and CI; the sign-off and own-check steps also
the pending file and the recorded figures). A later ``make signoff`` on
the same content skips those steps, so a run that the machine stopped
goes on from the step that it was in, and any change of content runs
every step again whatever the files' dates. A failed flow step ends its
branch; a sign-off or own check that does not pass is noted, the others
go on, and ``make signoff`` fails at the end with the list. The final
repair passes of the top end as soon as one changes no cell, since the
next would read the same parasitics and decide the same; the repair
script writes that count (``route_fix_changed.txt``).

The script's order, skipping and failure handling were first run with a
stand-in for make that only logged its arguments: every step in order,
nothing run again on a second call, a failing ECO step leaving the base
revision's steps, a failing sign-off noted and the target failing at the
end, and the passes ending after one that changed no cell.

2. Steps and times
==================

Times are the script's own lines (``build/signoff-steps`` of the clone);
the run started at 12:16 UTC.

==========================  ==========  ==========  ==========================================
Step                        Start       Minutes     Outcome
==========================  ==========  ==========  ==========================================
``lane-gds``                12:16       24          GDS
``history-gds``             12:16       35          GDS
lane parasitics, repair     12:40       15          4 cells, +66.0 / +7.1 ps
history parasitics, repair  12:51       40          1 cell, DRT-1231 on the changed nets, so
                                                    every signal net routed again;
                                                    +69.1 / +7.3 ps
``top-gds``                 13:31       34          GDS
top parasitics, repair      14:05       24          three rounds, 86 cells, 13 clock nets
                                                    split; +44.4 / +6.2 ps
top final repair, pass 1    14:29       4           no cell changed: passes 2 and 3 left out
``signoff-lane``            13:31       18          SIGNOFF PASS, 29 passed
``signoff-history``         13:49       20          SIGNOFF PASS, 29 passed
``eco-lane``                14:09       31          224 cells added, 16 removed, 0 moved
``eco-history``             14:40       51          167 cells added, 0 moved
``eco-history-views``       15:31       1           views
``signoff-lane-eco``        15:33       19          SIGNOFF PASS, 30 passed
``signoff-history-eco``     15:51       24          SIGNOFF PASS, 30 passed
``signoff-top``             16:16       47          SIGNOFF FAIL: 29 passed, record failed
``eco-top``                 16:16       33          196 cells added, 61 removed, 0 moved
==========================  ==========  ==========  ==========================================

(repair figures: setup at SS / hold at FF on the stage's own extraction
after the repair, in ps.) The top's repair read setup +46.8 ps and hold
-24.8 ps on sign-off's parasitics of the routed top before its first
round; the final pass read +44.4 / +6.2 ps on sign-off's parasitics of the
repaired top, found no hold, setup or slew miss and no clock net to split,
and changed nothing.

The top's branch ended at 14:33 and then waited until 16:16 for the
branch beside it (the partitions' sign-offs and the ECO partitions), since
step 3 starts only once both branches of step 2 have ended: about 1.7
hours in which the load average stood near 3. Commit ``2b14e6c`` therefore
makes ``make signoff`` a graph of steps, each starting once the steps that
it reads have ended, within 16 threads' worth of load, in a fixed priority
(the top's steps first). It was tried with the stand-in for make only
(section 4).

3. Results
==========

Sign-off of each level of the rebuild, against the delivered databases
(setup at SS and hold at FF in ps, static drop):

=====================  ===============================  ===============================
Level                  Delivered (run 021 / run 023)    Rebuilt, run 024
=====================  ===============================  ===============================
``pec_lane``           PASS, +64.5 / +6.0, 0.88%        PASS, +64.8 / +7.2, 0.88%
``pec_history``        PASS, +71.2 / +6.4, 0.69%        PASS, +71.9 / +7.3, 0.69%
``pec_lane_eco``       PASS, +63.4 / +5.2               PASS, +63.9 / +6.5, 0.88%;
                                                        224 added, 0 moved
``pec_history_eco``    PASS, +71.0 / +6.5               PASS, +70.6 / +7.4, 0.70%;
                                                        167 added, 0 moved
``pec_top``            PASS, +16.0 / +6.1, 1.81%        FAIL on record only, +43.7 /
                                                        +6.2, 1.81%
``pec_top_eco``        OPEN (mutants, ``tool:``)        built (196 added, 0 moved);
                                                        sign-off had not ended when
                                                        the run was stopped
=====================  ===============================  ===============================

The rebuilt top passed every check that applies but one, drc (274 of
1,368 windows, 2,786 s) and lvs among them: worst clock-pin slew 45.99 ps
at TT, port-register skew 25.6 ps, drop 1.81%, 25,143 placed cells,
mutants 27 of 30. Its one failed check is the record, which compares the
run's figures with those recorded for the delivered top in
``runs/signoff.csv``::

    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: 0.043664, recorded as 0.016035 (within 0.0188)
    SIGNOFF FAIL pec_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The rebuild's setup slack at SS is 27.6 ps better than the delivered
top's, outside the record's tolerance of 18.8 ps. The delivered top was
made over runs 022 and 023 with flow commits that changed between its
stages (its floorplan and first repair in run 022, one more repair pass
with the split rule of ``d1a5cf7`` in run 023); the rebuild ran the
committed flow in one go, and its first repair already left nothing for
the final pass. The record check does not say which figures a release
should carry: either the rebuild's databases become the delivered ones,
recorded with ``--record`` once the ECO top is rebuilt on them and signed
off, or the delivered ones stay and the rebuild stands as a repeat outside
the record's tolerance. Neither was done in this run. Whether the rebuild has stacked clock buffers on a leaf, as the delivered
top has (runs/023, section 2), was not looked at.

The base revision's own checks on the rebuild (``checks-base``, 17:03 to
17:20) passed scan shift, four-state outputs, heating loop (13 cycles),
throughput (34.006 Gpixel/s), the layout figures, port skew, the drop at
the partitions' pins (worst 0.86%), at the top's cells (0.53%) and summed
(worst 12.19 mV of 21.0), and flat setup (+220.1 ps at FF, slow corner
passing), but failed flat hold at the fast corner in both modes::

    flat_timing fast func: FAIL hold WNS -3.4 ps
    u_lane0    input  hold        -3.4        1  u_stream_in/lane_data[15]$_DFFE_PP_/QN -> u_lane0/u_input/in_data[15]$_DFF_P_/D

Sign-off at the top, which times the lanes by their views, read +6.2 ps
of hold; flat timing of the same extractions reads one lane input 3.4 ps
short. The margin of 6 ps that the repair keeps was not enough for this
one input in the rebuild; its cause was not looked into. ``handoff-base``
(17:20 to 17:25) ended.

Layout pictures of the rebuilt levels: ``runs/pictures/pec_lane_024.png``,
``runs/pictures/pec_history_024.png`` and ``runs/pictures/pec_top_024.png``
(the final databases, drawn by ``scripts/layout_picture.sh`` and ``make
top-picture TOP_STAGE=6_final`` in the clone). The top's floorplan and its
logic's place are those of runs 022 and 023.

4. Not done
===========

- The run was stopped while the ECO top's sign-off (started 17:03) was
  running; the base revision's own checks and hand-off ended (section
  3), the ECO top's sign-off had not, and the ECO revision's own checks
  and hand-off had not started. The steps
  that ended well are noted with the hash of their inputs in the clone's
  ``build/signoff-steps``, so ``make signoff`` in that clone, while its
  build folder stands, skips them; the top's sign-off and the base
  revision's own checks, which did not pass, run again with the ECO
  revision's remaining steps.
- The rebuilt top failed the record check (section 3); it was not
  recorded, and the delivered databases were not replaced.
- The rebuild's flat hold at the fast corner misses by 3.4 ps at one lane
  input (section 3); it was not repaired, and its cause was not looked
  into.
- ``make signoff`` of commit ``2b14e6c`` (the graph of steps) has been run
  only with a stand-in for make that logs its arguments: every step in
  order with none run twice, a second call running nothing, a failed ECO
  step leaving out only the ECO revision's steps, a failed sign-off noted
  with the own checks still run, and the final passes ending after one
  that changed no cell. By the step times of section 2 its longest chain
  (history, ECO history and its views, ECO top, its sign-off, the ECO
  revision's checks) takes about 4.5 hours, against about 6.2 hours
  that the fixed branches of ``1408e71`` would have taken to the end;
  neither estimate was run.
- The ECO top's mutants item stays on its ``tool:`` row (section 5).

5. The ECO top's mutants, once more
===================================

``signoff run signoff/pec_top_eco.toml --only mutants -j 4`` on the
delivered ECO top (396 s) gave the same outcome as runs 021 to 023::

    fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    note: survivors were not tried for differences that no output uses: the design is too large

with the same seven survivors (15, 18, 24, 25, 27, 28, 29) and the control
logic at 18 of 20. Compared with run 023's ``mutants.csv``, only the case
that first caught mutants 96 and 107 and the outcome word of mutants 8 and
106 (caught against hung, both counted as caught) differ. The item stays
on its ``tool:`` row in ``signoff/pending``, now naming this fourth run.
