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

3. Rebuild
==========

The script was edited after the second round had written its database, so
the stage was run again from the committed script (``make eco-lane
FLOW_CORES=3``). It took 74 minutes, 71 of them in the stage's own session
beside the top's runs, and reported the same change:

.. code-block:: text

   ECO 1: 224 cells added, 16 removed, 0 moved
   ECO 1: 379 nets routed again
   worst slack max 66.0
   worst slack min 5.4

The rebuilt ``6_final.odb`` has the same size to the byte as the second
round's. The stage counts the 379 nets whose wires it removed. Sign-off's
frozen check counts 556 nets whose wiring differs from the base's, which
also takes in the neighbours that the detailed router moved.

4. Sign-off
===========

``signoff run signoff/pec_lane_eco.toml -j 3 --out
build/signoff/pec_lane_eco`` ran every check on the rebuilt database in 33
minutes. Every check passed but one:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pec_lane_eco: run once with --record, and commit it
   SIGNOFF FAIL pec_lane_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The configuration is new, so ``runs/signoff.csv`` held no reference
figures for it. The same run with ``--record``, into the same folder, wrote
the revision's 18 rows and ended in a pass:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pec_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst slack of each corner in that run is given in the table below,
against the base lane's sign-off run of run 016 (``build/signoff/pec_lane``).
Both modes share every hold figure. The worst setup path at SS is the
base's own ``halo_e_in_data[1]`` input, and the worst hold path at FF is the
base's ``u_config/write_data[2]`` to ``edge_threshold[2]``.

==================  ==========  ==========
Slack               Base (016)  ECO 1
==================  ==========  ==========
Setup, func, SS     +64.5 ps    +63.8 ps
Setup, func, TT     +142.3 ps   +141.7 ps
Setup, func, FF     +183.6 ps   +182.6 ps
Setup, shift, SS    +6,728 ps   +6,730 ps
Hold, SS            +19.6 ps    +20.4 ps
Hold, TT            +11.8 ps    +12.3 ps
Hold, FF            +6.0 ps     +5.4 ps
==================  ==========  ==========

The change is held to the specification's ECO limits and the base's frozen
items as listed in the table below.

======================  ==========  ================================
Figure                  ECO 1       Limit
======================  ==========  ================================
Cells added             224         300
Cells moved             0           246 (1% of 24,647 placed cells)
Cells removed, resized  16, 0       named under ``[frozen]``
Ports, pins, outline    0 changes   0
Clock tree              0 changes   8 new sinks named under
                                    ``[frozen]``
======================  ==========  ================================

The mutants check caught 28 of 30 mutants and 19 of 20 in control logic,
as on the base lane, with the same three survivors. The drc check drew 36
of the die's 126 windows, where 16,397 markers lie in the 12 rules that
stock blocks break too (16,327 on the base). The rtl proof leaves 5 of
8,810 compare points (``u_apply.hist_dose``) to 20,000 random cycles,
where the base left 4 of 8,786. Power on the workload is 54.53 mW against
54.46 mW, and the static drop stays at 0.88%.

5. Own checks
=============

The project's own checks (scan shift, four-state outputs, utilization,
SLVT share and M6 share) were not run on the ECO lane. ``checks/revision.mk``
lets them read the ECO revision through a tree of links (``make checks
REVISION=eco``), and that path has not been run yet.

6. Not done
===========

- The own checks of the ECO revision (section 5).
- The stage was started again on the base lane that was rebuilt from a
  clean checkout in run 020. That run's figures are not in this record.
- ``make signoff`` builds the ECO revision after the base, and that
  sequence has not been run from a clean checkout.
