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
the 13 flops of the record), by the stage's log and the base's chains. The twelve pins take the
reserved slots of the south edge between ``cfg_data[15]`` and ``rst_n``, on M5, 24 nm wide and 240 nm long, at the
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

The stage was run again from the committed script on a base history that
had been rebuilt from scratch (``make history-fix``), with ``make -o
eco-sources eco-history FLOW_CORES=3 ROUTE_CORES=3``. It wrote
``6_final.odb`` and ``6_final.gds`` of the ``eco`` variant after 41
minutes, 34 of them in detailed route. Its edits and legalization gave the
lines below. Every added cell found a free site within 5.1 um, and no base
cell moved.

::

    ECO 2: 47 free clock leaves, 792 flops in chains 3 and 4
    ECO 2: delay cell before carry\[11\]$_SDFF_PP0_/SI, hold -1.0 ps
    ECO 2: 167 cells added, 0 moved
    ECO 2: 250 nets routed again
    worst slack max 71.7
    worst slack min 5.3

The detailed router converged this time, and no pin went without an
access point, so the retry on DRT-1231 was not used. Its passes ended
with 1,314, 313, 312, 31 and 0 faults. The base had been rebuilt, and the
earlier stop may depend on its exact placement or on the router's thread
count, so this run does not show that the fault cannot come back. The
retry stays in the script for that case.

::

    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:38:40, elapsed time = 00:33:53, memory = 9403.55 (MB)

The figures of the change, from sign-off's frozen and goals checks, are
given in the table below against the specification's limits. Sign-off
counts 476 nets whose wiring differs from the base's, where the stage
removed the wires of 250, because the router also moved neighbours.

==========================  ============  ===============
Figure                      ECO 2         Limit
==========================  ============  ===============
Cells added                 167           300
Cells removed, resized      0, 0          \-
Cells moved                 0             367 (1%)
Nets rerouted               476           \-
Placed cells, base          36,777        \-
Placed cells, ECO 2         36,944        \-
==========================  ============  ===============

4. Sign-off
===========

``signoff run signoff/pec_history_eco.toml -j 3 --out
build/signoff/pec_history_eco`` ran every check on this database. Every
check passed but ``record``, since ``runs/signoff.csv`` had no row for the
configuration yet:

::

    PASS  frozen       7 of 7 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 328 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pec_history_eco: run once with --record, and commit it
    SIGNOFF FAIL pec_history_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The same command with ``--record``, into the same folder, wrote the
revision's 18 rows and ended in a pass:

::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pec_history_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst slack of each corner in the first of those runs is given in the
table below, against the sign-off run of the rebuilt base history
(``signoff run signoff/pec_history.toml``, report in
``build/signoff/pec_history``, SIGNOFF PASS). Both are in mode ``func``,
with sign-off's own extraction.

===================  ============  ============
Figure               Base          ECO 2
===================  ============  ============
Setup, SS            +71.7 ps      +70.8 ps
Setup, TT            +149.7 ps     +149.5 ps
Setup, FF            +190.3 ps     +189.8 ps
Hold, SS             +27.1 ps      +28.3 ps
Hold, TT             +16.1 ps      +14.8 ps
Hold, FF             +5.2 ps       +5.3 ps
Router markers       0             0
Static drop, VDD     0.69%         0.70%
Cell area            4,459.9 um2   4,484.6 um2
Wire                 130,810 um    135,184 um
Power                48.58 mW      48.64 mW
===================  ============  ============

The worst setup path at SS is the base's own ``hist_dose[31]`` to
``channel[3].u_channel/u_accumulate/entry_dose[7]``, and the worst hold at
FF is the base's ``u_clear/word[0]`` to the address of a macro. No path of
the record is the worst in any corner. In the stage's own timing the new
carry flops had +244.8 ps or more of setup at D, and the record's flops
+28.1 ps or more of hold.

The scan shift simulation was run on the ECO database from a scratch tree
of links (``checks/scan_shift.sh pec_history`` with the ``eco``
``6_final.odb``, in ``build/signoff/eco_history_scan``) and passed:

::

    SCAN SHIFT PASS pec_history 6_final: 8 chains of 395 396 395 404 417 395 396 396 stages, 3194 in all = 3194 flops

5. Not done
===========

- The utilization, SLVT and M6 checks of the ECO revision were not run.
- The stage ran once in this version. Its DRT-1231 retry was not
  exercised, and whether the fault of the earlier attempt recurs on
  another base was not tried.
- The mutant run left six survivors in the patched RTL
  (``mutants_percent`` 86.7), which the check passed. They were not
  looked at here.
