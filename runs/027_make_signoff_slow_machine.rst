====================================================================
Run 027: make signoff from an empty build folder on a slower machine
====================================================================

Run 027 ran ``make signoff`` on a clean clone with an empty build folder,
from 15:32 UTC, with an environment of only ``PATH``, ``FLOW_HOME``,
``PYTHON_EXE`` and the clone's own ``HOME``. It started on commit
``a6669e9``, whose flow inputs differ from run 026's in two files:

- ``eco/scripts/eco2_history.tcl``: a detailed route of ECO 2 that stops
  on DRT-1231 now routes every signal net but the clock tree's again at
  once, keeping the guides, and a second stop ends the stage;
- ``handoff/handoff.mk``: the ECO revision's hand-off of ``pec_history``
  reads the status outputs' budget (section 4).

The machine was slower than run 026's (``Intel Xeon Processor @ 2.00GHz``,
15 cores): ``lane-gds`` took 56 minutes against 26, ``history-gds`` 82
against 39. At that pace the run could not reach the top's sign-off within
the time available, so at 17:52 UTC, when the history's repair had ended,
the driver was stopped and started again on commit ``9f91164``, whose
driver gives the ECO history's stage 8 routing threads (which did not
reach its OpenROAD run: see below) and starts it
ahead of the top's flow (commits ``263ebf0`` and ``f535eaa``). The steps
that had ended kept their notes and were not run again; ``eco-lane`` (45
minutes in) and the first minute of ``eco-history`` and ``top-gds`` were
lost. The driver's files are not inputs of the partitions' steps.

1. Steps
========

==========================  ==========  ==========  ==========================================
Step                        Start       Minutes     Outcome
==========================  ==========  ==========  ==========================================
``lane-gds``                15:32       56          lane from RTL to GDS (26 in run 026)
``history-gds``             15:32       82          history from RTL to GDS (39 in run 026)
lane parasitics, repair     16:29       38          lane repair on sign-off's extraction
history parasitics, repair  16:54       58          history repair on sign-off's extraction
``signoff-lane``            17:07       33          SIGNOFF PASS, 29 passed
``eco-lane``                17:07       \-          stopped at 17:52 with the driver, 45
                                                    minutes in; to be run again
``eco-history``             17:52       \-          DRT-1231 on its first attempt, then the
                                                    whole history routed again; still
                                                    routing when this record was written
                                                    (section 2)
``signoff-history``         17:52       35          SIGNOFF PASS, 29 passed
``top-gds``                 18:27       72          views, then the top from synthesis to GDS
top parasitics, repair      19:39       \-          running when this record was written
later steps                 \-          \-          not reached: the top's final repair and
                                                    sign-off, ``eco-lane`` again, the ECO
                                                    views and top, the sign-off of every
                                                    ECO level, the own checks, the hand-off
==========================  ==========  ==========  ==========================================

(times in UTC, from ``signoff.sh``'s logs ``signoff.log`` and
``signoff2.log``.)

2. ECO 2 on the history
=======================

The stage's log (``build/eco/pec_history/logs/6_eco2_history.log``)::

    ECO 2: 167 cells added, 0 moved
    ECO 2: 250 nets routed again
    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin channel\[1\].u_channel/u_accumulate/prior_result\[27\]$_DFFE_PP_/SE does not have access point
    ECO 2: DRT-1231 at channel[1].u_channel/u_accumulate/prior_result[27]$_DFFE_PP_, 36320 more nets routed again
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 6227.
    [INFO DRT-0195] Start 1st optimization iteration.

The first attempt stopped within minutes on a pin of an
untouched flop that none of run 026's stops had named, as that run's
three attempts did each time on another pin. The stage then removed the
wires of every signal net but the clock tree's and routed again with the
global route's guides: this attempt passed the start of the router's
first iteration, where the first one had stopped. Its first router iteration (the log's 0th) took about
40 minutes and left 6,227 violations, the next 78 minutes and left 505,
the third about 25 minutes and left 366, and the fourth was starting at
20:49 UTC. The load average stayed near 5 with 8 threads given: the
stage's rule passed no thread count to the flow, so OpenROAD ran on
``FLOW_CORES`` (3), as its log's ``-threads 3`` and the first
iteration's 2:06 hours of CPU in 43 minutes show (mended in commit
``7e72048``, run 028). The outcome of the stage is not part of this record, and
without it the ECO history, its sign-off and its hand-off views were not
made.

