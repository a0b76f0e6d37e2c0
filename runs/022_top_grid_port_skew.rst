================================================================
Run 022: the top's port-register target and grid, top rebuilt
================================================================

Run 022 looked for the causes of the two misses that run 021 left at the
top, port-register skew and sign-off's static drop, fixed both in the
top's flow (commits listed in each section), and rebuilt the top from its
floorplan on run 021's partitions and synthesis, in the order of ``make
signoff``: ``make top-gds TOP_CORES=8 TOP_ROUTE_CORES=12``, ``make
parasitics-pec_top``, ``make top-fix``, ``make parasitics-pec_top`` and
``make top-fix-final`` at the same counts. The ECO top was made again on
the rebuilt base. The partitions of both revisions are run 021's and were
not run again.

1. Port-register skew: the target
=================================

Run 021's sign-off read 57.96 ps against 47.05 ps at SS
(``u_stream_in/entry_data[50]`` at 483.8 ps, mean 541.7 ps), while the
repair stage put the same port registers between 515.6 and 547.1 ps. A
session with sign-off's loading (the run's final database, the SS Liberty
files, sign-off's SS parasitics read before and after the constraints)
gave for ``entry_data[50]`` an early arrival of 451.9 ps and a late
arrival of 515.6 ps; the late one is the stage's. Sign-off's sink latency
of the same pin is 483.8 ps, midway between the two, as the sign-off SDC
library that the constraints source (``/opt/signoff/sdc.tcl``) defines it.

The mean that sign-off holds the port registers to is not theirs. The
mean of all 7,678 sink latencies of ``clk`` in sign-off's SS table is
541.725 ps, the value that it gives, and its reference register
(``u_stream_out/memory[11][106]``) is one of the output FIFO's storage
registers. The midway arrivals of the port registers in the same session
are given in the table below.

==========================  ========  ==========  ==========  ==========
Registers                   Count     Earliest    Mean        Latest
==========================  ========  ==========  ==========  ==========
``entry_data`` (input)      320       483.8 ps    494.4 ps    502.7 ps
``slot_data`` (output)      320       506.5 ps    507.9 ps    509.6 ps
All registers of ``clk``    7,678     \-          541.7 ps    \-
==========================  ========  ==========  ==========  ==========

The port registers spread over 26 ps, so the balance of run 021 had held
them together, but around their own mean late arrival, 32 to 58 ps before
the clock's mean. ``flow/pec_top/port_balance.tcl`` now takes the mean of
all registers of ``clk`` at the slow corner as the target and reads every
arrival midway between early and late, through the same library (commit
``e410b9d``). On run 021's repaired database, in a session with both
corners and the stage's parasitics, it read the target as 541.73 ps and
the port registers from 483.8 to 514.7 ps, with 21 units early by more
than the 20 ps tolerance.

In the rebuilt top the balance after global route set its target at
549.7 ps (the global-route estimate), hung four late units in two groups on an
earlier tap (``u_stream_out/port_slot`` with two more, 216 ps late on
the new tree, and ``u_stream_out/_15738_``, 66 ps late), padded 14 early units with delay stages, padded the rehung ones
again, and left the port registers between 536.6 and 566.5 ps. The first
round of the repair on sign-off's parasitics read them between 527.4 and
557.1 ps against its target of 542.8 ps and changed nothing. A first start
of the global-route stage stopped at the balance (``no arrival of clk at
clkbuf_port_delay_3_0/A``): the library's path iterator reads no arrival on
a pin that an edit made since the last timing update, so
``pin_arrival`` now updates timing first (commit ``1cd08b4``).

2. Static drop at the top: the voltage map
==========================================

Sign-off's ir check reads each partition's power from its own run and
draws it at the partition's instance terminal, which lies at the middle of
the partition (lane 1: (212.76, 76.23) um). ``scripts/ir_map.tcl`` loads
the same powers on the top's database, sets sign-off's resistances, keeps
the partitions as instances, and puts probe cells of negligible current on
every M6, M7, M8 and M9 supply shape over lane 1, one every 2.7 um. Its
drop at the lane's terminal, 20.00 mV on VDD, reproduces sign-off's
20.1 mV (21.91 mV on VSS against 22.5 mV).

