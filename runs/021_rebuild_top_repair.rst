==========================================================
Run 021: every level rebuilt, the top's repairs reordered
==========================================================

Run 021 rebuilt every level of the base revision on an empty build folder
of a new build machine, in the order of ``make signoff``: ``make
lane-gds`` and ``make history-gds`` side by side at the default thread
counts, the partitions' parasitics and repair, ``make top-gds
TOP_CORES=8 TOP_ROUTE_CORES=12``, ``make parasitics-pec_top`` and ``make
top-fix`` at the same counts. The partitions and the top up to its first
repair were built from commit 9028ca3. The top's later stages ran the
scripts of commits 5179fad and 34d1973 (sections 3 to 5), and the ECO
top's GDS was written again with commit 6b7fb86 (section 6). The ECO revision's partitions were
made again on the rebuilt base with ``make -o eco-sources eco-lane`` and
``eco-history`` at ``FLOW_CORES=3 ROUTE_CORES=3``.

1. Partitions
=============

The partitions' flows are unchanged since run 020. The lane's repair on
the routed database resized 2 cells in one round (setup +66.0 ps, hold
+6.0 ps on its own extraction), and the history's found nothing to change
(setup +69.5 ps, hold +6.4 ps). ``make signoff-lane`` and ``make
signoff-history`` at ``SIGNOFF_JOBS=3`` gave the lines below.

::

    SIGNOFF PASS pec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_history: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================  ==========  ==========  ==========  ============
Level              Setup, SS   Hold, FF    Cell area   Power
=================  ==========  ==========  ==========  ============
``pec_lane``       +64.5 ps    +6.0 ps     3,212 um2   54.46 mW
``pec_history``    +71.2 ps    +6.4 ps     4,460 um2   48.58 mW
=================  ==========  ==========  ==========  ============

The layout pictures are ``pictures/pec_lane_021.png`` and
``pictures/pec_history_021.png``.

2. Repair after global route, after the balance
===============================================

In run 020 the flow's repair after global route ran before the
port-register balance, so it had put hold buffers against arrivals that
the balance then moved, and the routed top read setup -157.1 ps and hold
-134.0 ps before its repair. The flow's repair is now skipped
(``SKIP_INCREMENTAL_REPAIR = 1``) and ``grt_balance.tcl`` runs the same
repair after the balance (``TOP_GRT_REPAIR``).

A trial on the placed partitions' views stopped in that repair with the
line below. The balance edits the database outside the resizer, and a new
estimate from the global routes alone evidently did not clear the
resizer's record of changed nets (inferred from the two variants below,
not read in the tool's source). Two variants were tried side by side on the same
database: the balance on a global route of its own in the step before the
flow's global route stopped in the same way, and an estimate from
placement followed by one from the global routes let the repair run. The
hook uses the second.

::

    repair_design -verbose -cap_margin 10 -slew_margin 20
    [ERROR EST-0104] inconsistent parasitics state

The partition inputs' pin buffers now count the farthest cell pin on the
net, not only the driver (``pin_buffers.tcl``), so that lane 1's scan
enable, whose driver sat beside the pin and also drove an ICG 45 um away,
gets its buffer. 75 inputs were buffered. The global route had 0 overflow
after 18 extra rounds and 394,048 um of wire. The figures against run 020
are given in the table below.

