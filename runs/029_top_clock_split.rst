=====================================================================
Run 029: both tops made again with the mended clock split, signed off
=====================================================================

Run 029 went on from the build folder of runs 027 and 028 (a clean clone,
on the same machine, ``Intel Xeon Processor @ 2.00GHz``, 15 cores), whose
databases were still there. The clone was brought to commit ``7efbac4``,
whose flow inputs are those of commit ``53e0f23`` (the later commits change
documents and run records only). Against run 028's top, the one change is
the repair's clock-net split rule in ``flow/scripts/route_fix.tcl``: a
lone farthest buffer now takes the sinks next in distance with it, up to
the first register pin (runs/028 section 4).

The steps were run one by one outside ``make signoff``, with the targets
and thread counts that ``make signoff`` gives them and in the same
environment (only ``PATH``, ``FLOW_HOME``,
``PYTHON_EXE`` and the clone's own ``HOME``). Run 028's base top had
been through ``top-fix`` and one pass of ``top-fix-final``, which changed
no cell. This run ran one more pass of ``make top-fix-final`` (the target
and arguments of ``make signoff``'s passes) with the new rule, on
sign-off's parasitics of run 028's final top. ``make signoff`` itself
would not have made this top: a change of the repair script is a change
of the flow's inputs, so it builds every level again and uses the new
rule from ``top-fix`` on. Such a run was not made here.

1. Steps
========

=======================================  ======  =======  ==================================================
Step                                     Start   Minutes  Outcome
=======================================  ======  =======  ==================================================
``make top-fix-final``                   03:13   34       ``TOP_CORES=8 TOP_ROUTE_CORES=12``: the slow
                                                          leaf split, one hold buffer, 2 cells changed
                                                          (section 2)
``make parasitics-pec_top``              03:47   4        sign-off's extraction of the new final top
base top's slack and clocks, recorded    03:52   8        clocks passed; setup and hold recorded (section 3)
``make signoff-top``                     03:59   107      8 jobs: SIGNOFF PASS, 30 passed; drc 6,394 s
``make eco-top``                         03:52   65       ``TOP_CORES=4``, on the new base top: 196 cells
                                                          added, 61 removed, 0 moved
``make parasitics-pec_top_eco``          04:57   5        sign-off's extraction of the ECO top
ECO top's slack and clocks, recorded     05:02   9        clocks passed; setup and hold recorded
``make signoff-top-eco``                 05:11   107      8 jobs: SIGNOFF OPEN, 30 passed, mutants
                                                          open on its ``tool:`` row
``make checks`` (base)                   05:46   28       every own check passed (section 4)
``make handoff REVISION=base``           06:14   9        39 files and the manifest (section 5)
``make handoff REVISION=eco``            06:58   3        the top's files made again; 39 files and the
                                                          manifest (section 5)
``make checks REVISION=eco``             06:58   31       every own check passed (section 4)
=======================================  ======  =======  ==================================================

(times in UTC on 25 December; the logs are in the clone's ``build/``
folders and were read for this record. The base top's and the ECO top's
sign-off ran side by side from 05:11 to 05:46, 16 jobs on 15 cores.)

2. The final repair pass on the base top
========================================

The stage's log (``build/flow/pec_top/logs/asap7/pec_top/base/route_fix_final.log``)::

    worst slack max 5.4
    worst slack min 6.7
    Route fix round 1
      clknet_4_8__leaf_u_stream_in__1891_: 2 of 3 sinks to clock_split_1_0 (BUFx12_ASAP7_75t_L)
    Clock nets split: 1
    Route fix round 1: 1 new or resized cells
    Route fix round 1: 24 nets routed again
    Route fix round 1, own extraction: 0 slew misses
    worst slack max 5.4
    worst slack min -0.1
    Route fix round 2
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Route fix round 2: 1 new or resized cells
    Route fix round 2: 11 nets routed again
    Route fix round 2, own extraction: 0 slew misses
    worst slack max 5.4
    worst slack min 6.6
    Route fix: 2 new or resized cells in all rounds

The first round split the leaf of run 028's miss as the copy of run 028
did (runs/028 section 4), and its new wires took one hold endpoint to
-0.1 ps on the stage's own extraction; the second round put a hold buffer
there. The slack lines are the stage's own extraction at SS and FF.

3. Sign-off
===========

The clocks check of both tops, from their ``report.json``::

    pec_top      pass slew/func/TT: 46.947 ps (at most 60), u_stream_out/memory[10][27]$_DFFE_PP_/CLK; 0 of 8162 pins over
    pec_top_eco  pass slew/func/TT: 46.283 ps (at most 60), u_stream_out/memory[10][27]$_DFFE_PP_/CLK; 0 of 8176 pins over

and the same in the shift mode. Run 028's pin, ``u_stream_in/lane_data[137]``,
was 180.41 ps on the base top and 170.57 ps on the ECO top.

Before each full sign-off, the top's slack was recorded from this run's
databases (``signoff run signoff/pec_top.toml --only slack,clocks --record``,
and the same for ``pec_top_eco``), because the record check had failed on
setup in run 028 (+5.4 ps against +70.5 ps recorded, and +3.8 ps against
+42.5 ps). ``runs/signoff.csv`` now holds setup +5.4 ps and hold +6.6 ps
for the base top, and setup +9.4 ps and hold +6.8 ps for the ECO top.

===================  ============  ==========  =========  ========  ==========================
Level                Verdict       Setup SS    Hold FF    Drop      Clock-pin slew at TT
===================  ============  ==========  =========  ========  ==========================
``pec_top`` base     PASS          +5.4 ps     +6.6 ps    1.81%     46.95 ps
``pec_top`` ECO      OPEN          +9.4 ps     +6.8 ps    1.82%     46.28 ps
===================  ============  ==========  =========  ========  ==========================

The base top passed 30 checks, record, drc (274 of the die's 1,368
windows, 6,394 s on 8 jobs), lvs, equiv and mutants among them; frozen,
antenna, rebuilt and faults had nothing to judge. Its worst setup path
ends at a clock gate's enable in the output stream
(``u_stream_out/write_pointer[1]`` to ``u_stream_out/_15704_/ENA``), and
its worst hold at FF is ``u_sequencer/lane_data_q[21]`` to
``u_sequencer/lane_cfg_data[117]``. The base top sits on the partitions
that run 027 rebuilt and signed off (``pec_lane`` +64.5/+6.5 ps,
``pec_history`` +71.1/+7.2 ps), and the ECO top on run 028's ECO
partitions (+63.7/+6.8 ps and +70.2/+7.5 ps).

The ECO top passed 30 checks, record, frozen (no change but those that
its configuration's exceptions allow: 61 in placement, 14 in the clock
tree), equiv, drc (274 windows, 6,394 s on 8 jobs) and lvs among
them, and ended SIGNOFF OPEN on mutants alone: 23 of 30 caught over all
modules against 26 (18 of 20 in control logic pass), and the survivors
are the seven that doc/verification.rst gives (sections 8 and 10.6;
``build/signoff/pec_top_eco/mutants/mutants.csv`` was read against them
for this record), in 1,425 s. That item stands in
``signoff/pending`` as a ``tool:`` row (doc/verification.rst section
10.6), so this is the state of run 025's ECO top, on the rebuilt one.
Its stage's log gives 196 cells added, 61 removed, 0 moved, 1,326 clock
nets kept with their wires and 24,084 nets routed again (49 minutes of
detailed routing on 4 threads), and its own extraction +9.4 ps of setup
and +6.8 ps of hold.

Layout pictures of this run's final tops: ``runs/pictures/pec_top_029.png``
(``QT_QPA_PLATFORM=offscreen make top-picture TOP_STAGE=6_final``) and
``runs/pictures/pec_top_eco_029.png`` (``flow/pec_top/picture.tcl`` with
``PICTURE_ODB`` set to the ECO variant's ``6_final.odb``).

4. Own checks
=============

``make checks`` on the base revision (``build/checks``, log read for this
record) passed every own check:

=========================  ==============================================================
Check                      Figure
=========================  ==============================================================
scan shift                 lane 2,666, history 3,165, top 8,162 flops on their chains
four-state outputs         0 unknown at 425 ``clk`` and 158 ``hclk`` edges after reset
heating loop               13 cycles (bound 16)
throughput                 34.006 Gpixel/s (target 34.0)
utilization, outline       lane 37.0%, 132.624 x 82.890 um; history 51.6%, 99.900 um square
SLVT share                 lane 0.30%, history 0.30%, top 0.72% (182 of 25,144 cells)
channels                   widest 11.958 um (bound 12 um)
M6 left to the top         lane 95.1%, history 99.9% free of partition signals
drop at partitions' pins   worst 6.03 mV (0.86%) on VSS at ``u_lane3``
drop at the top's cells    0.59% on VDD
summed drop                worst 12.19 mV (1.74%) on VSS at ``u_lane3``, bound 21.0 mV
flat timing                setup +5.4 ps SS, +210.9 ps FF; hold +13.8 ps SS, +2.6 ps FF,
                           both modes
port skew                  passed at SS and FF
=========================  ==============================================================

``make checks REVISION=eco``, on the ECO lane and ECO history of run 028
and the ECO top of this run (``build/checks/eco``), passed every own
check as well: scan shift of 2,674, 3,194 and 8,176 flops, 0 unknown
outputs, heating loop 13 cycles, 34.006 Gpixel/s, utilization 37.3% and
51.8%, SLVT 0.72% at the top (182 of 25,279 cells), channels 11.958 um,
M6 95.0% and 99.9% free, drop 0.86% at the partitions' pins, 0.59% at
the top's cells and 12.19 mV (1.74%) summed, flat setup +8.9 ps SS and
+209.6 ps FF, flat hold +14.5 ps SS and +3.7 ps FF in both modes, and
port skew at SS and FF.

Flat hold at FF is +2.6 ps on ``u_history/channel[1].u_channel/u_level/level[5]``
to ``u_hist_bus/lane_level[11]``, against +6.1 ps on run 026's top; sign-off's
hold on the top with the partitions' views is +6.6 ps. The partitions'
views carry scalar hold values, so flat timing is the tighter of the two.

5. Hand-off
===========

``make handoff REVISION=base HANDOFF_THREADS=2`` wrote 39 files into
``build/handoff/base`` (14 for each partition, 11 for the top) and the
manifest. ``sha256sum -c manifest.sha256`` found every file OK, and each
level's GDS in it is identical (``cmp``) to the final GDS of its flow: the
partitions of run 027 and the top of this run.

``make handoff REVISION=eco HANDOFF_THREADS=2``, run after the ECO top's
sign-off, made the top's files again from the ECO top of this run and
kept the partitions' files of run 028, whose inputs had not changed. Its
manifest lists 39 files, which ``sha256sum -c`` found OK. The top's GDS is
identical to the ECO top's final GDS, the history's Liberty views at SS,
TT and FF and its LEF are identical to the views that the ECO top was
built from, and the history's SDC of each mode ends with the status
outputs' budget::

    set_output_delay {*}$core_clock -max $output_budget [get_ports {status_saturated status_tile*}]
    set_output_delay {*}$core_clock -min 0              [get_ports {status_saturated status_tile*}]

6. What this run did not do
===========================

- ``make signoff`` did not run from an empty folder. The base top signed
  off here is run 028's top with one more repair pass under the new rule;
  a rebuild from an empty folder applies the rule from ``top-fix`` on and
  gives figures of its own.
- The ECO top's mutants item stays a ``tool:`` row (section 3).
- The drc deck ran on the 274 windows that the command drew; the others
  were not checked.
- The partitions were not built or signed off again: the base top sits
  on run 027's partitions and the ECO top on run 028's, whose sign-off
  reports in the build folder were read for this record.
- The base top's setup at SS is +5.4 ps, at a clock gate's enable, and
  its flat hold at FF +2.6 ps: both pass, with less margin than the
  release's top (+70.5 ps and +6.1 ps).
- The ECO top was built on this run's base top, and its flat setup at SS
  (+8.9 ps) is 0.5 ps below sign-off's with the partitions' views.
