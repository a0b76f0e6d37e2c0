======================================================
Run 023: the top's last clock-pin slew, top signed off
======================================================

Run 023 removed the one miss that run 022 left at the top of both
revisions, the slew at one clock pin, at its cause in the repair on the
routed top (commit ``d1a5cf7``), with one more pass of that repair on run
022's repaired top: ``make top-fix-final TOP_CORES=8 TOP_ROUTE_CORES=12``
on sign-off's parasitics of run 022's final database. The ECO top was then
made again on the changed base, and both tops were signed off with
``--record``. The partitions of both revisions are run 021's and were not
run again.

1. The miss and its cause
=========================

Run 022's sign-off of both tops read::

    slew/func/TT fail 67.374 ps (at most 60), u_stream_in/lane_data[130]$_DFFE_PP_/CLK; 1 of 8162 pins over

The leaf net ``clock_split_net_2_09665`` of that register, read from run
022's final database, is driven by ``clock_split_2_09666`` (BUFx12f) at
(257.0, 31.6) um and has three sinks: the register at x = 177.2 um, and
``u_stream_in/lane_data[142]`` and the buffer ``clock_split_1b_09612`` at
x = 296.1 and 298.8 um. The sinks spread 122 um along the row, and the
driver stands at their centre, 80 um from the failing register. Three
further BUFx12f stand in series in front of it within 1.1 um of each other
(``clock_split_2_09651``, ``clock_split_3_09659``,
``clock_split_1_09664``), fed by the long-wire buffer ``wire7096`` at
x = 135.0 um.

The repair on the routed top (``route_fix.tcl``) splits a clock net whose
register pins exceed 60 ps at SS. A net of fewer than four sinks moved
whole to a new buffer at its sinks' centre, which helps where the wire
runs from a far driver to a tight group, but not here: the new buffer
stood where the last one stood and drove the same 122 um of wire. Each
round of run 022 split the net again in this way, which stacked the four
buffers; commit ``e09d806`` stopped the stacking, and left the net as it
was.

2. Fix
======

