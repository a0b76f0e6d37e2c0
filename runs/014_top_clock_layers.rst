======================================================
Run 014: top clock above the strip, repair after route
======================================================

Run 013 left the top with setup -735.9 ps and hold -300.8 ps at sign-off,
and its equivalence and rtl checks found the partitions' scan inputs
rewired. This run finds the cause of the timing misses in the global
routes, tries three settings of global route on run 013's tree database,
and takes the best of them, with an RTL change for the scan inputs,
through a new top run from synthesis to GDS and sign-off.

1. Cause
========

Run 013's global-route database was read in an OpenROAD session outside
the flow, with global-route parasitics at SS, for the clock arrival at
each clock gate and at the flops behind it. The output FIFO's gates for lane 3
(bits 120 to 159 of every entry, at x = 492 to 503 um) received the clock
at 797 to 822 ps, against 521 to 534 ps for the other lanes' gates. The
path to them passes one tree net of the tree builder's latency balancing:

.. code-block:: text

   delaybuf_2_clk/Y (BUFx12)   5 loads, 87.4 fF, net delaynet_2_clk
   clkbuf_leaf_1_clk/A         slew 923.0 ps, wire delay 307.9 ps

The net's pins span about 75 um (x = 425 to 501 um, y = 16 to 26 um),
and its global-route guides run 260 um on M4 and 223 um on M5. The
strip's congestion had been cleared in 30 extra rounds of global route,
and the rounds detoured this and other nets of the strip: the total wire
was 550,779 um. The same detours left the stream bus from the west end
to lane 3 on one INVx4 with 170 fF after detailed route, the worst setup
path of run 013.

2. Global-route trials
======================

Each trial ran the flow's global route (``do-5_1_grt``, no repair after
it) on a copy of run 013's tree database. A fourth trial, the clock on M5
to M7 with the old adjustments (A), was stopped at round 18 of 30, once B
and C had ended, and was not judged.

=====  ================  ========================================  ==========  =========  ========  ============
Trial  Clock layers      Adjustment M2 / M3 / M4 / M5 / M6 / M7    Wire (um)   Setup      Hold      Latest FIFO
                                                                               (ps)       (ps)      flop (ps)
=====  ================  ========================================  ==========  =========  ========  ============
013    M4 to M7          0.50 / 0.40 / 0.25 / 0.20 / 0.20 / 0.20   550,779     -653.7     \-        953.2
B      M4 to M7          0.50 / 0.40 / 0.10 / 0.10 / 0.05 / 0.05   493,258     -464.3     -104.2    584.8
C      M5 to M7          0.50 / 0.40 / 0.10 / 0.10 / 0.05 / 0.05   493,617     -60.6      -53.0     568.3
=====  ================  ========================================  ==========  =========  ========  ============

Setup and hold are the worst slack at SS with global-route parasitics of
one corner; the last column is the latest clock arrival at an output
FIFO flop. The partitions' clock arrivals, which grt_balance.tcl reports
after global route, came out 85 to 110 ps early against the top's
registers in run 013 and within -34.7 to +9.3 ps in trial C. Trial C's
worst setup path was the stream bus net to ``u_lane3/pix_in_data[24]``
(one INVx4, 104 fF, 1,934 ps of slew at the pin), and its worst hold
paths ended at ``u_hist_bus``'s registers behind the history's outputs.
A repair on trial C's database (``repair_design``, then
``repair_timing`` with margins of 10 ps, both corners loaded) inserted
200 buffers for 124 slew misses and 276 hold buffers, and ended at
+7.4 ps setup and +10.0 ps hold in 89 seconds.

The top's configuration takes trial C's settings: clock nets on M5 to M7
(``MIN_CLK_ROUTING_LAYER``), the adjustments of the table in
``TOP_GRT_ADJUSTMENT``, and the repair after global route again
(``SKIP_INCREMENTAL_REPAIR = 0``).

3. Scan inputs of the partitions
================================