3. Sign-off
===========

Sign-off of the base partitions (``build/signoff/NAME/report.json``):

===============  =======  ==========  =========  ========  ==========================
Level            Verdict  Setup SS    Hold FF    Drop      Clock-pin slew at TT
===============  =======  ==========  =========  ========  ==========================
``pec_lane``     PASS     +64.5 ps    +6.5 ps    0.88%     30.76 ps
``pec_history``  PASS     +71.1 ps    +7.2 ps    0.69%     18.46 ps
===============  =======  ==========  =========  ========  ==========================

Both passed every check, the record among them, and came within 0.7 ps of
run 026's figures (lane +64.5 and +6.5 ps, history +70.4 and +7.4 ps).
The lane's worst setup path runs from ``halo_e_in_data[1]`` to
``u_window/east_in_data[1]``, the history's from ``hist_dose[31]`` to
``channel[3].u_channel/u_accumulate/entry_dose[7]``. drc took 1,656 s on
the history. Layout pictures of both final databases:
``runs/pictures/pec_lane_027.png`` and ``runs/pictures/pec_history_027.png``
(``FLOW_STAGE=6_final make lane-picture`` and ``history-picture`` in the
clone). No top and no level of the ECO revision was signed off.

4. Hand-off of the ECO history
==============================

The hand-off rules of ``handoff/handoff.mk`` were run for their SDC
files alone, which need no database (``make REVISION=eco`` and
``REVISION=base`` of the files ``build/handoff/REVISION/pec_history/
pec_history.func.sdc``, ``.shift.sdc`` and ``build/handoff/work/REVISION/
pec_history_views.sdc``). In the ECO revision each delivered mode file is
the mode's own followed by the status outputs' budget; its last lines,
in ``pec_history.func.sdc``::

    # pec_history_status.sdc : status outputs of the ECO revision
    set_output_delay {*}$core_clock -max $output_budget [get_ports {status_saturated status_tile*}]
    set_output_delay {*}$core_clock -min 0              [get_ports {status_saturated status_tile*}]

and the same two ``set_output_delay`` lines end ``pec_history.shift.sdc``,
whose ``$core_clock`` and ``$output_budget`` (600 ps) the shift file sets
too. The views' SDC carries them with no ``set_driving_cell``. The
base revision's files are copies of the constraints' own (``cmp`` on the
functional mode's).

The ECO history's Liberty and LEF views, the ECO top's views that read
them and the manifest were not made: they need the ECO databases and
sign-off's extraction of each, which this run did not reach.

5. The mutants row of the ECO top, tried again
===============================================

The row's check ran alone on the sources that ``make eco-sources`` builds
from commit ``f535eaa`` (``signoff run signoff/pec_top_eco.toml --only
mutants -j 2``, in the working folder, 960 s)::

    OPEN  mutants      1 of 2 items passed, 960 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

The survivors are the same seven (15, 18, 24, 25, 27, 28, 29) with the
same reasons (doc/verification.rst section 10.6), and the row stays.

6. Not done
===========

- ``make signoff`` has still not run to its end from an empty build
  folder. On this machine the partitions alone took about 2.3 hours, and
  the stages run about twice as long as in run 026.
- The ECO revision was not built, signed off or handed off; the ECO
  figures in the README stay run 025's.
- The fix of the ECO history's stage is not yet seen to end: the whole
  reroute passed pin access but had not finished when this record was
  written.
- The top's setup varies between rebuilds, so sign-off's record may fail
  on the next top; no top was signed off in this run.
- The clock-net split rule (runs/026 section 5) stands.
