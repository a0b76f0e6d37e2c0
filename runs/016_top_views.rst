=====================================================================
Run 016: pin limits in the views, timing-driven top, measured repair
=====================================================================

Run 015 left the top with hold, slew, clock and drop misses, and a flat
setup miss of 345.3 ps into lane 3 that neither the top's repair nor its
sign-off saw, because the partitions' timing views carried no pin limits.
This run gives the views their limits, places the top with timing weights,
keeps rows below the history, builds the tree with shorter leaves, and lets
the repair stage on the routed top time what it routes before it ends. The
partitions' databases are run 015's. The top was built to GDS with the
flow of commit 2d19c02 and repaired with the stage of commit e7e58c7.

1. Changes
==========

- The partitions' views carry ``max_transition`` 50 ps on every data input
  and, on every output, the load that the driving cell inside the partition
  can still take (its Liberty limit less the load inside). The lane's 128
  inputs and 107 outputs and the history's 195 inputs and 38 outputs got
  them; the tightest output limit is 84.5 fF in the lane
  (``pix_out_data[37]``, BUFx2) and 91.8 fF in the history. The 50 ps
  follow from the lane's input slack against input slew (*Cloquet-PEC dose
  compensator: constraints*, section 3).
- The top's SDC holds every pin to 320 ps (``set_max_transition``).
- The top is placed timing-driven (``GPL_TIMING_DRIVEN = 1``). The placer's
  rebuffering ran without RSZ-2008 with the new views; the cause of the
  stop in runs 013 to 015 was not isolated further.
- Slew and load are repaired to 80% and 90% of their limits before routing
  (``SLEW_MARGIN``, ``CAP_MARGIN``).
- Rows are kept in the channel below the history, and a BUFx4 is placed
  2.5 um outside the partition's edge beside every partition input whose
  driver lies more than 20 um away, before global routing.
