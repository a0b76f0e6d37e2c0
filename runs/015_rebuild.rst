====================================================================
Run 015: every level rebuilt, whole sign-off run of the repaired top
====================================================================

The build machine was replaced while run 014's second sign-off run of the
top was in its drc check, and the build folder went with it. This run
builds every level again from the committed files on the new machine,
with three changes to the repair stage on the routed database
(``flow/scripts/route_fix.tcl``), and takes the repaired top through a
whole sign-off run.

1. Changes
==========

- The HB delay cells are barred from ``repair_design`` and from the setup
  repair, and stay free for the hold repair. In run 014 the slew repair
  took HB1xp67 cells as load buffers on the output slot select nets, and
  setup at SS fell from +9.7 to -91.3 ps.
- The detailed router routes the whole block again after any change. A
  repair that changes no cell now leaves the routing as it stands.
- At the top, the driver of each clock net whose register clock pins see
  more than 85 ps of slew at SS takes the next size of its family
  (``FIX_CLOCK_SLEW``), for up to three rounds. Sign-off judges clock-pin
  slew at TT against 60 ps. The lane's worst clock pin has 30.6 ps at TT
  in this run's sign-off and 48.9 ps at SS in the stage, a ratio of 1.6,
  so 85 ps at SS stands about a tenth below the bar.
- ``make signoff`` runs only sign-off's parasitics check (``make
  parasitics-NAME``) ahead of each repair stage, which reads nothing else
  of that run. The check took 96 s for the lane and 127 s for the
  history.

2. Partitions
=============

``make lane-gds`` and ``make history-gds`` ran side by side (4 threads,
8 in detailed route). Stage times are the flow's own logs.

=====================  ============  ============
Stage                  ``pec_lane``  ``pec_history``
=====================  ============  ============
Global placement       158 s         185 s
Tree                   163 s         406 s
Global route, repair   425 s         547 s
Detailed route         1,980 s       2,824 s
Final report           145 s         203 s
=====================  ============  ============

The repair stage on the lane (6 threads) read sign-off's parasitics,
found one net with a slew miss, inserted two buffers and no hold or
setup repair, and its detailed route ended with no marker after 32
minutes. On the history it changed no cell, so the routing stood.

Both partitions then had a whole sign-off run on their final databases
(4 jobs each, side by side). Both end in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS pec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pec_history: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================  ======================  ======================
Figure                         ``pec_lane``            ``pec_history``
=============================  ======================  ======================
Setup slack, SS (ps)           +64.5                   +72.5
Hold slack, FF (ps)            +6.0                    +6.4
Worst static drop              0.88%                   0.69%
Clock latency, skew (ps)       277, 63                 217, 28
Clock-pin slew, TT (ps)        30.6                    17.8
Port skew (ps)                 7.7                     9.9
Placed cells                   24,647                  36,776
Cell area (um2)                3,212.4                 4,459.8
Utilization with macros        48.5%                   57.1%
Wire (um)                      115,912                 130,830
Power (mW)                     54.5                    48.6
Run time, 4 jobs               29 minutes              35 minutes
=============================  ======================  ======================

The lane's figures equal run 012's but for hold (+6.7 ps there); the
history's setup and hold are 0.7 and 0.4 ps better than run 012's.

.. image:: pictures/pec_lane_015.png

.. image:: pictures/pec_history_015.png

3. Top run
==========

``make top-gds`` then built the partitions' views from their final
databases, one corner a session, and ran the top from synthesis to GDS
(4 threads, 9 in detailed route). The RTL and the top's configuration are
run 014's.

=======================  ==============================================================
Stage                    Result
=======================  ==============================================================
Global placement         2 min 24 s
Tree and its repair      8 min; mean register arrival 517.0 ps at SS with placement
                         parasitics, partitions within -5.2 and +15.2 ps of it;
                         setup +6.2 ps, hold +9.6 ps
Global route and repair  18 min 33 s; no overflow after 16 extra rounds, 494,904 um
                         of wire; 205 buffers and 27 resized cells for 127 slew
                         misses; setup repair from -387.5 to -52.5 ps on one
                         endpoint left (``u_lane3/pix_in_data[27]``); 167 hold
                         buffers (to +10.0 ps); partitions within -14.0 and +11.0 ps
                         of the top's mean arrival of 522.5 ps
Detailed route           28 min 5 s (9 threads); 10,964 markers after the first pass,
                         then 1,604, 1,045, 20, 3, 3 and 0; 434,289 um of wire
Final report, GDS        8 min 17 s; the partitions' GDS merged in
=======================  ==============================================================

The global router's final congestion report (``5_1_grt.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1548952        145645            9.40%             0 /  0 /  0
   M3             2109304        141110            6.69%             0 /  0 /  0
   M4             2347912        271190           11.55%             0 /  0 /  0
   M5             2236562         48851            2.18%             0 /  0 /  0
   M6             1778196        143206            8.05%             0 /  0 /  0
   M7             2049223          2865            0.14%             0 /  0 /  0
   Total         12070149        752867            6.24%             0 /  0 /  0

