=======================================================
Run 019: ECO 2 on the routed history, saturation record
=======================================================

ECO 2 adds the saturation record to the history (*Cloquet-PEC dose
compensator: specification*, section 10.4 to 10.6). The record is set from
the carry out of each slice's 17-bit sum in the accumulate's add stage,
through one register stage, and is shown on the new ports
``status_saturated`` and ``status_tile``. ``make eco-history``
(``eco/history.mk``, ``eco/scripts/eco2_history.tcl``) synthesizes the
patched RTL for the equivalence proof, reads run 015's final history, adds
the change by query, places the new cells with every other cell locked,
routes the changed nets, fills and writes the flow variant ``eco``. Its
logs and reports are kept in ``build/eco/pec_history``.

1. Change
=========

The stage adds the cells in the table below and removes none.

==================  =====  ===================================================
Part                Cells  Made of
==================  =====  ===================================================
Carry stage         76     per channel, four SDFHx1 ``carry[4k+s]`` behind a
                           NOR3x1 of the slice's inverted carry, the inverted
                           ``add_valid`` and the clear, an AND4x2 and two
                           NAND2x2 that give whether and where the channel
                           carried, a BUFx2 of the clear and seven BUFx2 that
                           keep the long wires off ``last_word``
Lane priority       25     the lowest carrying lane's slice and word from
                           AO222x2 and AO21x1 per bit, with its selects
Record              44     SDFHx1 ``armed``, ``status_saturated`` and
                           ``status_tile[0]`` to ``[10]``, each with its next
                           state gate and an inverter of its QN, the load,
                           keep and open terms, and the NAND2x2 that joins
                           the registered clear and reset
Port buffers        12     BUFx2 at each new pin, in the bottom row
Shift delay cells   10     HB1xp67 before the SI pins of new or neighbouring
                           chain flops that read under 10 ps of hold
Total               167
==================  =====  ===================================================

The 29 new flops hang on the nearest of the 47 leaves that reach the clock
port through buffers alone, and none of those leaves then drives more sinks
than the fullest leaf of the base tree. Each is stitched into chain 3 or 4
in front of its nearest flop on those chains, which grow from 396 flops
each to 404 (chain 3, eight carries) and 417 (chain 4, eight carries and
the 13 flops of the record), by the stage's log and the base's chains. The twelve pins take the reserved slots of the south edge between
``cfg_data[15]`` and ``rst_n``, on M5, 24 nm wide and 240 nm long, at the
spacing of their neighbours.

2. Rounds
=========

The stage was first run with an extraction in its own session before the
routing, to time the hold of the new shift paths on the base's wires. A
database of that version was judged by sign-off's equiv, frozen, slack,
electrical and goals checks (``build/signoff/eco_history_check``). Equiv
passed, and two checks failed, as the lines below show.

::

    FAIL frozen  pin_order: 1 changes: rst_n (was bottom edge after
                 cfg_data[15], is bottom edge after status_tile[10])
    FAIL slack   hold/func/FF: -0.001884 ns (at least 0),
                 channel[2].u_channel/u_level/sum_carry[9]$_DFFE_PP_/QN to
                 carry[10]$_SDFF_PP0_/SI

``rst_n`` keeps its pin, and only its neighbour on the edge changed, so it
is listed under ``except`` of the ``[frozen]`` table with that reason. The
hold miss is a shift path from a flop on a gated leaf into a new flop on a
free leaf, which the stage had read at +1.7 ps. The stage now puts an
HB1xp67 before every SI pin that a new flop has or drives and that reads
under 10 ps of hold, which took 10 delay cells. That database had also
14,290 nets routed again, where the change touches 250.

The cause of the rerouting showed in the next trials. ``extract_parasitics``
drops the router's patch shapes from the database in the session, as the
top's repair stage had found (run 016), so the router then repairs the
minimum-area faults of every net. A trial that also recomputed the access
points ended its first pass with 6,130 faults after 33 minutes, and one
without that step counted 469,772 faults at 60% of its first pass. Both
were stopped. The stage now reads the base flow's own extraction
(``6_final.spef`` of the base variant) for the hold decision, and extracts
only after the filled database has been written. It also keeps one free
site on each side of every new cell during the legalization, so that no
new cell abuts an existing cell whose pins the router has to reach again.

3. Result
=========

The stage's netlist edits and legalization ran as the log lines below
show. Every added cell found a free site within 5.1 um, and no base cell
moved.

::

    ECO 2: 47 free clock leaves, 792 flops in chains 3 and 4
    ECO 2: delay cell before carry\[11\]$_SDFF_PP0_/SI, hold -1.0 ps
    ECO 2: 167 cells added, 0 moved
    ECO 2: 250 nets routed again

The figures of the change against the specification's limits are given in
the table below.

==========================  ============  ===========
Figure                      ECO 2         Limit
==========================  ============  ===========
Cells added                 167           300
Cells removed               0             \-
Cells moved                 0             367 (1%)
Placed cells, base (015)    36,776        \-
==========================  ============  ===========

The router's first pass ended with 1,490 faults, mostly shorts and spacing
on M2 and M3 around the changed nets, and the second with 482. In its third
pass it stopped with the line below, on a flop that the change does not
touch and that has no new cell within 2 um.

::

    [ERROR DRT-1231] Pin channel\[0\].u_channel/u_level/sum_carry\[17\]$_DFFE_PP_/SI
    does not have access point

The stage then removed the wires of the 66 nets on that flop and the cells
beside it and started the router again, which repeats its pin access and
every pass. Each pass over the die took about 27 minutes on 3 threads
beside the top's runs.

4. Not done
===========

- The stage had not finished when this record was written: the router's
  second attempt was running, so no final database, GDS or timing of the
  ECO history exists from this version of the stage.
- No sign-off run of ``pec_history_eco`` on the final database:
  equivalence with the patched RTL, frozen, slack and every layout check
  are open, so the level is not signed off. Of the sign-off checks that
  need only the sources, lock, design, bench, coverage and mutants passed
  (``build/signoff/eco_history_function``, 5 of 5).
- The scan shift simulation of the ECO netlist was not run, and neither
  were the utilization, SLVT and M6 checks of the ECO history.
- The incremental global route prints no overflow, and the worst setup
  paths into the accumulate's registers were not compared. In the base
  sign-off run (016) the worst such path from a register had +218.3 ps
  (``channel[2].u_channel/u_accumulate/last_result[55]``).