- The tree's leaves are held to 12 sinks within 30 um.
- The repair stage on the routed database renames flat names that hold the
  hierarchy divider, splits clock nets whose register pins see more than
  60 ps at SS, routes every signal net again on its global route, and
  times each of its two rounds on its own extraction (OpenRCX with the
  platform's rules) before the next round or the end.

2. Partitions
=============

The partitions' final databases are run 015's. The history's RTL gained
the elaboration check of TAPS, which leaves its netlist as it is, and the
history was signed off again on its run 015 database (3 jobs, 35 minutes):

.. code-block:: text

   SIGNOFF PASS pec_history: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +72.5 ps and hold +6.4 ps, as in run 015. The top's levels
check then found the lane's run 015 report older than that RTL change, and
the lane was signed off again on its run 015 database after the top's run
(6 jobs, 21 minutes):

.. code-block:: text

   SIGNOFF PASS pec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +64.5 ps and hold +6.0 ps, as in run 015.

3. Placement
============

The first placement kept run 015's floorplan, in which the rows below the
history were cut. After the placement's repair, 103 pins were over their
limit, 100 of them partition inputs, the worst ``u_history/cfg_data[23]``
at 289.4 ps, driven by an INVx1 in the south strip over 18 fF of wire.
Nets from the south strip to the history's south edge crossed the channels
between lanes, which hold no rows, and the repair's buffers there were
legalized back into the strip. The run was stopped in the tree step and
started again from the floorplan with the rows kept.

==================================  ==============  ==============
Figure (detailed placement)         Rows cut        Rows kept
==================================  ==============  ==============
Slew repairs (nets, buffers)        306, 459        319, 460
Pins over their limit               103             2
Setup WNS, ideal clocks (ps)        +141.4          +123.5
Global placement                    6 min 49 s      6 min 49 s
==================================  ==============  ==============

4. Tree, global and detailed route
==================================

==================  ===============================================================
Stage               Result
==================  ===============================================================
Tree and repair     5 min 25 s; mean register arrival 587.9 ps at SS with placement
                    parasitics (517.0 in run 015), partitions within -2.6 and
                    +5.2 ps of it; setup +12.4 ps, hold -37.3 ps (RSZ-0064)
Global route and    14 min 55 s; 73 pin buffers; no overflow, 586,894 units of
repair              demand (752,867 in run 015); 72 buffers for 95 slew misses;
                    setup from -101.9 to +4.1 ps; hold from -114.0 to -37.2 ps
                    (RSZ-0064); the history's clock pin 36.5 ps and lane 3's
                    24.2 ps from the top's mean arrival of 579.8 ps
Detailed route      25 min 32 s (9 threads); 8,410 markers after the first pass,
                    then 770, 422, ..., 1, 1, 0; 339,909 um of wire (434,289 in
                    run 015)
Final report, GDS   8 min 9 s and 42 s; setup +9.1 ps, 9 slew misses, 34 hold
                    misses in the flow's own report
==================  ===============================================================

The global router's final congestion report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1545483        147286            9.53%             0 /  0 /  0
   M3             2108161        134298            6.37%             0 /  0 /  0
   M4             2347434        215634            9.19%             0 /  0 /  0
   M5             2236008         17552            0.78%             0 /  0 /  0
   M6             1778196         71815            4.04%             0 /  0 /  0
   M7             2049223           309            0.02%             0 /  0 /  0
   Total         12064505        586894            4.86%             0 /  0 /  0

The final tree spreads the top's register arrivals from 423.0 to 790.6 ps
at SS (the flow's route report), against 179.8 ps of skew in run 015's
sign-off. The late end is the register tree's east branch, where
``clkbuf_1_1_2_clk_regs`` (BUFx8) drives 46.6 fF to
``clkbuf_2_2__f_clk_regs`` (156.3 ps) and two long-wire buffers of the
tree step's net repair follow (``wire7090``, 79.4 ps). The shorter leaves
deepened the gated trees, and the tree step put ten delay buffers
(``delaybuf_48_clk`` to ``delaybuf_57_clk``, 250 ps) ahead of the register
tree to balance it against them.

5. Repair on the routed top
===========================

The new repair stage was first tried on run 015's final top, with run 015's
sign-off parasitics and the new views (4 threads). Its first round split
32 clock nets of the output FIFO, inserted 530 buffers for 300 slew misses,
most of them partition inputs over the views' new 50 ps, and 22 hold
buffers (hold from -16.0 to +6.1 ps in the stage's own timing of the new
nets without wires). The detailed router then stopped with DRT-1231 on the
scan-enable pin of an untouched flop (``u_ahb/density[60]``). With the
wires of every cell within a micron of a new cell removed too, the second
trial was still routing after 40 minutes, and was stopped when run 016's
own repair met the same error.

.. code-block:: text

   [ERROR DRT-1231] Pin u_stream_out/memory\[13\]\[94\]$_DFFE_PP_/SE does not have access point

The stage now routes every signal net again on its global route when the
router finds a pin without an access point, and the top starts there
(``FIX_ROUTE_ALL``). ``make top-fix`` (12 threads) then ran in 47 minutes:

=======================  ============  ============  =============
Step                     Setup (ps)    Hold (ps)     Slew misses
=======================  ============  ============  =============
Sign-off's parasitics    +9.1          -34.5         \-
Round 1, own extraction  +12.5         -34.7         9
Round 2, own extraction  +3.0          -35.6         8
Final report             +3.0          4 misses      8
=======================  ============  ============  =============

The stage's figures after its last round lie within 0.8 ps of sign-off's
(section 6: setup +3.0 ps at SS, hold -36.4 ps at FF), where run 015's stage
had read hold 22 ps better than sign-off, because it timed its new nets
without wires and then routed the top again.

Round 1 split four clock nets, the long-wire nets ``net7087`` to ``net7092``
of the register tree's east branch, inserted one slew buffer and 61 hold
buffers, and changed 67 cells. Round 2 split three of those nets again and
added two hold buffers. No routed net was left without sign-off's
parasitics once the flat names with a divider were escaped, and the stage
renamed those 1,792 names, so that its own extraction and sign-off's name
them as the database does.

The hold misses left are not a repair's to mend. The worst, from the port
``pix_out_ready`` to ``u_stream_out/port_slot``, has +24.0 ps of setup and
-34.5 ps of hold at the same register: its capture clock arrives 222 ps
after the mean at FF, behind ``clkbuf_2_2__f_clk_regs`` (120.1 ps) and
the long-wire buffers ``wire7090`` and ``wire7089``, while the port's
budget counts from the mean arrival. The window between setup and hold is
negative, so no delay on the data path can close both, and the hold repair
stopped with RSZ-0064. The endpoints from the history to the sequencer
(``u_sequencer/lane_data_q[22]``, -24.6 ps) sit behind the history's clock
pin, which the routed tree reaches 49.9 ps after the top's mean.

.. image:: pictures/pec_top_016.png

6. Sign-off of the repaired top
===============================

``make signoff-top`` (13 jobs) ran every check on the repaired top in 104
minutes, drc last (97 minutes from the start). It ends in SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL pec_top (not signed off): 20 passed; failed: grid, routing, drc, lvs, levels; open: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Lock, size, design, structure, bench, equiv, coverage, gatesim, crossings,
placement, parasitics, corners, exceptions, constrained, power, sdc,
macros, mutants, rtl and goals pass. The detailed router's own reports of
both repair rounds list no marker.

=============  ===============================================================
Check          Run 016
=============  ===============================================================
slack          setup met at every corner: +3.0 ps at SS, +90.5 ps at TT,
               +126.7 ps at FF; hold +9.6 ps at SS and +3.7 ps at TT, -36.4 ps
               at FF on 4 endpoints (-86.9 ps in all), ``pix_out_ready`` to
               ``u_stream_out/port_slot``
electrical     slew over the limit on 8 pins at SS only, every one a partition
               input over the views' 50 ps, the worst ``u_lane1/scan_en`` at
               65.9 ps and ``u_lane3/pix_in_data[10]`` at 54.4 ps; none at TT
               or FF, and no top pin over 320 ps (57 pins up to 501.2 ps in
               run 015)
clocks         port-register skew 208.0 ps at SS against 47.05 ps
               (``u_stream_out/port_slot`` at 745.1 ps, mean 537.2 ps; 166 of
               657 port registers over), and clock-pin slew 143.9 ps at TT on
               6 of 8,162 pins (31 in run 015), ``u_stream_in/lane_data[137]``
grid           FAIL: 146 supply pins of the 73 pin buffers on no net, because
               ``global_connect`` skips a cell marked dont_touch (ODB-0383)
ir             no figure: the currents of the 73 pin buffers could not be
               counted for the same reason
routing        FAIL: 17,207 minimum-area faults on M2, 1,106 on M3, 1,893
               corner-spacing faults on M2 to M6 and 13 end-of-line faults;
               sign-off's note reads "no wire has a patch: extract_parasitics
               drops them, so write the database and the DEF before it"
drc            FAIL: 24,282 V1 enclosure faults (V1.M2.EN.2), 1,034 M3 and 110
               M2 corner-spacing faults, 19 V1 and 4 M4 spacing faults, rules
               that stock blocks do not break, and the 13 wires below
lvs            FAIL: 13 wires of the database on M2 missing from the GDS
levels         FAIL: the lane's run 015 report predates the history's RTL
               change of commit da8761b, which the check counts for every
               level
=============  ===============================================================

The routing, drc, lvs, grid and ir results come from two defects of this
run's flow. The repair stage ran ``extract_parasitics`` in its own session
before writing the database, and the pin buffers were held before their
supply pins were joined. The lvs fault was not traced further. The stage now extracts a saved copy in a session of its own
(commit b108e05), and the supply pins are joined before the buffers are
held (commit 9678a45). With the supply pins joined in a copy of the final
database, sign-off's grid check passes (7 of 7) and its ir check reads
6.69% on VDD and 6.77% on VSS at the node where it draws a lane's current,
as in run 015 (``signoff run`` of a scratch configuration on the copy,
``--only grid,ir``).

7. Own checks
=============

==================  ===============================================================
Check               Result
==================  ===============================================================
Flat timing         SS PASS in both modes: setup +3.0 ps, hold +9.6 ps (run 015:
                    -345.3 ps setup into lane 3); FF FAIL: setup +142.4 ps, hold
                    -22.3 ps on 5 endpoints (-44.7 ps in all)
Port skew           PASS at SS and FF against 254 ps
Scan shift          PASS at every level: top 10 chains (8,162 own flops and 2 x 40
                    partition chains), lane 8 chains, history 8 chains
Four-state          PASS
Heating loop        PASS, 13 cycles
Throughput          PASS, 34.006 Gpixel/s
==================  ===============================================================

The flat setup miss of run 015 is gone: every partition input now sees at
most 65.9 ps of slew, where lane 3's pixel inputs saw 1,804 ps. The flat
hold misses are the sign-off misses of section 6 and one history input
at -0.0 ps.

8. Static drop at the top
=========================

Sign-off's ir check gives every partition its whole current at one node,
tied to the midpoints of the partition's M6 supply pins (run 015's output,
read from its ``ir/VDD.tcl``, logs and branch currents). The node voltages
near lane 2 were rebuilt from sign-off's branch currents and resistances,
within 1 to 2 mV of its own node voltage:

===========================================  ============  ============  ============
Drop (mV)                                    VDD, lane 2,  VDD, lane 2,  VSS, lane 1,
                                             pin at 51.9   pin at 84.3   pin at 83.9
===========================================  ============  ============  ============
Node, sign-off                               46.8          46.8          47.4
M6 pin, midpoint to the first M7 via         34.9          18.1          14.8
M6 to M7 via stack                           1.5           0.5           0.5
Top mesh, M7 via to the M9 source            10.3          27.3          30.1
===========================================  ============  ============  ============

.. image:: pictures/ir_top_015_vdd.png

.. image:: pictures/ir_top_015_vss.png

The drop builds in the M6 pins and in the two M7 straps beside the
midpoint, which carry three quarters of the lane's current, so the
``tool:`` row's cause stands. The top's mesh is not good either: the new
own check ``check-ir-partition-pins`` draws each partition's current at
every M5 to M6 via where its own sign-off run draws it, and run 015's top
read 10.34% on VDD and 8.15% on VSS at lane 0 and lane 2 against 2%. A lane
draws a third of its current within 10.8 um of each end of its pins, the
M7 straps' phase shifted from lane to lane, and at lane 0's east end the
last M7 via stood 10.5 um before the pin's end.

.. image:: pictures/ir_partition_pins_015_vdd.png

The grid was strengthened in commit 63a1708 (*Cloquet-PEC dose compensator:
top floorplan*, section 3): each partition has its own M7 straps at about
5.4 um with one more pair near each pin end, M8 is at 10.8 um and one more
M9 pair stands at the core's east edge. On run 015's database with the grid
replaced, and on a placed trial of the top, the check reads:

===========  =============  =============  =============  =============
Instance     VDD run 015    VDD new grid   VSS run 015    VSS new grid
===========  =============  =============  =============  =============
u_lane0      10.34%         1.39%          3.78%          0.94%
u_lane1      9.50%          1.30%          8.08%          1.27%
u_lane2      7.91%          0.90%          8.15%          1.33%
u_lane3      5.70%          1.14%          6.03%          0.78%
u_history    4.40%          0.69%          3.74%          0.61%
own cells    0.70%          0.66%          0.71%          0.67%
===========  =============  =============  =============  =============

With the lane's own 0.88% the sum is about 2.24%, under 3% (by hand;
``check-ir-sum`` was not run on the new grid). The trial went through the
tree and global route with no overflow (587,061 units of demand against
586,894 with the former grid; M7's capacity fell by 2.7%), setup -0.8 ps
and hold -46.2 ps at global route. Run 016's top was built with the former
grid, and the new one has not been routed in detail nor checked for DRC.

9. ECO revision
===============

The ECO revision was written as an option beside the frozen base: the
specification's section 10 and the interface document's section 7, the
model's ``eco`` option, directed cases in ``tests/cases/eco`` and RTL and
testbench patches in ``eco/`` that ``make eco-sources`` applies to a copy.
A review from the requirements and those two sections alone found 18
faults (*Cloquet-PEC dose compensator: design review*, section 4), among
them a formula that is wrong for every negative shift when typed as
written, a record left undefined after a core reset, and no moved-cell
limit. The text, model, cases and patches follow its fixes.

=============================================  ==========================================
Check on the ECO revision                      Result
=============================================  ==========================================
Bench (``signoff/pec_top_eco.toml``)           12 of 12 runs pass; the base bench is
                                               unchanged
Coverage                                       99.8% of lines, 98.8% of branches
Mutants                                        23 of 30 against 26 (control 18 of 20),
                                               seven survivors that no legal stimulus
                                               reaches (verification document, 10.6)
ECO 1 added cells, yosys count                 476 synthesized against 300; about 280
                                               hand-mapped, not yet built
ECO 2 added cells, yosys count                 +168 in the history, +99 at the top
=============================================  ==========================================

The scripts that make the ECO on the routed databases and the ECO's
sign-off runs are not part of this run.

.. image:: pictures/pec_lane_015.png

.. image:: pictures/pec_history_015.png

The partitions' layouts are run 015's databases, unchanged in this run.

10. Next
========

- The tree is the top's main miss. The port registers must be balanced as
  one group around the mean arrival and the history's branch held to it
  after routing; the east branch of the register tree, with its long-wire
  buffers, puts ``u_stream_out/port_slot`` 208 ps late, where no data-path
  delay can close hold and setup together. The shorter leaves of this run
  cured most of the FIFO's clock-pin slew (6 pins over, from 31) but
  deepened the gated trees and the register tree's delay buffers.
- Rebuild the top with the new grid and the corrected repair stage, and
  sign it off whole.
- Eight partition inputs stand 1 to 16 ps over the views' 50 ps, behind
  drivers that the repair may not size (the pin buffers are held).

11. Continuous integration
==========================

A clean clone of commit 8e58107 ran ``.ci/run`` with an empty ``HOME`` in
24 minutes (1,462 s) while the top's sign-off run held 13 cores, and a clean
clone of commit 6ad86f1 in 16 minutes (961 s) with the machine nearly idle:
7 steps passed and none failed in each, the ECO revision's bench among
them.