Run 014's top, from the same RTL and configuration, ended global route
at +11.7 ps setup after 18 extra rounds and 218 slew buffers. The
partitions' views differ from run 014's (run 012's databases there), and
the top's run did not repeat it.

4. Repair on the routed top
===========================

``make parasitics-pec_top`` extracted the routed top in 329 s (14 jobs).
``make top-fix`` (12 threads) read those parasitics at SS and FF and
reported +25.7 ps setup and -15.4 ps hold before repair. Its steps:

- Clock drivers: ten register clock pins of the output FIFO's gated
  trees had more than 85 ps of slew at SS. Three rounds took eight
  BUFx8 and two BUFx12 drivers up to BUFx12, BUFx16f or BUFx24. The
  third round still found four pins over the bound, one of them behind a
  BUFx24 with no larger size; the stage did not measure the pins after
  the third round's resizing.
- ``repair_design`` without HB cells: 223 buffers and 36 resized cells
  for 160 slew misses.
- Hold repair with HB cells: 53 buffers for 75 endpoints (to +6.0 ps).
- Setup repair without HB cells: no miss found.

The 322 new or resized cells were legalized (largest move 73.2 um), the
whole top was routed again in 20 minutes with no marker, and the final
report and GDS followed (31 minutes in all). The repair commands printed
EST-0027 (no estimated parasitics, wire-load models used): the nets that
they created were timed without wires until sign-off extracted them.

.. image:: pictures/pec_top_015.png

5. Sign-off of the repaired top
===============================

``make signoff-top`` (14 jobs) ran every check on the repaired top in 83
minutes, drc last (79 minutes from the start). It ends in SIGNOFF OPEN:

.. code-block:: text

   SIGNOFF OPEN pec_top (not signed off): 25 passed; open: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Lock, size, design, structure, bench, crossings, equiv, coverage,
gatesim, placement, grid, macros, power, parasitics, corners, mutants,
constrained, exceptions, sdc, routing, rtl, lvs, drc, levels and goals
pass. The drc check drew 274 of the die's 1,368 windows and judged no
marker; 154,711 markers lie in the 17 rules that stock blocks break too,
which it does not judge. Levels passes on both partitions' runs of
section 2. The open checks, each against the pending row written for run
014's second run:

================  ===============================================================
Check             Run 015
================  ===============================================================
slack             setup met at every corner: +28.8 ps at SS, +127.8 ps at TT,
                  +172.5 ps at FF (shift +635.9 ps at SS); hold +2.6 ps at SS,
                  -5.6 ps at TT on 2 endpoints, -16.0 ps at FF on 5 (-36.4 ps in
                  all), ``u_lane0/hist_dose_tile[6]`` to
                  ``u_hist_bus/history_dose_tile[6]``
electrical        slew over 320 ps on 57 pins at SS, 41 at TT, 53 at FF; worst
                  501.2 ps at SS at ``clone_1_u_command/_984_/SE``, then 446.6 ps
                  at ``u_stream_out/_15776_/SE``; load within the limits
clocks            port-register skew 68.3 ps at SS against 47.05 ps (TT passes);
                  clock-pin slew 137.5 ps at TT against 60 ps on 31 of 8,162
                  pins, worst ``u_stream_out/memory[6][127]``
ir                6.69% on VDD and 6.77% on VSS at the centre node of lane 2 and
                  lane 1 against 2%, as in run 014
record            no row for the top in ``runs/signoff.csv``
================  ===============================================================

Against run 014's second run, setup went from -91.3 to +28.8 ps with the
HB cells out of the slew repair, the slew misses at SS from 134 to 57
pins, and the load misses from 3 to none; hold went from -1.6 to
-16.0 ps and the clock-pin slew from 112.0 to 137.5 ps.

The worst hold path (``timing/func/FF/hold.rpt`` of the run) launches at
lane 0's view (193.0 ps from its clock pin to the output) and reaches the
history bus register over 26.0 ps of wire. Its capture clock passes
``wire2274`` (BUFx12f, SLVT), a buffer that the tree step's clock-net
repair put on a long leaf net, with 79.2 ps of delay at FF. The repair
stage had read +6.0 ps of hold at FF after its hold repair; it then routed
the whole top again, and the nets that it created had been timed without
wires.

The hold path at FF, as sign-off's report gives it (``timing/func/FF/hold.rpt``, cut):

.. code-block:: text

   Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_hist_bus/history_dose_tile[6]$_DFF_P_
                                 0.1310 ^ u_lane0/clk (pec_lane)
        16.2472  0.0418  0.1930  0.3240 v u_lane0/hist_dose_tile[6] (pec_lane)
                 0.0932  0.0260  0.3500 v u_hist_bus/history_dose_tile[6]$_DFF_P_/D
      7  50.1575  0.0247  0.0292  0.2405 ^ clkbuf_2_1_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
      9  24.5052  0.0202  0.0792  0.3196 ^ wire2274/Y (BUFx12f_ASAP7_75t_SL)
     16  10.8651  0.0123  0.0379  0.3576 ^ clkbuf_leaf_1_clk_regs/Y (BUFx12_ASAP7_75t_L)
                                 0.3660   data required time
                                -0.0160   slack (VIOLATED)

The worst clock-pin slew was read in an OpenROAD session on the final
database with the run's SS and FF parasitics (names escaped as in the
repair stage): 140.2 ps at SS at ``u_stream_out/memory[6][127]``, on the
net of ``clkbuf_2_2_0_u_stream_out/_10445_``, which the repair had taken
from BUFx8 to BUFx24. The slew is nearly the same at SS and at TT, so the
net's wire sets it, not the driver, and the 85 ps bound at SS that the
lane's driver-bound pins gave does not hold for such nets: the session
counted 9 clock pins over 85 ps at SS, where sign-off counts 31 over
60 ps at TT.