A net of fewer than four sinks now moves whole only when its sinks lie
closer to their centre than the driver does; otherwise its farthest sink
moves alone to a new buffer beside it (commit ``d1a5cf7``). A single sink
that is a buffer is not split off, since a new buffer would stand beside
it and add a stage in series with the same wire. The change touches only
nets that miss the bound; on run 022's top that is this one net. The
stacked buffers were left in place: removing them would bring the clock
about 35 ps (run 022's figure for the stack) earlier at this leaf's
registers and at the four ``u_stream_in/lane_data`` registers behind
``clock_split_1b_09612``, whose setup and hold the repairs of run 022
settled with the stack in place.

``make top-fix-final`` on run 022's top, with sign-off's parasitics of it,
gave (``route_fix_final.log``)::

    clock_split_net_2_09665: 1 of 3 sinks to clock_split_1_0 (BUFx12f_ASAP7_75t_L)
    Clock nets split: 1
    Route fix round 1: 1 new or resized cells
    Route fix round 1: 21 nets routed again
    Route fix round 1, own extraction: 0 slew misses
    worst slack max 22.8
    worst slack min 0.9
    Clock nets split: 0
    [INFO RSZ-0032] Inserted 2 hold buffers.
    Route fix round 2: 2 new or resized cells
    Route fix round 2, own extraction: 0 slew misses
    worst slack max 22.8
    worst slack min 6.1

The new buffer (named ``clock_split_1_09672`` in the database) stands at
x = 177.2 um beside the register. Its later clock left hold at the
register's data input at +0.9 ps on the round's own extraction, which the
second round repaired with two hold buffers; the second round found no clock pin over 60 ps at SS.
Three cells were added in all. The layout picture is
``pictures/pec_top_023.png``.

``make signoff`` now runs the top's final repair three times, each after
``make parasitics-pec_top``, which is the sequence that made this top in
runs 022 and 023.

3. Base top sign-off
====================

``signoff run signoff/pec_top.toml -j 8 --out build/signoff/pec_top
--record`` on the repaired top gave::

    SIGNOFF PASS pec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slew/func/TT pass 46.952 ps (at most 60), u_stream_out/memory[10][27]$_DFFE_PP_/CLK; 0 of 8162 pins over
    port_skew/func/SS/clk pass 0.015268 ns (at most 0.04705), u_stream_in/entry_data[50]$_DFFE_PP_/CLK at 0.5278, mean 0.5431; 0 of 656 port registers over
    setup/func/SS pass 0.016035 ns (at least 0), pix_out_ready to u_stream_out/slot_valid[0]$_SDFF_PP0_/D
    hold/func/FF pass 0.006056 ns (at least 0), u_stream_out/stage3_data[144]$_DFFE_PP_/QN to u_stream_out/memory[11][144]$_DFFE_PP_/D
    drop/VDD pass 1.8134 % (at most 2), 12.7 mV at u_lane3 (501.336, 76.227)
    drop/VSS pass 1.454 % (at most 2), 10.2 mV at u_lane2 (357.048, 75.843)
    PASS  lvs          7 of 7 items passed, 1235 s
    PASS  drc          3 of 3 items passed, 3750 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared

The record check writes the figures with ``--record`` and does not
compare them in that run; ``runs/signoff.csv`` now holds the top's row.
A second whole run on the same database with the release bars,
``signoff run signoff/pec_top.toml -j 8 --release --out
build/signoff/pec_top_release``, compared them::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The drc deck ran on 274 of the die's 1,368 windows, as the command draws
them.

===============================  ===================  ===================
Figure                           Run 022              Run 023
===============================  ===================  ===================
Verdict                          SIGNOFF FAIL         SIGNOFF PASS
Clock-pin slew, TT               67.4 ps (1 pin)      46.95 ps (0 pins)
Setup, SS                        +16.1 ps             +16.0 ps
Hold, FF                         +6.1 ps              +6.1 ps
Port-register skew, SS           15.28 ps             15.27 ps
Static drop, VDD / VSS           1.81% / 1.45%        1.81% / 1.45%
Placed cells (sign-off)          25,117               25,120
Cell area                        4,831 um2            4,831 um2
Mutants (top)                    27 of 30             27 of 30
drc, lvs                         pass                 pass
===============================  ===================  ===================

``make -k checks REVISION=base TIMING_THREADS=2`` then passed every own
check on the base revision, and ``make handoff REVISION=base`` wrote 33
files.

================================  ==============================================
Own check                         Run 023, base
================================  ==============================================
Flat timing, SS                   setup +9.3 ps, hold +14.4 ps (func);
                                  setup +658.5 ps (shift)
Flat timing, FF                   setup +215.8 ps, hold +5.1 ps (func and shift)
Drop at the partitions' pins      6.03 mV (0.86%), VSS at lane 3
Drop at the top's own cells       3.62 mV (0.52%), VDD
Drop summed with a partition's    12.19 mV (1.74%) at lane 3, VSS, against 21 mV
Scan shift                        10 chains of the top, 8,162 flops and the
                                  partitions' chains
Four-state outputs, heating loop  pass; 13 cycles (at most 16);
(13), throughput, port skew,      34.006 Gpixel/s; port skew, SLVT, M6,
layout figures                    channels and outlines pass
================================  ==============================================

4. ECO revision
===============

``make -o eco-sources eco-history-views eco-top TOP_CORES=4`` made ECO 2
again on the repaired base (stage of commit ``e410b9d``)::

    ECO 2: buffer for 5 new loads of u_ahb/_1849_, 22.13 fF against 23.04 fF (AOI21x1_ASAP7_75t_L/Y)
    ECO 2: 195 cells added, 61 removed, 0 moved
    ECO 2: detailed route took 23 minutes

Detailed route ended with 0 violations, and on the stage's own extraction
the ECO top read setup +19.9 ps and hold +5.9 ps.

``signoff run signoff/pec_top_eco.toml -j 6 --out build/signoff/pec_top_eco
--record``, every check, gave::

    SIGNOFF OPEN pec_top_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
    slew/func/TT pass 46.502 ps (at most 60), u_stream_out/memory[10][27]$_DFFE_PP_/CLK; 0 of 8176 pins over
    setup/func/SS pass 0.016749 ns (at least 0), pix_out_ready to u_stream_out/slot_valid[0]$_SDFF_PP0_/D
    hold/func/FF pass 0.005927 ns (at least 0), u_stream_out/stage3_data[137]$_DFFE_PP_/QN to u_stream_out/memory[4][137]$_DFFE_PP_/D
    capacitance/func/FF pass 0 pins over; worst u_ahb/_4311_/Y 18.01 fF (at most 23.04)
    cells_added pass 195 (at most 300)
    cells_moved pass 0 (at most 253)
    all fail 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    note: survivors were not tried for differences that no output uses: the design is too large
    PASS  drc          3 of 3 items passed, 4976 s

The mutants item stands on its ``tool:`` row in ``signoff/pending``: the
same draw, 23 of 30 and the same seven survivors as in run 022 (the
files ``mutants.csv`` of both runs compared; two mutants that run 022
caught are counted caught here on a hang), and the third run of the item
after runs 021 and 022, the last two with signoff 1.6d; the survivors and their probes are in
the verification notes, section 10.6. Every other check passes, frozen,
equiv, rtl, lvs and drc among them. The ECO top's figures are recorded in
``runs/signoff.csv``.

===============================  ===================  ===================
Figure, ECO top                  Run 022              Run 023
===============================  ===================  ===================
Verdict                          SIGNOFF FAIL         SIGNOFF OPEN
                                                      (mutants, ``tool:``)
Clock-pin slew, TT               66.1 ps (1 pin)      46.50 ps (0 pins)
Setup, SS                        +16.9 ps             +16.7 ps
Hold, FF                         +5.7 ps              +5.9 ps
Port-register skew, SS           15.51 ps             14.98 ps
Static drop, VDD / VSS           1.82% / 1.45%        1.82% / 1.46%
Placed cells (sign-off)          \-                   25,254
Cells added / moved              195 / 0              195 / 0
===============================  ===================  ===================

``make -k checks REVISION=eco TIMING_THREADS=2`` then passed every own
check on the ECO revision: flat timing setup +11.2 ps and hold +15.0 ps
at SS (func), setup +215.0 ps and hold +5.0 ps at FF (both modes), the
drop at the partitions' pins 0.86%, at the top's own cells 0.52% and
summed 1.74%, scan shift through the top's 10 chains of 8,176 flops and
the partitions' chains, four-state outputs, port skew, heating loop (13
cycles), throughput (34.006 Gpixel/s) and the layout figures. ``make
handoff REVISION=eco`` wrote 33 files.