===========================================  ========  ========  ========  ========
Grid (run 021's routed top)                   Node      M7        M8        M6
===========================================  ========  ========  ========  ========
Run 021's grid, VDD                           20.00     16.05     11.97     4.81
Run 021's grid, VSS                           21.91     17.27     10.76     4.27
M8 sheet resistance halved, VDD               15.83     11.66     7.01      2.80
M7 sheet resistance halved, VDD               18.79     14.48     11.72     5.37
V6 cut resistance halved, VDD                 19.48     16.03     12.09     4.97
V7 cut resistance halved, VDD                 19.73     15.77     11.98     4.65
V8 cut resistance halved, VDD                 19.85     15.89     11.80     4.72
M9 pairs every 10.8 um, VDD                   13.03     8.80      3.57      \-
M9 pairs every 10.8 um, VSS                   15.31     10.03     1.99      \-
and M8 2.0 um wide, VDD                       12.41     8.05      2.85      \-
and M8 2.0 um wide, VSS                       15.18     9.96      3.06      \-
M9 every 10.8 um, M8 every 5.4 um, VDD        12.14     4.58      1.83      0.51
M9 every 10.8 um, M8 every 5.4 um, VSS        8.67      2.02      1.20      0.12
===========================================  ========  ========  ========  ========

The figures are the worst drops in mV over lane 1: at the terminal
(node), and on the probes of each layer. The last six rows rebuilt the
grid in place with the variant of ``flow/pec_top/pdn.tcl``
(``IR_MAP_PDN``); signal wires were left as they were. The pictures
``pictures/ir_map_lane1_vdd_022.png`` and
``pictures/ir_map_lane1_vss_022.png`` show the probes on M6, M7 and M8
(columns) for run 021's grid and the chosen grid (rows), coloured from
0 to 16 mV. Run 021's grid shows the drop on the one M7 strap that runs
through the terminal and on the M8 straps beside it; the lane's own M6
pins inside it are not part of the top's database, and the top's M6
straps beside the lane stay under 5 mV.

So the drop builds in the top's mesh, M8 first, around the one node where
sign-off draws the lane's whole current. With the same currents spread
over the lane's own M5 to M6 vias (``IR_MAP_SPREAD=1``, with the
database's own resistances), the lane's pins read at most 9.04 mV
(1.29%). The grid of run 022 has M8 pairs every 5.4 um and M9 pairs every
10.8 um (commits ``e410b9d`` and ``8b2bd3f``); M8 and M9 carry no signal at the top.
The M9 pattern ends 6.7 um short of the core's east edge, and the extra
pair of run 021 would overlap its last strap, so ``pdn.tcl`` adds it only
where there is room. A first start of this run added it anyway (its
condition was half a pitch) and was stopped in placement; the floorplan
was built again.

On the rebuilt top, sign-off read 1.81% on VDD (12.7 mV at lane 3's node)
and 1.45% on VSS (10.2 mV at lane 2's) against 2% (section 3): 0.6 mV
above the map's estimate on VDD and 1.5 mV above it on VSS, which the map
made on run 021's routed top.

3. The top rebuilt
==================

The top was built again from its floorplan on run 021's synthesis and
views (floorplan, placement and tree from commit ``8b2bd3f``, global route
on from commit ``1cd08b4``). Global route had no overflow (M2 9.6%, M4
9.1%, M7 0.02%) and detailed route ended with 0 violations. The figures of
each stage, on the stage's own parasitics, are given in the table below.

======================================  ==========  ==========  ==============================
Stage                                   Setup, WC   Hold, BC    Note
======================================  ==========  ==========  ==============================
Global route, after balance and repair  +10.7 ps    -3.3 ps     run 021: +9.8 / -3.2 ps
Routed, flow's extraction               +20.1 ps    -10.4 ps
``top-fix``, round 3, own extraction    +22.7 ps    -3.6 ps     26 partition-pin buffers
``top-fix-final``, round 2              +22.7 ps    -16.1 ps    see below
``top-fix-final`` again, round 1        +22.7 ps    +6.1 ps     round 2 stopped (RSZ-0074)
======================================  ==========  ==========  ==============================

The first ``top-fix-final`` left hold at -15.4 ps on
``u_stream_in/lane_data[130]``, whose capture clock passed four buffers in
series at one point: each round had split that leaf's slow net, and a net
of fewer than four sinks gets its new buffer at the centre of all of them,
which was where the previous split's buffer stood. ``route_fix.tcl`` now
leaves such a net as it is (commit ``e09d806``), and ``make
parasitics-pec_top`` and ``make top-fix-final`` were run once more with it:
hold +6.1 ps. The stacked buffers stay in this database. The final top has
25,039 cells, 6,701 of them buffers and delay cells, and 170 SLVT cells
(0.7%). The layout picture is ``pictures/pec_top_022.png``.

``make signoff-top SIGNOFF_JOBS=8`` on the repaired top gave::

    SIGNOFF FAIL pec_top (not signed off): 27 passed; failed: ir; open: clocks, record; not applicable: frozen, antenna, rebuilt, faults

The lines of the checks that changed against run 021 are these::

    port_skew/func/SS/clk pass 0.015281 ns (at most 0.04705), u_stream_in/entry_data[50]$_DFFE_PP_/CLK at 0.5278, mean 0.5431; 0 of 656 port registers over
    port_skew/func/TT/clk pass 0.012641 ns (at most 0.04705), ...; 0 of 656 port registers over
    port_skew/func/FF/clk pass 0.011665 ns (at most 0.04705), ...; 0 of 656 port registers over
    slew/func/TT fail 67.374 ps (at most 60), u_stream_in/lane_data[130]$_DFFE_PP_/CLK; 1 of 8162 pins over
    drop/VDD pass 1.8134 % (at most 2), 12.7 mV at u_lane3 (501.336, 76.227)
    drop/VSS pass 1.454 % (at most 2), 10.2 mV at u_lane2 (357.048, 75.843)
    pending/* fail nothing fails under the pending row pec_top:ir: remove the row
    PASS  drc          3 of 3 items passed, 3261 s

The ir check fails only because the pending list still held the row of
run 021's drop when the run started; the row was removed during the run.
``signoff run signoff/pec_top.toml --only ir`` on the same database with
the corrected list then gave ``PASS  ir  2 of 2 items passed``.

===============================  ===================  ===================
Figure                           Run 021              Run 022
===============================  ===================  ===================
Setup, SS                        +11.4 ps             +16.1 ps
Hold, FF                         +6.3 ps              +6.1 ps
Port-register skew, SS           57.96 ps             15.28 ps
Clock-pin slew, TT               49.5 ps              67.4 ps (1 pin)
Static drop, VDD / VSS           2.87% / 3.22%        1.81% / 1.45%
Placed cells (sign-off)          \-                   25,117
Cell area                        4,816 um2            4,831 um2
drc                              pass                 pass
===============================  ===================  ===================

The one clock-pin slew miss is the leaf of section 3 with four buffers in
series at one point: its wire to three sinks gives 67.4 ps at TT. It stays
in ``signoff/pending`` with its cause; the flow's change that prevents it
came after the buffers had been stacked, and removes none.

``make -k checks REVISION=base TIMING_THREADS=2`` then passed every own
check on the base revision; ``make handoff REVISION=base`` wrote 33 files.

================================  ==============================================
Own check                         Run 022, base
================================  ==============================================
Flat timing, SS                   setup +10.0 ps, hold +14.4 ps (func);
                                  setup +658.5 ps (shift)
Flat timing, FF                   setup +215.4 ps, hold +5.1 ps (func and shift)
Drop at the partitions' pins      6.03 mV (0.86%), VSS at lane 3 (run 021: 1.39%)
Drop at the top's own cells       3.62 mV (0.52%), VDD
Drop summed with a partition's    12.19 mV (1.74%) at lane 3, VSS, against 21 mV
Port skew (own), scan shift,      pass
four-state, heating loop (13),
throughput (34.006), layout
================================  ==============================================

4. ECO revision
===============

``make -o eco-sources eco-history-views eco-top TOP_CORES=4`` made ECO 2
again on the rebuilt base (commit ``e410b9d`` for its stage). In run 021
the stage hung five new loads on the net of ``u_ahb/_4309_/Y``, 50 um from
the driver, which sign-off then read at 25.34 fF against 23.04 fF at FF.
The stage now estimates every base net that gained a load from placement
and, where its load passes 80% of the driver's Liberty limit
(``ECO_TOP_LOAD_SHARE``), feeds the new loads through a ``BUFx2`` at their
centre. In this run it found the same net at 22.13 fF against 23.04 fF and
buffered it::

    ECO 2: buffer for 5 new loads of u_ahb/_1849_, 22.13 fF against 23.04 fF (AOI21x1_ASAP7_75t_L/Y)
    ECO 2: 195 cells added, 61 removed, 0 moved

Detailed route took 21 minutes and ended with 0 violations. On the
stage's own extraction the ECO top read setup +23.5 ps and hold +5.7 ps.

``make signoff-top-eco SIGNOFF_JOBS=6``, every check, drc included,
gave::

    SIGNOFF FAIL pec_top_eco (not signed off): 28 passed; failed: record; open: mutants, clocks; not applicable: antenna, rebuilt, faults
    slew/func/TT fail 66.1 ps (at most 60), u_stream_in/lane_data[130]$_DFFE_PP_/CLK; 1 of 8176 pins over
    capacitance/func/FF pass 0 pins over; worst u_ahb/_4311_/Y 18.3 fF (at most 23.04)
    cells_added pass 195 (at most 300)
    cells_moved pass 0 (at most 253)
    PASS  drc          3 of 3 items passed, 4445 s

Setup is +16.9 ps at SS, hold +5.7 ps at FF, port-register skew 15.51 ps
at SS, the drop 1.82%; frozen, equiv, rtl, lvs and drc pass. The
electrical miss of run 021 is gone. The clock-pin slew is the base's
(section 3), and the record check fails because the ECO top has no
reference row while it misses; both stand in ``signoff/pending``, with
the mutants' ``tool:`` row.

``make -k checks REVISION=eco TIMING_THREADS=2`` passed every own check on
the ECO revision: flat timing setup +9.0 ps and hold +13.5 ps at SS, setup
+215.0 ps and hold +4.7 ps at FF (both modes), the drop at the partitions'
pins 0.86%, at the top's own cells 0.52% and summed 1.74%, scan shift
through 10 chains of 8,176 flops, four-state outputs, port skew, heating
loop (13 cycles), throughput (34.006 Gpixel/s) and the layout figures.
The check was started once the ECO sign-off's parasitics were written,
before its drc had ended; a second start by the chain script ran beside it
for five minutes and was stopped. ``make handoff REVISION=eco`` followed.

5. Not done
===========

- The top of neither revision is signed off: one clock pin
  (``u_stream_in/lane_data[130]``) has 67.4 ps of slew at TT in the base
  and 66.1 ps in the ECO revision, against 60 ps. The flow's change that
  prevents the stacked buffers behind it (commit ``e09d806``) has not run
  through a rebuild; no repair of that leaf on the routed databases was
  made, because the ECO top and its ``[frozen]`` comparison rest on the
  base database as it stands.
- The top has no reference row in ``runs/signoff.csv`` while it misses.
- The partitions were not rebuilt in this run; their sign-off is run 021's.
- The voltage map's probes cover the top's shapes over one lane (lane 1);
  the other partitions were judged by sign-off and the project's checks
  only.
- ``make signoff`` from an empty build folder was not run in this session;
  each stage was run by its own target in that order, from the
  partitions' and the top's synthesis of run 021.