============================  ============
Figure (sign-off)             ``pec_top``
============================  ============
Placed cells                  25,301
Cell area (um2)               5,045.5
Cells at every level          145,277
Wire (um)                     441,698
Mean clock arrival, SS (ps)   481.7
Clock skew (ps)               179.8
Power (mW)                    274.1
============================  ============

6. Own checks
=============

The own checks ran on the final databases of this run, the scan,
four-state, heating-loop and throughput checks while the top was in the
flow, the others after the top's sign-off run, so that flat timing and
port skew read sign-off's extraction at every level.

================  ===============================================================
Check             Result
================  ===============================================================
Scan shift        PASS at every level: lane 8 chains (2,666 flops), history 8
                  chains (3,165 flops), top 10 chains of 969 or 970 and 242
                  stages (8,162 own flops and 2 x 40 partition chains)
Four-state        PASS
Heating loop      PASS, 13 cycles
Throughput        PASS, 34.006 Gpixel/s
Utilization       PASS: lane 37.0% (48.5% with macros), history 51.6% (57.1%),
                  top 6.9% of its core outside the blocks
SLVT share        PASS: 0.30%, 0.30%, 1.77%
Channels          PASS, 11.664 um between lanes, 11.958 um below the history
M6 share          PASS: 95.1% (lane), 99.9% (history) free of partition signals
Port skew         PASS: worst 81.9 ps at SS and 66.0 ps at FF (lane 0's inputs
                  from the top) against 254 ps
Drop at the top   PASS: 0.73% on VDD and 0.74% on VSS at the top's own cells
Summed drop       FAIL: the top's sign-off ir check gives no figure of its own
                  grid (it is open), so the sum is not judged
Flat timing       FAIL, below
================  ===============================================================

===========  ======  ===========  ===========  ======================================
Corner       Mode    Setup WNS    Hold WNS     Worst path
===========  ======  ===========  ===========  ======================================
slow         func    -345.3 ps    -5.9 ps      setup: ``u_stream_in/lane_data[156]``
                     (14 ends)    (2 ends)     to lane 3's ``u_input/in_data[36]``
slow         shift   met          -5.9 ps
fast         func    -116.5 ps    -20.1 ps     hold: lane 0's
                     (4 ends)     (6 ends)     ``u_apply/hist_dose_tile[6]`` to
                                               ``u_hist_bus/history_dose_tile[6]``
fast         shift   met          -20.1 ps
===========  ======  ===========  ===========  ======================================

The flat hold miss is the top's sign-off miss (-16.0 ps there), 4.1 ps
worse in the flat view. The setup miss into lane 3 is not among
sign-off's misses. Timed at the top alone with the lane's slow view and
sign-off's SS parasitics (an OpenROAD session on the final database), the
path reaches ``u_lane3/pix_in_data[36]`` at 1,146.6 ps after 600.9 ps of
wire from one INVx8 (109.9 fF), with 1,804 ps of slew at the pin, and the
view asks 43.2 ps of setup, so it meets by 40.7 ps. In the flat view the
slow edge costs 548 ps from the pin to the register inside the lane, most
of it in the first hold buffer (HB4xp67). The lane's views
(``build/flow/pec_top/views``) carry no ``max_transition`` and give their
setup and hold as scalars, so neither the top's repair nor sign-off's
timing at the top bounds the slew at a partition pin or charges its cost.
The stream bus to lane 3 needs repeaters, and the views a slew limit on
their inputs; neither is in this run.

7. Continuous integration
=========================

A clean clone of commit d91524a ran ``.ci/run`` with an empty ``HOME``
on the new machine in 24 minutes, beside the partitions' flows: 7 steps
passed, none failed.

8. Next
=======

- Repeaters on the stream bus to lane 3, and a slew limit on the
  partitions' view inputs (``max_transition`` written into the views), so
  that the top's repair and its timing see the edge at a partition pin.
- The repair stage times the nets that it creates without wires
  (EST-0027) and then routes the whole top again; its hold figure (+6.0 ps)
  was 22 ps better than sign-off's after the route.
- The output FIFO's slow clock pins need their nets split, not their
  drivers sized, and a bound that is read at TT.