==============================  =====================  =====================
Figure                          Run 020                Run 021
==============================  =====================  =====================
Port registers after balance    524.7 to 562.0 ps      537.5 to 561.6 ps
Setup after global route        \-                     +9.8 ps
Hold after global route         \-                     -3.2 ps (25 buffers)
Routed top before its repair    setup -157.1 ps,       setup +18.5 ps,
(sign-off's extraction)         hold -134.0 ps         hold -3.5 ps
Detailed route violations       0                      0
==============================  =====================  =====================

3. Repair on the routed top
===========================

``make top-fix`` (commit 9028ca3) ran three rounds, each with the
clock-net split, the port-register balance, the repair, every signal net
but the untouched clock nets routed again, and its own extraction. Each
round repaired hold to +6 ps, and each extraction read less, as the table
below shows.

=====================  ==========  ==========  ============  ==============
Round                  Setup (ps)  Hold (ps)   Cells added   Port registers
                                               or resized    (ps)
=====================  ==========  ==========  ============  ==============
Before repair          +18.5       -3.5        \-            \-
Round 1                +18.1       -12.3       19            516.9 to 548.0
Round 2                +18.0       -3.6        6             515.5 to 547.9
Round 3                +18.1       -2.7        4             516.0 to 547.3
=====================  ==========  ==========  ============  ==============

A run of sign-off's parasitics, slack, clocks and electrical checks on
that database read hold -2.7 ps at FF on one endpoint
(``u_stream_in/stage2_data[130]`` to ``lane_data[130]``, whose D pin sees
192.5 ps of slew behind a BUFx2 and 56.5 ps of wire), slew over the limit
at two lane inputs driven by an INVx1 two microns from the pin (55.3 and
53.1 ps against 50 ps) and at one scan-enable pin (320.1 against 320 ps),
port-register skew 58.0 ps against 47.05 ps and clock-pin slew 70.0 ps at
TT on ``u_stream_in/lane_data[130]``.

Three changes followed (commit 5179fad):

- Only the first round of ``make top-fix`` routes every signal net again
  (``FIX_ROUTE_ALL_ROUNDS = 1``). Later rounds route the nets of the cells
  that they changed and their neighbours' nets, but the neighbours' clock
  nets.
- Partition inputs over 45 ps get a BUFx4f beside the pin
  (``FIX_PIN_SLEW``), because ``repair_design`` left them over through
  three rounds (it appears to judge a net at its driver), and the repair keeps 5% of the slew limit in
  hand (``FIX_SLEW_MARGIN``).
- ``make top-fix-final`` runs two more rounds on the repaired top with
  sign-off's parasitics of it, each routing only what it changed.
  ``make signoff`` runs it after a second ``make parasitics-pec_top``.

``make top-fix-final`` gave the rounds below.

=====================  ==========  ==========  ============  ===============
Round                  Setup (ps)  Hold (ps)   Cells added   Nets routed
                                               or resized    again
=====================  ==========  ==========  ============  ===============
Before repair          +18.1       -2.7        \-            \-
Round 1                +18.1       -7.7        24 (21 pin    437
                                               buffers)
Round 2                +18.1       +6.3        4             129
=====================  ==========  ==========  ============  ===============

Its final report left one pin over its limit, the scan enable of
``u_stream_in/_3372_`` at 321.2 ps against 320 ps, on a BUFx2 that drives
35 scan-enable pins over 57 um.

4. Scan reorder and the reset synchronizer
==========================================

A whole sign-off run of that database was started, and its rtl check
failed, as the line below shows. The run was stopped after the check,
because the netlist was wrong.

::

    FAIL  rtl     5 of 6 items passed, 988 s
            fail registers: 2 of 8356 registers' next states differ from the RTL: u_reset.core_reset, u_reset.partition_rst_n

The final netlist drove the core reset synchronizer's output inverter
``u_reset/u_core_sync/u_sync/_2_`` from ``u_sequencer/lane_cfg_addr[38]``
through five buffers. The inverter's input was traced back in each saved
database of the run: ``3_place.odb`` has it on the synchronizer's flop,
and ``4_1_cts.odb`` already on ``lane_cfg_addr[38]``. The step between is
the scan reorder after the clock tree (``scan_reorder.tcl``). It walks
from ``scan_out`` back through buffers to find the pin that the chain's
new last flop drives. The placement's repair had put one long-wire
buffer, ``wire6962``, on the synchronizer's output, feeding both the
inverter and the path to ``scan_out``, so the walk passed it and hung its
input on the new last flop.

The reorder now walks back only through nets that feed nothing else and
checks that the net it stops at lies on the last flop's output. The
routed database of this run was repaired by a scripted stage, ``make
top-scan-end-fix`` (``flow/pec_top/scan_end_fix.tcl``). It puts
``wire6962`` back on the synchronizer, leaves the buffer towards
``scan_out`` on the chain's last flop, and routes the three nets touched.
On a database made with the corrected reorder it finds the inverter on
the synchronizer and changes nothing. A clean rebuild with the corrected
reorder was not run in this session.

::

    Scan end fix: wire6962 back on u_reset/u_core_sync/u_sync/_1_, wire6961/A on net8977

5. Sign-off of the top
======================

After ``make top-scan-end-fix``, the repaired top read hold -100.6 ps at
FF on sign-off's parasitics: the synchronizer's path to
``u_reset/partition_rst_n`` and ``core_reset`` had lost the hold buffers
that the repairs had put on the wrong path, and its capture leaf arrives
240 ps after its launch leaf at SS. ``make top-fix-final`` was run
again, now also giving a stronger driver to pins that ``repair_design``
leaves over their limit. Its first round changed 4 cells, routed 34 nets
again and made one scan-enable driver two sizes larger, and its own
extraction read setup +18.1 ps, hold +6.3 ps and no slew miss. Its
second round stopped the stage in ``repair_design`` with RSZ-0074 (a
net's global route reaching one of its two pins). The stage now ends the
repair there and keeps the round before's routing (commit 34d1973), and
the run of that commit repeated the first round and gave the lines
below.

::

    Route fix round 1, own extraction: 0 slew misses
    worst slack max 18.1
    worst slack min 6.3
    [WARNING FLW-0005] Route fix round 2: repair stopped (RSZ-0074), the routing of round 1 stands

``make signoff-top SIGNOFF_JOBS=10`` judged that database. The lines of
the checks that did not pass are given below.

::

    FAIL  ir          0 of 2 items passed, 1072 s
            fail drop/VSS: 3.221 % (at most 2), 22.5 mV at u_lane1 (212.76, 75.843)
            fail drop/VDD: 2.8697 % (at most 2), 20.1 mV at u_lane1 (212.76, 76.227)
    OPEN  clocks      15 of 16 items passed, 586 s
            fail port_skew/func/SS/clk: 0.057963 ns (at most 0.04705), u_stream_in/entry_data[50]$_DFFE_PP_/CLK at 0.4838, mean 0.5417; 160 of 656 port registers over
    FAIL  slack       30 of 31 items passed, 301 s
            fail pending/*: nothing fails under the pending row pec_top:slack: remove the row
    FAIL  electrical  13 of 14 items passed, 296 s
            fail pending/*: nothing fails under the pending row pec_top:electrical: remove the row
    FAIL  levels      2 of 3 items passed, 0 s
            fail pending/*: nothing fails under the pending row pec_top:levels: remove the row
    PASS  drc         3 of 3 items passed, 3315 s
    SIGNOFF FAIL pec_top (not signed off): 24 passed; failed: ir, slack, electrical, levels; open: clocks, record

Sign-off's figures: setup +11.4 ps at SS, hold +6.3 ps at FF, 34,562
timed endpoints, 273.9 mW. The drc check ran on 274 of the die's 1,368
windows. Slack, electrical, levels (the partitions' sign-off runs now
come before the top's) and clock-pin slew pass, and the rows of the first
three were removed from ``signoff/pending``. The figures against run 020
are given in the table below.

===============================  ===================  ===================
Figure                           Run 020              Run 021
===============================  ===================  ===================
Hold at FF                       -13.0 ps, 37 paths   met
Setup at SS                      met                  met
Partition inputs over 50 ps      9 (worst 102.2 ps)   0
Clock-pin slew at TT             244.0 ps, 6 pins     met
Port-register skew, SS           54.4 ps              57.96 ps
Static drop, sign-off            passed               3.22% (VSS)
rtl                              passed               passed (after
                                                      section 4)
===============================  ===================  ===================

The port-register skew is the figure that three attempts have missed
(the per-branch tree of run 016, the group balance of run 020 and this
run's order). Sign-off reads ``u_stream_in/entry_data[50]`` at 483.8 ps
against a mean of 541.7 ps, with 160 of 656 port registers more than
47.05 ps from the mean, where the repair stage's balance, timing the same
registers on sign-off's parasitics, read them between 515.6 and 547.1 ps.
A session that read sign-off's SS extraction as it stands, without the
stage's renaming of the top's flat names, put the same register's clock
at 451.9 ps. The three figures differ in how the top's clock nets are
annotated, and which one is right was not settled.

The static drop that sign-off reads at the node where it draws lane 1's
current is over its limit, where run 020 passed. The project's checks on
the same top, which spread each partition's current over its own supply
pins, pass: the table below gives their figures. In run 020 the top's
sign-off ran before the partitions' sign-off runs, when their folders
held only their parasitics runs, which may account for the difference;
that was not checked, and the voltage map around the node was not drawn.

==============================  ==================  ==========
Check                           Worst               Limit
==============================  ==================  ==========
Top grid at partitions' pins    9.70 mV (1.39%),    14.0 mV
                                VDD at ``u_lane0``  (2%)
Top's own cells                 0.53%               2%
Summed with the partition's     15.65 mV (2.24%),   21.0 mV
own drop                        VDD at ``u_lane0``  (3%)
Sign-off, top                   22.5 mV (3.22%),    2%
                                VSS at ``u_lane1``
==============================  ==================  ==========

The project's other checks were run on this top and pass:
``check-flat-timing`` (setup +3.9 ps at SS and +203.7 ps at FF, hold
+11.7 ps at SS and +6.3 ps at FF, in both modes), ``check-port-skew``,
``check-scan`` (10 chains, 8,242 stages), ``check-xprop``,
``check-heating-loop`` (13 cycles), ``check-throughput`` (34.006
Gpixel/s), ``check-utilization``, ``check-slvt``, ``check-channels`` and
``check-m6``, each run again on the final databases. The top has 24,967
placed cells, 0.71% SLVT. The layout picture of the top is
``pictures/pec_top_021.png``. ``make handoff REVISION=base`` wrote 33
files with their manifest.

6. ECO revision
===============

The lane's ECO 1 and the history's ECO 2 were made again on the rebuilt
partitions, with the same edits as runs 017 and 019: 224 cells added
and 16 removed in the lane, 167 added in the history, and no base cell
moved in either. Both were signed off in full, with the frozen tables of
the base and their goals:

::

    SIGNOFF PASS pec_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_history_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

==================  ==========  ==========  ============  ============
Level               Setup, SS   Hold, FF    Cells added   Cells moved
==================  ==========  ==========  ============  ============
``pec_lane_eco``    +63.4 ps    +5.2 ps     224           0
``pec_history_eco`` +71.0 ps    +6.5 ps     167           0
==================  ==========  ==========  ============  ============

``make -o eco-sources eco-history-views eco-top TOP_CORES=4`` made ECO 2
at the top on the repaired base top of section 5, with the clock nets
that the change leaves as they were keeping their wires
(``ECO_TOP_KEEP_CLOCK_WIRES``, commit 9028ca3). The 61 cells that the
stage removed are exactly the u_ahb cells that the ``[frozen]`` table of
``signoff/pec_top_eco.toml`` lists, so the list written on run 016's top
holds on this one. The detailed route took 27 minutes.

::

    ECO 2: 194 cells added, 61 removed, 0 moved
    ECO 2: 1306 clock nets keep their wires
    ECO 2: 23932 nets routed again
    worst slack max 18.3
    worst slack min 6.7

The stage's own extraction left one output over its load limit,
``u_ahb/_4309_/Y`` at 25.34 fF against 23.04 fF.

A sign-off run of every check but drc, which was left out for time,
judged the ECO top (``signoff run signoff/pec_top_eco.toml --only`` all
other checks ``-j 8``). It gave the lines below. Setup +11.4 ps at SS and
hold +6.7 ps at FF; frozen and goals pass with 194 cells added, 61
removed, none resized and none moved.

::

    FAIL  electrical  7 of 13 items passed, 291 s
            fail capacitance/func/FF: 1 pins over; worst u_ahb/_4309_/Y 25.34 fF (at most 23.04)
    FAIL  clocks      15 of 16 items passed, 532 s
            fail port_skew/func/SS/clk: 0.058664 ns (at most 0.04705), u_stream_in/entry_data[50]$_DFFE_PP_/CLK at 0.4838, mean 0.5425; 160 of 656 port registers over
    FAIL  ir          0 of 2 items passed, 799 s
            fail drop/VSS: 3.2251 % (at most 2), 22.6 mV at u_lane1 (212.76, 75.843)
    FAIL  lvs         1 of 3 items passed, 811 s
            fail gds/cells: 666 cells differ between the GDS and the database: u_reset/core_reset$_DFF_P_ (SDFHx1_ASAP7_75t_SL) is not at its place in the GDS, ...
    SIGNOFF FAIL pec_top_eco (not signed off): 24 passed; failed: ir, lvs, clocks, electrical; not applicable: antenna, rebuilt, faults; not run: mutants, drc, record

The clocks and ir misses are the base's. The load miss is the ECO
stage's: it hangs new loads on a base gate that it keeps and does not
resize it. The lvs miss was the ECO top's GDS: ``eco/top.mk`` set
``ADDITIONAL_LEFS`` on make's command line, which dropped the LEFs of the
other threshold voltages that the platform adds to that variable, so the
GDS merge made empty cells of every SLVT cell. The top's configuration
now takes the history's views from ``TOP_HISTORY_VIEWS`` and the merged
partitions from ``TOP_PARTITION_VARIANT``, and ``make eco-top-gds`` wrote
the GDS again from the same database with no empty cell. Sign-off's lvs
check, run alone on it (``--only lvs``, in a folder of its own), passed:

::

    PASS  lvs          7 of 7 items passed, 752 s

The ECO top's drc was not run.

The project's checks on the ECO revision (``make checks REVISION=eco``):
scan shift (10 chains of the top, 8,256 stages), four-state outputs,
heating loop (13 cycles), throughput (34.006 Gpixel/s), utilization,
SLVT share, channels, M6 share, drop at the partitions' pins (1.39%),
at the top's cells (0.53%) and summed (2.23%), flat timing (setup +2.6
ps at SS and +204.3 ps at FF, hold +12.1 ps at SS and +6.5 ps at FF, in
both modes) and port skew all pass. ``make handoff REVISION=eco`` wrote
33 files with their manifest, from the ECO top's GDS written again.

7. Not done
===========

- A clean rebuild of the top with the corrected scan reorder, and with
  ``make top-fix`` and ``make top-fix-final`` of commit 34d1973 in one
  pass. Run 021's top was made by the stages of the commits named in
  sections 3 to 5, in that order, with ``make top-scan-end-fix`` between
  them.
- The voltage map around the node where sign-off draws lane 1's current,
  and the cause of the drop that sign-off reads there.
- The cause of the port-register skew that sign-off reads against the
  repair stage's own figure.
- The ECO top's drc, and a repair of its one load over the limit.
- Release 1.0, which waits for both revisions' tops.