The RTL drove every partition's ``scan_in`` with zeros and left the chains
to the flow's stitching, so the final netlist and the synthesized one
differed at 40 partition inputs. ``rtl/pec_top.sv`` now chains them as
the layout does: ``scan_in[i]`` to lane 0, each lane's ``scan_out[i]`` to
the next lane and lane 3's to the history. ``scan_out[7:0]`` is the
history's ``scan_out`` in the RTL; the flow puts the top's own flops
between the two, and the ports stay listed as inserted. The stitching
script is unchanged, and its report gives 959 or 960 own flops on chains
0 to 7 and 242 on chains 8 and 9.

4. Top run
==========

The top was run again from synthesis with these changes (``make
top-place``, ``top-cts``, ``top-grt``, ``top-route``, ``top-final``; the
partitions and their views are those of run 012). Each stage's time is the
flow's own log at the thread count given.

=======================  ==============================================================
Stage                    Result
=======================  ==============================================================
Global placement         2 min 43 s
Tree and its repair      6 min; mean register arrival 519.7 ps at SS with placement
                         parasitics, partitions within -0.8 and +17.1 ps of it;
                         setup +10.0 ps, hold +9.9 ps
Global route and repair  16 min 12 s (8 threads); no overflow after 18 extra rounds,
                         494,893 um of wire; 218 buffers for 133 slew misses, 6
                         resized cells for setup (-428.0 to +11.7 ps), 476 hold
                         buffers (to +10.1 ps); partitions within -15.5 and +13.0 ps
                         of the top's mean arrival of 521.8 ps
Detailed route           29 min 2 s (9 threads); 10,758 markers after the first
                         pass, then 1,497, 1,032, 6, 1, 1 and 0
Final report, GDS        9 min 40 s; the partitions' GDS merged in
=======================  ==============================================================

The flow's own final report read 6_final.spef and left at least a thousand
of the top's nets without parasitics (names with an unescaped divider, see
section 6), so its figures (setup +9.7 ps, hold -27.4 ps) were not taken.

.. image:: pictures/pec_top_014.png

5. Sign-off and repair on the routed database
=============================================

``make signoff-top`` ran every check on the routed top (first run below).
The repair stage ``make top-fix`` then read that run's parasitics at SS
and FF, with the names escaped, and reported the same worst slack as
sign-off (+9.7 ps setup and -2.3 ps hold at SS). It inserted 243 buffers
and resized 34 cells for 180 nets with slew misses, and inserted 187 hold
buffers (hold +6.1 ps); it found no setup miss. Its detailed route of the
464 new or resized cells ended with no marker, and the run took 34
minutes on 6 threads. Every check then ran again on the repaired database
(second run below).

The verdicts of both runs are given in the table below. The second run
was cut off in its drc check when the build machine was replaced, so it
has no report; its figures were read from its log while it ran, and the
log went with the machine. Checks that pass in the first run are lock,
size, design, structure, bench, crossings, coverage, equiv, placement,
grid, gatesim, power, parasitics, corners, macros, exceptions,
constrained, sdc, routing, rtl, mutants, lvs and goals; antenna, rebuilt,
frozen and faults do not apply. Of the second run's passing checks only
rtl and equiv were read; its other verdicts are not known.

================  =================================================  =================================================
Check             First run (routed top)                             Second run (after ``top-fix``)
================  =================================================  =================================================
slack             setup met (+9.7 ps at SS); hold -2.3 ps at SS on   setup -91.3 ps at SS on 24 endpoints (-853.7 ps
                  1 endpoint, -27.4 ps at FF on 22 endpoints         in all), ``u_stream_out/read_select[14]`` to
                  (-127.4 ps in all), ``u_history/hist_level_valid   ``u_stream_out/slot_data[61]``; output setup
                  [0]`` to ``u_hist_bus/lane_level_valid[0]``        -6.5 ps at ``pix_out_data[45]``; hold -1.6 ps at
                                                                     FF on 2 endpoints from ``pix_out_ready``
