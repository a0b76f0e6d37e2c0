=====================================================
Run 014: top clock above the strip, repair after route
=====================================================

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
