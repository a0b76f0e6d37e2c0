===============================================
Run 017: ECO 1 on the routed lane, first rounds
===============================================

ECO 1 rounds an edge pixel's shift half up (*Cloquet-PEC dose compensator:
specification*, section 10). It needs bit 2 of each slot's selected table
entry, which the floorplan stage of the base lane removed as dead logic, so
the macro's ``rd_out[8e+2]`` nets exist in the routed lane and drive
nothing. ``make eco-lane`` (``eco/scripts/eco1_lane.tcl``) reads run 015's
final lane, adds the change by query, places the new cells with every other
cell locked, routes the changed nets, fills and writes the flow variant
``eco``. The patched RTL is synthesized as the base was, for the
equivalence proof.

1. Change
=========

Each of the eight slots gets the cells in the table below, 28 a slot, and
loses its bit-0 AND2 and NOR2, which the full adder replaces.

===================  =====  ==================================================
Part                 Cells  Made of
===================  =====  ==================================================
Bit-2 select         21     a 32:1 selection of the 32 entry bits from 4:1
                            stages of AO33x2 and AO331x1, ending in an AO22x1,
                            driven by the slot's own ``kernel_direction`` and
                            ``kernel_bin`` nets and their copies
Select drivers       4      a BUFx2 and an INVx2 for each direction bit, which
                            carry 16 loads a polarity
Register             1      SDFHx1 ``u_select/shift[8i+2]``, on the nearest
                            free-running clock leaf, in the scan chain ahead
                            of the nearest flop on that leaf
Carry                2      an FAx1 and an INVx1, the carry into bit 0 of the
                            slot's existing sum
===================  =====  ==================================================

A Yosys mapping of the select and apply stages had counted 476 added cells;
the change by hand takes 224.

2. Rounds
=========

The first round placed each slot's new cells in the reserved stripe nearest
its apply cells. Sign-off's electrical check then failed at SS with 45 pins
over 320 ps, worst 364.4 ps at ``eco1_slot7_round_half1_low_gate/B1``: the
weak inverted copies of bin bit 1 of slots 4, 6 and 7 (INVx1) drove about
40 um of new wire. The second round places each slot's cells in the stripe
below its select trees, so that only the new flop's output crosses to the
apply stage, with no cell added. Slots 4 to 7 then sit about 30 um west of
their apply cells.

The second round's result, from sign-off checks run on the ECO variant
(``signoff run signoff/pec_lane_eco.toml`` with ``--only`` equiv, frozen,
goals, slack, electrical and placement, and in two more runs structure,
rtl, crossings, routing, grid, lvs, drc, macros, clocks, corners,
parasitics, sdc, constrained, exceptions, size, bench, gatesim, power and
ir), is given in the table below. Each of those checks passed.

=========================  ============  ============
Figure                     Base (015)    ECO 1
=========================  ============  ============
Placed cells               24,647        24,855
Cells added, removed                     224, 16
Cells moved, resized                     0, 0
Nets routed again                        556
Setup, SS                  +64.5 ps      +63.8 ps
Hold, FF                   +6.0 ps       +5.4 ps
Router markers             0             0
Static drop                0.88%         0.88%
Wire                       115,912 um    119,721 um
=========================  ============  ============

The worst hold path is the base's own ``u_config/write_data[2]`` to
``edge_threshold[2]`` (+6.3 ps in the base run), shifted by the rerouted
neighbours. The new flops have +238 to +385 ps of setup and +55 to +75 ps
of hold at D. ``check-scan`` on the ECO netlist passes with 8 chains of
2,674 flops (2,666 + 8). The stage took 63 minutes on 3 threads beside the
top's runs, most of it in detailed route.

3. Not done
===========

- No whole sign-off run of ``pec_lane_eco``: lock, design, coverage,
  mutants, rebuilt, levels, faults and record were not run, so the level is
  not signed off. The drc check drew 36 of the die's 126 windows.
- The rtl proof leaves 5 of 8,810 compare points (``u_apply.hist_dose``)
  to random cycles, where the base left 4.
- ``make signoff`` does not build the ECO revision yet, and no views of the
  ECO lane exist for the top.