5. Partitions from an empty build folder
========================================

To test how far the committed flow repeats, a clean clone of commit
``0c22ddb`` with an empty build folder of its own ran the first stages of
``make signoff``: ``make lane-gds`` and ``make history-gds`` side by side
(36 minutes), the partitions' parasitics, and ``make lane-fix`` and ``make
history-fix`` side by side. Its databases were compared with those of run
021 in this build folder, made at the same thread counts, by listing every
instance with its master, location and orientation, and by the global
router's guide files:

===========================  ==================  ==================
Stage                        ``pec_lane``        ``pec_history``
===========================  ==================  ==================
Synthesis (database)         same bytes          same bytes
Placement                    same instances      same instances
Clock tree and global route  same instances,     same instances,
                             same guides         same guides
Detailed route               differs             differs
===========================  ==================  ==================

The detailed router's first iteration ended with 4,032 violations on the
lane against 4,068 in run 021, on the same guides and at 8 threads both
times (history: 5,877 against 5,891); both routes end with 0 violations.
So a rebuild repeats the flow up to detailed routing, and then gives
databases of its own. On sign-off's parasitics of each, the repair then
read:

====================  ======================  ======================
Repair on the routed  Run 021 (delivered)     Clean rebuild, run 023
====================  ======================  ======================
Lane, before          +66.1 / +6.2 ps         +65.6 / +5.8 ps
Lane, after           +66.0 / +6.0 ps,        +65.6 / +6.9 ps,
                      2 cells                 4 cells
History, before       +69.5 / +6.4 ps         +68.8 / +5.0 ps
History, after        nothing to change       +68.8 / +6.6 ps, 2 cells
====================  ======================  ======================

(setup at SS / hold at FF, on the stage's own extraction after the
repair).

``make signoff-lane`` and ``make signoff-history`` (``SIGNOFF_JOBS=3``) in
the clean clone then gave ``SIGNOFF PASS pec_lane: 29 passed`` (setup
+64.5 ps, hold +6.9 ps, drop 0.88%) and ``SIGNOFF PASS pec_history: 29
passed`` (setup +71.7 ps, hold +6.6 ps, drop 0.69%), their record checks
passing against run 021's rows. The clone's chain went on with ``make
top-gds``, ``make parasitics-pec_top`` and ``make top-fix`` at 8 and 12
threads: detailed route ended with 0 violations, and the repair's three
rounds ended at setup +13.5 ps and hold +6.5 ps on its own extraction
(run 022's top at the same stage: +22.7 / -3.6 ps), having split 14 clock
nets. The clone's top was not taken further and not signed off; these
figures are the clone's, not the delivered databases'.

6. Not done
===========

- ``make signoff`` from an empty build folder was not run whole: the clean
  clone of section 5 ran it through the top's first repair only. The
  delivered top was repaired once more by its own target on run 022's
  database, and the partitions of both revisions are run 021's. The split rule of
  commit ``d1a5cf7`` has run on this top only, not through a rebuild of
  the top from its floorplan.
- The four clock buffers that run 022 stacked on one leaf stay in the
  signed databases of both revisions (section 2).
- The ECO top's mutants item stays open on its ``tool:`` row.