electrical        slew over 320 ps on 1,279 pins at SS (worst        slew over 320 ps on 134 pins at SS (worst
                  558.2 ps at the scan enable of                     625.2 ps at ``hold4195/A``), 70 at TT and 67 at
                  ``u_hist_bus/history_dose_tile[27]``), load over   FF (worst 597.9 ps at FF at the same scan
                  the limit on 1 pin (100.2 fF of 92.16 fF at        enable); load over the limit on 3 pins (28.91 fF
                  ``u_stream_in/_3217_/Y``)                          of 23.04 fF at ``wire4896/Y``)
clocks            port-register skew 64.3 ps at SS and 51.4 ps at    port-register skew 67.4 ps at SS and 53.7 ps at
                  TT against 47.05 ps (latest ``u_stream_out/        TT; clock-pin slew 112.0 ps at TT on 43 output
                  port_slot``); clock-pin slew 112.0 ps at TT on 39  FIFO flops
                  output FIFO flops against 60 ps
ir                6.69% on VDD and 6.77% on VSS at the centre node   the same
                  of lane 2 and lane 1 against 2%
drc               no marker outside the 17 rules that stock blocks   not finished: the run was cut off in this check,
                  break too (154,715 markers there, not judged), on  at 99 of 274 windows, when the build machine
                  274 of the die's 1,368 windows that the deck       was replaced
                  drew; failed only on the pending row written for
                  run 013
levels            both partitions' sign-off reports predate the      not reached
                  change of ``rtl/pec_top.sv``
record            no row for the top                                 not reached
================  =================================================  =================================================

The repair's slew fixes took six HB1xp67 delay cells as load buffers
(``load_slew*``), because the stages from the tree on free the HB cells
for hold. One of them, ``u_stream_out/load_slew4819``, drives 24.2 fF on
the worst path's read select net with 393 ps of slew and 174 ps of delay
in the flow's report of the repaired database. The stage estimated the new nets before
routing them, found no setup miss and did not run again after the route.

The first run ended after 7,249 seconds on 8 jobs, with drc last. Run
015 repeats both runs on a rebuilt database.

6. Own checks
=============

The own checks ran on the repaired top and the partitions' final
databases (``make check-function``, the layout checks and ``make
check-timing``). The function checks and the layout checks are given in
the table below.

================  ===============================================================
Check             Result
================  ===============================================================
Scan shift        PASS at every level; the top's ten chains hold 8,162 own flops
                  and the partitions' 40 chains (969 or 970 stages on chains 0 to
                  7, 242 on chains 8 and 9)
Four-state        PASS
Heating loop      PASS, 13 cycles
Throughput        PASS, 34.006 Gpixel/s
Utilization       PASS: lane 48.5%, history 57.1% with macros; top 6.9% of its
                  core outside the blocks
SLVT share        PASS: 0.30%, 0.30%, 1.02%
Channels          PASS, 11.664 um between lanes, 11.958 um below the history
M6 share          PASS: 95.1% (lane), 99.9% (history) free of partition signals
================  ===============================================================

Flat timing and port skew ran while the second sign-off run was still in
its drc check, so they read the top through the flow's own extraction
(``6_final.spef`` of the final report, one extraction for both corners)
and the partitions through theirs. Port skew passes: the worst skew
across a partition port is 134.7 ps at SS and 111.8 ps at FF, against
254 ps, where run 013 read 319.8 ps at the history's outputs. Flat timing
fails:

===========  ======  ===========  ===========  ======================================
Corner       Mode    Setup WNS    Hold WNS     Worst setup path
===========  ======  ===========  ===========  ======================================
slow         func    -391.7 ps    +16.3 ps     ``u_stream_in/lane_data[148]`` to lane
                     (38 ends)                 3's ``u_input/in_data[28]``
slow         shift   met          +16.3 ps
fast         func    -157.4 ps    -2.7 ps
                     (3 ends)     (2 ends)
fast         shift   met          -2.7 ps
===========  ======  ===========  ===========  ======================================

The slow path crosses the strip from the west end to lane 3 on one
INVx8 that drives 115.5 fF, and the flat view reads 1,062.7 ps from that
inverter to the output of lane 3's first hold buffer behind the pin.
Sign-off, with the lane's view and its own extraction, did not list this
path among its setup misses (section 5); the two extractions were not
compared net by net.
