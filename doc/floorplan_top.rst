===========================================
Cloquet-PEC dose compensator: top floorplan
===========================================

1. Top level
============

The top level ``pec_top`` places the four lanes and the history as hardened
blocks and holds its own logic in the space around them. The lanes form a row
along the south edge, ``u_lane0`` to ``u_lane3`` from west to east. The
history sits one channel above the row, centred over the channel between
lanes 1 and 2. The top's own logic fills a strip along the south edge and a
band along the lanes' north edges, beside the history. The top knows the partitions only by the
abstracts of their placed databases (section 6), and every position below is
computed from the sizes in those abstracts, so the floorplan follows a change
of either partition's outline without editing.

1.1 Outline
-----------

The outline follows from the partitions' outlines and the values in the
table below.

=======================  ==========  ===================================================
Value                    Setting     Reason
=======================  ==========  ===================================================
Channel                  12 um       the specification's limit for channels between
                                     partitions
South strip height       32.4 um     room for 162 stream pins on each side edge
                                     (section 1.4) and for the output FIFO's
                                     wiring (runs/013)
Core margin              2.16 um     eight rows of space between the die edge and the
                                     core, for the pins and the outer rails
Block grid in x          0.432 um    common to the sites (0.054 um) and the M5 tracks
                                     (0.048 um), so that every pin of a block lies on
                                     a track of the top
Block grid in y          0.192 um    common to the M4 (0.048 um) and M6 (0.064 um)
                                     tracks
=======================  ==========  ===================================================

The lane pitch is the lane width plus the channel, rounded down to the block
grid, so that a channel never exceeds 12 um. The lanes stand on the south
strip, flush with the west edge of the core. The history is centred over the
channel between lanes 1 and 2 and placed one channel above the row, both
rounded down to the block grid. The core ends at the history's north edge,
rounded up to whole rows, and at the east edge of lane 3, rounded up to whole
sites. The partitions' outlines of this floorplan and the results are given
in the table below.

=============================  ==================================
Item                           Value
=============================  ==================================
``pec_lane`` outline           132.624 x 82.890 um
``pec_history`` outline        99.900 x 99.900 um
Lane pitch                     144.288 um
Channel between lanes          11.664 um
Channel below the history      11.958 um
Core                           565.488 x 227.340 um
Die                            569.808 x 231.660 um (0.1320 mm2)
=============================  ==================================

1.2 Blocks
----------

The blocks are placed by ``flow/pec_top/blocks.tcl``, which finds them by
master and instance name and takes their positions from
``flow/scripts/top_geometry.tcl``. The positions of this floorplan are given
in the table below as the lower-left corner of each block. Every block keeps
R0, so its pins face the sides that its own floorplan gives them.

===============  ===============  ===========  ==================
Instance         Master           Orientation  Lower left (um)
===============  ===============  ===========  ==================
``u_lane0``      ``pec_lane``     R0           2.160, 34.560
``u_lane1``      ``pec_lane``     R0           146.448, 34.560
``u_lane2``      ``pec_lane``     R0           290.736, 34.560
``u_lane3``      ``pec_lane``     R0           435.024, 34.560
``u_history``    ``pec_history``  R0           234.576, 129.408
===============  ===============  ===========  ==================

Rows end 6 um from the west and east edges of every block, half a channel,
so the channels between lanes have no rows and hold no cells. Rows also end
1.08 um above and below every block, which leaves room for the pins on the
blocks' north and south edges. The channel below the history keeps its rows.
Up to run 015 they were split at the history's west and east edges, and the
nets to the history's south-edge pins then came from the south strip through
the channels between lanes, up to 95 um with no row for a buffer. After
placement in run 016 with those rows cut, 103 pins were over their limit, the
worst at 289 ps on a history input. With the rows kept, 2 were.

A buffer (``BUFx4_ASAP7_75t_L``) is placed 2.5 um outside the partition's
edge beside every partition input whose driver lies more than 20 um from
the pin, before global routing (``flow/pec_top/pin_buffers.tcl``). The
views allow 50 ps of slew at a data input (*Cloquet-PEC dose compensator:
constraints*, section 3), which a driver in the south strip cannot give
across a lane's height. The buffers are held from the repair's resizing and
removal. Inputs on the blocks' east and west edges face the channels and
keep their nets.

Above the lanes, rows are kept only in a band two channels high (24 um) along
the lanes' north edges, on both sides of the history. The global placer
starts every cell at the centre of the core, which lies inside the history,
and with the whole north row open some 500 cells of the FIFO, the crossings
and the sequencer stayed there, up to 200 um from their loads.

1.3 Own logic
-------------

The top's own logic sits where its pins and the partitions' pins are. Most
of it moves pixel data between the stream pins on the west and east edges
and the lanes' south edges, so it belongs in the south strip, and the rest
serves the history's south edge from the band above the lanes. The north
corners beside the history, about a third of the die, hold no rows. Open in
earlier runs, they drew some 500 cells of the FIFO, the crossings and the
sequencer away from their loads, because the global placer starts every
cell at the centre of the core, which lies inside the history. No part of
the top's logic has its loads there: the history's pins are all on its south
edge and the stream pins stay within the strip's height. A move of the
output FIFO's storage under the lanes that it serves, or of each lane's
stream-in stage under its lane, would shorten the FIFO's clock and select
nets, and is not made in this floorplan.

The top's own logic is placed by the global placer without fences. The south
strip is the area below the lane row and the north band the area above it.
The table below counts the cells of each part in either area after detailed
placement, repair buffers included.

===================  ======================  ===========  ===========
Instance             Function                South strip  North band
===================  ======================  ===========  ===========
``u_stream_in``      stream split            2,736        0
``u_ahb``            register file           2,860        0
``u_command``        command crossing        929          34
``u_status``         status crossing         124          0
``u_reset``          reset synchronizers     32           0
``u_sequencer``      sequencer               872          27
``u_stream_out``     merge and FIFO          10,507       0
``u_hist_bus``       history-bus registers   16           401
top level            port buffers, ties      1,089        79
===================  ======================  ===========  ===========

The stream split (``u_stream_in``) takes the west end of the south strip,
next to the ``pix_in`` pins, and the merge and output FIFO
(``u_stream_out``) take the east end, next to the ``pix_out`` pins. The
register file (``u_ahb``), the crossings (``u_command``, ``u_status``) and
the reset synchronizers (``u_reset``) are in the middle, above the
``ahb_*`` pins. The history-bus registers (``u_hist_bus``) sit in the north
row along the lanes' north edges, between the lanes' history ports and the
history's south edge.

The sequencer (``u_sequencer``) is placed in the south strip, between the
register file and the lanes' ``cfg_*`` pins, rather than in the north row.
Its widest connections are the configuration and table word that it takes
from ``u_command`` in the middle of the strip, and the four ``cfg_*`` ports,
which are on the lanes' south edges. A fence that held it in the north row
west of the history did not pass the flow: as an exclusive region the
detailed placer reported violations among its cells (DPL-0033), and as an
inclusive region the global placer took the fence as full (GPL-0301).

1.4 Pins
--------

The pins are placed by ``flow/pec_top/pins.tcl`` as given in the table
below. West and east pins are on M4, south pins on M5. The north edge has no
pins.

=======================================================  =====  =================================
Ports                                                    Edge   Position along the edge
=======================================================  =====  =================================
``pix_in_valid``, ``pix_in_ready``, ``pix_in_data``      W      0.5 um to 0.5 um below the lane
                                                                row, 162 pins
``pix_out_valid``, ``pix_out_ready``, ``pix_out_data``   E      as on the west edge, 162 pins
``scan_in[7:0]``, ``scan_out[7:0]``                      S      10% to 16% of the width, under
                                                                lane 0
``scan_in[8]``, ``scan_out[8]``, ``ahb_*`` inputs,       S      38% to 62% of the width
``hclk``, ``hrst_n``, ``test_mode``, ``scan_en``,
``rst_n``, ``clk``, ``ahb_*`` outputs, ``scan_in[9]``,
``scan_out[9]``
=======================================================  =====  =================================

The stream pins stay within the height of the south strip, where the stream
logic sits. In run 015's database they run from 0.6 to 33.9 um, so 162 pins
stand about 0.207 um apart and at least three free M4 tracks lie between
neighbours.

2. Layers
=========

The use of the metal layers at the top is given in the table below.

=====  ==========  ==============================================================
Layer  Direction   Use at the top
=====  ==========  ==============================================================
M1     vertical    supply rails of the top's rows
M2     horizontal  signals, supply rails of the top's rows
M3     vertical    signals
M4     horizontal  signals, west and east pins
M5     vertical    signals, south pins, supply straps in the top's rows
M6     horizontal  signals, also over the partitions' north and south bands,
                   supply straps in the top's rows
M7     vertical    signals and supply straps over the whole die
M8     horizontal  supply only
M9     vertical    supply only, the top's supply pins
=====  ==========  ==============================================================

The top routes signals on M2 to M7 (``MIN_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER``), with clocks from M5. Each partition's abstract blocks
M1 to M5 over its whole outline and M6 between its two bands, each a sixth of
its height along its north and south edges. The top's pixel buses can
therefore run over the lanes' south bands and its history buses over their
north bands, and M7 crosses every block.

3. Power grid
=============

The grid is written in ``flow/pec_top/pdn.tcl``. Its layers are given in the
table below. Offsets give the centre of the first strap and count from the
core's lower-left corner, or from the block's west edge for the straps over
the partitions.

=====  ========================  ==========  ============  ==========  ===========
Layer  Use                       Width (um)  Spacing (um)  Pitch (um)  Offset (um)
=====  ========================  ==========  ============  ==========  ===========
M1     rails on rows             0.018       \-            0.54        0
M2     rails on rows             0.018       \-            0.54        0
M5     straps in the rows        0.120       0.072         5.40        0.300
M6     straps in the rows        0.288       0.096         5.40        0.513
M7     straps off the blocks     0.544       0.480         10.80       2.000
M7     straps over a lane        0.544       0.480         5.438       0.544
M7     straps over the history   0.544       0.480         5.432       0.544
M8     mesh                      1.600       1.100         5.40        1.300
M9     mesh, supply pins         1.600       1.600         10.80       4.000
=====  ========================  ==========  ============  ==========  ===========

The M1 to M6 levels copy the partitions' own grid, so the top's rows look
like a partition's. The abstracts block M5 and M6 over the partitions, so
those straps stop at each block's edge.

Each partition has a macro grid of its own, which holds the M7 straps over
it and their connections down to its M6 supply pins and up to M8. The
core's M7 straps stop at the block's edge, so every lane gets the same
pattern. The VDD and VSS pairs are spread evenly from one end of the pins to
the other, at the pitch nearest 5.4 um (24 steps on a lane, 18 on the
history), and one more pair stands midway in each of the two outer steps at
either end. The outer straps lie 0.272 um inside the block's edges, over the
ends of the pins. A lane takes 58 straps and the history 46. The history's
grid has a halo of 0.27 um on its north side, which keeps the core's M7
straps out of the 0.19 um between the history and the core's north edge.

The straps over the partitions are this dense and M8 has half the pitch of
M9 because a lane draws about a third of its current within 10.8 um of each
end of its pins. The grid of run 015, with M7 at 10.8 um landing on the pins
at a phase that changed from lane to lane and M8 at 21.6 um, dropped up to
10.34% on VDD and 8.15% on VSS there (``check-ir-partition-pins``). Built on
the same database in its place, this grid drops at most 1.39% and 1.33%.

Over a lane the supply covers 24% of M7 and blocks about 650 of its 2,072
M7 tracks (31%, against 13 to 14% with the 10.8 um straps alone), which
leaves about 1,400 tracks a lane for the top's signals. M8 carries only the
supply, which covers 59% of it since run 022.

Up to run 021, M8 pairs stood every 10.8 um and M9 pairs every 21.6 um,
and the M9 pattern ended 17.5 um short of the core's east edge, so one more
pair stood 3.2 um inside that edge. Sign-off's ir check draws each
partition's whole current (78 mA for a lane) at one node over its middle,
and read 3.22% on VSS and 2.87% on VDD there against 2%. A voltage map of
the grid around lane 1 on run 021's routed top
(``scripts/ir_map.tcl``, with sign-off's resistances; it reproduced
sign-off's 20.1 mV on VDD as 20.0 mV) put 12.0 mV of the drop in the M8
straps between that node and the M9 straps, 4.1 mV in M7 and 4.0 mV in
the step from M7 to the node. The lane's own M6 pins carried next to
nothing, so the drop is that of one point load on the top's mesh. With the
same currents spread over the lane's own M5 to M6 vias, the lane's pins
read at most 9.0 mV (1.29%). Run 022 doubles both meshes: M8 pairs every
5.4 um and M9 pairs every 10.8 um, which the same map on the same database
read as 12.1 mV (1.73%) on VDD and 8.7 mV (1.24%) on VSS at the node. The
M9 pattern now ends 6.7 um short of the east edge, and the extra pair is
left out, since it would overlap the pattern's last strap
(``flow/pec_top/pdn.tcl`` adds it only where there is room). The M9 pins
form a column every 10.8 um for each net, which the package's bump map must
match.

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 a cut pitch of 0.114 um, because the kit's default arrays break its
via spacing rules there. The platform gives M8 and M9 no resistance, so
``flow/pec_top/layer_rc.tcl`` sets the extraction rules' values (8.4e-3 and
8.9e-3) once the grid is built and again before the final report.

The static drop is budgeted at 2.0% at the top and 1.0% in each partition,
3% in sum. The estimate of section 7 feeds the grid from bumps on a square
grid of 50 um, each 16 um wide (``TOP_BUMP_PITCH``, ``TOP_BUMP_SIZE``).

4. Scan
=======

After the floorplan every flip-flop of the top becomes the ``SDFH`` of the
same drive, and the ``SE`` of every clock gate is moved to ``scan_en``
(``flow/scripts/scan_swap.tcl``). After global placement
``flow/pec_top/scan_stitch.tcl`` builds the top's ten chains. Chain k of 0
to 7 runs from ``scan_in[k]`` through chain k of ``u_lane0`` to ``u_lane3``
and then of ``u_history``, and then through a share of the top's own
``clk`` flops to ``scan_out[k]``. Chains 8 and 9 hold the ``hclk`` flops.
Each flop's clock is traced through clock gates and buffers to its port, so
no chain mixes clocks. The own flops of one clock are cut into vertical
strips of equal count from west to east, one for each chain, and a chain
climbs the west half of its strip and returns down the east half. No chain
ends on a synchronizer's first stage. The chains are stitched after the
flow's port buffering, so the script puts a buffer at each scan port that
has none. After the clock tree each chain keeps its flops but visits them
leaf by leaf of the tree (section 8.3). The chains of the placed top are
given in the table below.

=======  =====  ================================================  ==========
Chain    Clock  Path                                              Own flops
=======  =====  ================================================  ==========
0 to 7   clk    lanes 0 to 3, history, own flops                  938 or 939
8, 9     hclk   own flops                                         242
=======  =====  ================================================  ==========

5. Flow
=======

The flow is OpenROAD-flow-scripts with the settings in
``flow/pec_top/config.mk`` and the targets in ``flow/top.mk``. Every run uses
four threads, except detailed route, which uses ``TOP_ROUTE_CORES``. The
hooks are listed in the table below in the order of the flow.

===================  ======================================  ==============================================
Stage                Script                                  Work
===================  ======================================  ==============================================
Abstracts            ``flow/scripts/top_abstract.tcl``       LEF and Liberty of each partition
Synthesis            ``flow/scripts/synth.tcl``              partitions as black boxes, clock gates, LVT
Floorplan            ``flow/pec_top/outline.tcl``            die and core from the partitions' sizes
Floorplan            ``flow/pec_top/pins.tcl``               pins by edge
Floorplan            ``flow/scripts/scan_swap.tcl``          scan flops, ``SE`` of clock gates
Macro placement      ``flow/pec_top/blocks.tcl``             blocks by query, channel and north rows
Power grid           ``flow/pec_top/pdn.tcl``                grid from M1 to M9
Power grid           ``flow/pec_top/post_pdn.tcl``           supply check
Global placement     ``flow/pec_top/scan_stitch.tcl``        ten chains through partitions and own flops
Clock tree           ``flow/pec_top/cts_setup.tcl``          clock wire model, partition clock pins held off
Clock tree           ``flow/pec_top/cts_repair.tcl``         partition taps, SDC again, repair
Clock tree           ``flow/pec_top/scan_reorder.tcl``       chains reordered by clock leaf
Global route         ``flow/pec_top/route_layers.tcl``       routing layers and capacity
Global route         ``flow/pec_top/grt_balance.tcl``        partition clock arrival after global route
Final report         ``flow/pec_top/layer_rc.tcl``           M8 and M9 resistance
===================  ======================================  ==============================================

Synthesis reads only the top's own modules, and the partitions' slow views
among ``ADDITIONAL_LIBS`` make ``pec_lane`` and ``pec_history`` black boxes.
Assertion cells are removed (``chformal -remove``). Logic is mapped to LVT
cells, and SLVT cells enter only through the resizer.

The targets are given in the table below. Each stage's database is kept, and
a run starts again from the stage whose inputs changed. The targets from
``top-cts`` on start from the saved database of the stage before.

=======================  ================================================================
Target                   Work
=======================  ================================================================
``top-abstracts``        views of both partitions, routed or placed (section 6)
``top-synth``            synthesis, again from the start when the views change
``top-floorplan``        floorplan, blocks, taps and grid
``top-place``            global and detailed placement
``top-step-STEP``        one ORFS step from the saved database of the step before
``top-clean-STAGE``      removes one stage's files, so that it runs again
``top-cts``              clock tree, partition taps and repair from the placed top
``top-grt``              global route and repair from the clock tree
``top-route``            detailed route and fill from the global route
``top-final``            final report, GDS and the routed report
``top-route-report``     timing, clock tree and wiring of ``REPORT_STAGE``
``top-report``           timing, supplies, utilization and cells of the placed top
``top-ir``               static drop estimate of the placed top
``top-picture``          PNG of the stage ``TOP_STAGE`` under ``build/flow/pec_top/pictures``
=======================  ================================================================

6. Partition abstracts
======================

Each partition's views are written from its routed database
(``6_final.odb``) where one exists, and from its placed database
(``3_place.odb``) otherwise, as in CI, which only places the partitions. One
corner is loaded in each OpenROAD session: the slow session (SS) writes the
slow Liberty view and the LEF, the fast session (FF) the fast view, and the
typical session (TT) the typical view, which only sign-off reads. With
several corners loaded in one session, the fast view would take the slow
clock-to-output and hide hold misses at the top. A further session at SS
writes the partition's power estimate for section 7.

The views are written from a copy of the partition's functional SDC under
``build/`` with every ``set_driving_cell`` removed, because
``write_timing_model`` adds the driver's delay to every arc, and the top
times that driver itself. A database from the clock tree on is timed with
propagated clocks, so that the arcs and the clock tree path of the ``clk``
pin carry the partition's own insertion delay. A routed database is read with
its extracted parasitics (``6_final.spef``). A placed database has ideal
clocks and parasitics estimated from placement, so its views carry neither
the partition's clock tree nor its routing, and every figure that rests on
them is an estimate.

``write_timing_model`` gives every arc of a view its delay without the
derates of the partition's SDC (5% early and late on cells and nets), so
a view's hold check at a data input lacks the late derate of the
partition's clock path to the capturing flop and the early derate of the
data path inside. In run 024 this made the views read +7.3 ps of hold at
``u_lane0/pix_in_data[15]`` where flat timing read -3.4 ps: the fast view's
hold value was 72.9 ps, and the same check with the derates is 83.8 ps.
Each view's session therefore also measures that share: every data input
is launched at the clock edge, the derates are taken away, and the largest
gain in any input's hold slack is written beside the view
(``pec_lane_fast_hold_share.txt``). The share is 11.29 ps for the lane
and 9.92 ps for the history at FF, and 19.27 ps and 16.68 ps at SS (run
025's views). The top's repair on the routed database adds the fast share
to the hold uncertainty at each partition's ``clk`` pin
(``flow/pec_top/partition_hold.tcl``), so that its hold margin at the
partitions' inputs holds in flat timing as well. Sign-off at the top and
the SDC keep the 8 ps of the specification. The clock-to-output arcs take
the top's own derates, which apply to every cell arc, so hold behind a
partition's outputs needs no share (flat +5.6 ps at ``u_lane0`` in run
024).

The LEF is written with every occupied layer blocked over the outline, and
the M6 blockage is then cut back to the middle between the partition's two
bands. The supply pins are the partition's M6 straps.

7. Placement results
====================

The top was taken through global and detailed placement at its real clocks,
with the partitions' views written from their placed databases (the history
with three level taps, 99.9 um square). Setup is timed at the slow corner and
hold at the fast corner, with ideal clocks and parasitics estimated from
placement, so every figure below is an estimate. The results are given in the
table below.

======================================  =========================================
Item                                    Result
======================================  =========================================
Own cells after synthesis               18,885 (3,371 um2)
Own cells after placement               19,706 (4,059 um2)
Scan flops, clock gates                 7,993, 55
SLVT cells                              7 (0.04%)
South strip utilization                 34.1% (3,962 of 11,604 um2 of rows)
North band utilization                  0.9% (97 of 10,522 um2 of rows)
Setup, ``clk``, SS                      WNS -11.0 ps, TNS -80.9 ps, 21 endpoints
Setup, ``hclk``, SS                     WNS +675.9 ps
Crossings (``set_max_delay``), SS       WNS +577.7 ps
Hold, FF                                WNS +1.6 ps
Drop on own cells, ``VDD`` and ``VSS``  1.10% and 1.05% of 0.63 V
Run time, placement                     9.8 minutes on four threads
======================================  =========================================

The 21 failing endpoints are read-select flops of the output FIFO, reached
from ``pix_out_ready``. The port budget of 470 ps leaves 441 ps after the
uncertainty, and the path holds a repeater, a buffer, two gates, a two-level
buffer tree to the 32 read-select flops and two more gates. The placement
step repairs only slew and capacitance, and timing repair with SLVT cells
comes after the clock tree.

The drop estimate (``top-ir``) takes the partitions' power from their own
placed databases, with default activities at the slow corner for the cells
and the block's figures for analysis for the macros (3 mW for each 32x46,
8 mW for each 64x256 and 5 mW for each 128x64): 50.3 mW for each lane (30.3 mW
of cells) and 37.5 mW for the history (17.5 mW of cells), 254 mW in all with
the top's own cells. The analysis feeds each partition's whole current into
one node at the partition's centre, where it reads 4.8%. That node stands for
the partition's M6 supply pins, which take the current over the whole
outline, so the figure says nothing about the top's grid. The drop at the
partitions' pins and inside them is left to sign-off.

Three runs with the same views of the partitions (the history then 127.4 um
square) decided the north row, as the table below shows. The last of them
also had 16 fewer flops in the register file, from a change of its RTL. Cells that the
placer left in the north row beside the history stretched the FIFO's read
path by two long-wire repeaters.

=============================================  ===========  =====================
Run                                            Setup WNS    FIFO cells north of
                                                            the lanes
=============================================  ===========  =====================
Whole north row open, routability-driven       -200.7 ps    503
Whole north row open, routability off          -268.3 ps    337
Rows only in the 24 um band above the lanes    +5.4 ps      0
=============================================  ===========  =====================

Once both partitions' routed views were read, the timing-driven placer
stopped in its first timing round with RSZ-2008 (wire step options empty)
on the buffer of an input port, in two runs with different reweighting
points. The top is therefore placed without timing weights
(``GPL_TIMING_DRIVEN`` = 0). Without them global route overflows at the
output FIFO at the east end of the strip (section 8.6), and a lower
density of 0.45 made it worse. The results table and the three runs above
are from the timing-driven placement.

The placed top is drawn by ``top-picture`` in
``build/flow/pec_top/pictures/pec_top_3_place.png``. Its colours are green for
``u_stream_in``, yellow for ``u_ahb``, cyan for ``u_command``, magenta for
``u_status``, red for ``u_sequencer``, dark green for ``u_hist_bus``, purple
for ``u_stream_out`` and blue for ``u_reset``.

The clock tree and routing of the top are described in section 8. Sign-off
was not run on the top, so the drop with a real current map is not yet
seen.

8. Clock tree and routing
=========================

8.1 Clock tree
--------------

The top has two clocks. ``hclk`` reaches only the register file and the
fabric side of the crossings, and gets the flow's tree as it stands.
``clk`` reaches the top's own flops, about 7,000 of them behind 52 clock
gates and 487 free-running, and the ``clk`` pins of the four lanes and the
history, whose own trees start at that pin. The tree is built from
``BUFx12``, ``BUFx8`` and ``BUFx4`` in LVT, with clock wires estimated on M4
instead of the platform's single value of 51 ohm/um. The clock nets route
on M5 to M7, and with this model the mean arrival at the top's registers
after the tree (512.5 ps at SS) was within 5 ps of the figure with global
routes (516.8 ps, run 014 trial C).

The tree builder clusters clock gates into groups of at most eight within
50 um (``CTS_ARGS``). Its default groups gates up to 265 um apart, which left
the gated flops up to 620 ps from the port and the worst hold miss at
-140 ps before repair, against -95 ps with the smaller groups.

The partitions' clock pins are taken off ``clk`` before the tree is built
(``flow/pec_top/cts_setup.tcl``). Left on, the builder puts them on one
tree with the clock gates, treats each partition's clock tree path from its
view as insertion delay, and balances the rest to it through delay buffers
at the root of the free-running flops. In run 1 (section 8.6) that put the
top's own flops up to 862 ps from the port at SS, with 288 ps of skew
counted through the partitions' internal delay, and left 6,537 endpoints
with hold misses at repair.

Once the top's tree exists, ``flow/pec_top/cts_repair.tcl`` hangs each
partition on it. A partition's registers should see the clock when the
top's own registers do, so its pin is fed from the point of the top's
free-running tree that arrives the partition's own insertion delay
earlier, through a branch of its own. The insertion delay is taken as the
midpoint of the minimum and maximum clock tree path of the ``clk`` pin in
the partition's slow view. A branch is a ``BUFx12`` at the tap, repeaters
at most 100 um apart and a ``BUFx12`` beside the pin. It is estimated at
40 ps a buffer and 0.3 ps/um of wire at SS, and of the taps that leave room
for it the latest is taken. A branch that comes out early is then padded
with ``BUFx4`` stages, one at a time, until it lies within half a stage of
the top's mean register arrival.

The tap is chosen rather than a branch of its own from the port because
every path between a partition and the top's flops is timed with 5%
derates on the part of the clock path that the two ends do not share. The
path up to the tap is shared and earns the reconvergence credit, which a
branch from the port would not. The lanes at both ends of the row lie about
250 um from the clock port, which a branch needs about 240 ps to cover at
SS, while the top's own tree reaches its flops in about 420 ps and a lane's
own tree takes about 250 ps. Before the taps are chosen the top's tree
therefore gets ``BUFx4`` stages between the port and its root, until even
the farthest partition can be reached from the port in time.

The branches are balanced with parasitics estimated from placement.
``flow/pec_top/grt_balance.tcl`` reports the arrival after global route.
With the clock on M4 to M7 (run 013) the top's tree read about 90 ps
slower there and the branches 10 to 20 ps slower, so the partitions came
out 85 to 110 ps early. With the clock on M5 to M7 they lay within -15.5
and +13.0 ps of the top's mean register arrival after global route and
its repair (run 014). Delay stages added after that repair without an
incremental global route stopped the next repair (EST-0104, inconsistent
parasitics state), so the partitions' branches are only reported there.
The port registers are balanced there within an incremental global route
(section 8.2).

8.2 Port registers
------------------

The specification's port budgets count from the mean clock arrival of the
clock, taken over all of its registers, and every port register must lie
within 5% of the period (47.05 ps) of that mean at each corner. Sign-off
takes each register's arrival midway between its early and its late
arrival, with the 5% derates of the constraints, by the sign-off SDC library that the
constraints source (``/opt/signoff/sdc.tcl``). A port register is one of the
top's own registers of ``clk`` that an input port reaches or that reaches
an output port under the functional constraints, about 658 of them. Most
are the stream FIFOs' entry and slot registers behind 64 clock gates. The
few free-running ones sit at the two ends of the south strip, where the
register tree's branches differ most. In run 016 the tree put
``u_stream_out/port_slot`` 208 ps after the group's mean at SS, which no
data-path delay could close for hold and setup together.

The group is balanced by ``flow/pec_top/port_balance.tcl``. Each port
register's arrival is set by one unit, the clock pin of the outermost
clock gate above it or, on the free-running tree, the register's own clock
pin. The first call in a session takes the mean arrival of all the registers
of ``clk`` at the slow corner as the target, and every arrival is read
midway between early and late, by the same library as sign-off. Up to run
021 the target was the port registers' own mean late arrival: the group
then spread over only 26 ps, but sat 32 to 58 ps before the clock's mean
(541.7 ps), and sign-off read 57.96 ps against 47.05 ps. The stage and a
session of sign-off's loading then gave the same arrivals (483.8 ps at
``u_stream_in/entry_data[50]``, runs/022). A
unit whose registers arrive more than 20 ps after it is hung, with late
free-running registers within 30 um, on the free-running tree through a
branch of its own (a ``BUFx12`` at the tap and one beside the unit), at the
latest tap whose estimated branch reaches the target less 10 ps. A unit
more than 20 ps early gets ``BUFx4`` delay stages of about 25 ps each at
SS ahead of its pin. The branch estimate is that of the partition taps.

The balance runs where the arrivals can be trusted. With parasitics
estimated from placement, run 016's tree put ``port_slot`` 54 ps early,
against 208 ps late in sign-off, so the tree step does not balance the
group. After global route, ``flow/pec_top/grt_balance.tcl`` hangs late
units, pads early ones and routes the new nets incrementally. Each round
of the repair on the routed top then balances the group again on the
parasitics that it reads, sign-off's in the first round and its own
extraction in the second, hanging late units in the first round only.

8.3 Scan order after the tree
-----------------------------

The chains of section 4 are stitched by location before the tree exists.
On the placed top 7,141 of 7,905 steps between the top's own flops crossed
from one leaf of the tree to another, and each such step is a hold path
between two branches that share little of the tree. Before repair these
steps made 5,695 of the hold misses at FF. After the tree,
``flow/pec_top/scan_reorder.tcl`` keeps each chain's own flops and visits
them leaf by leaf, the nearest leaf next and the nearest flop next within a
leaf. No chain ends on a synchronizer's first stage, and buffers that repair
had put on the old steps and that drive nothing afterwards are removed.

The steps between leaves before and after the new order in run 2 are
given in the table below.

=======  ==========  ================  ===============
Chain    Own flops   Leaf steps        Leaf steps
                     before            after
=======  ==========  ================  ===============
0        938         798               97
1        939         779               103
2        938         895               146
3        939         915               211
4        939         914               194
5        938         887               134
6        939         909               202
7        939         887               131
8        242         118               24
9        242         117               22
=======  ==========  ================  ===============

8.4 Repair
----------

The constraints are then read again with ``::clock_tree_built`` set, so
that every port budget counts from the mean clock arrival, and setup and
hold are repaired at both corners after the tree and after global route.
The repair keeps 10 ps of setup and 10 ps of hold margin (``top-cts``,
``top-grt``). The hold margin was set for the 4 to 6 ps by which hold at a
partition's port read worse in flat timing than with the partition's
views up to run 023; run 024 found the cause, the derates that the views
leave out (section 6), and a gap of 10.7 ps at one lane input. The repair
on the routed database takes that share at the partitions' clock pins.
From the tree on, the HB delay cells may be used for hold.

8.5 Routing
-----------

Signals route on M2 to M7 and clocks on M5 to M7. M8 and M9 carry only the
supply mesh. The capacity kept back by global route on each layer is given
in the table below (``TOP_GRT_ADJUSTMENT``). M2 and M3 carry the pin access
of the south strip, so global route is pushed up as in the partitions.
Above M3 little is kept back: with 25% on M4 and 20% above, the extra
rounds that cleared the strip's overflow detoured its nets, the clock nets
among them, to 551 mm of wire in all, and the clock reached lane 3's FIFO
groups 330 ps after the other lanes'. With the values below and the clock
above M4, global route used 494 mm (run 014).

=====  ==========
Layer  Kept back
=====  ==========
M2     50%
M3     40%
M4     10%
M5     10%
M6     5%
M7     5%
=====  ==========

The abstracts leave a partition free only on M7 and in its two M6 bands,
so every top-level wire that crosses a lane runs there. In the global route
of run 2 (section 8.6) the stream buses stayed in the south strip, and 50
nets crossed the partitions, 140 of their M6 segments in the south bands, 8
in the north bands and 68 on M7. The technology LEF
of the kit has no antenna rules, so antenna repair is left out after global
and detailed route (``SKIP_ANTENNA_REPAIR``).

Fill uses ``FILLER`` and ``FILLERxp5`` only. The GDS merges the partitions'
own GDS (``ADDITIONAL_GDS``), and the fakeregfile and fakeram macros inside
them have no layout, so the merge allows empty cells for ``fake.*``.

8.6 Results
-----------

The runs that decided the tree and the routing are given in the table
below. Setup is timed at SS and hold at both corners. Figures after the
tree use parasitics estimated from placement, figures after global route
those of the global routes, and the partitions enter through their views,
so every figure is an estimate until extraction and sign-off.

====  ===============================  ============  ===========  ==========  ==========  ===============
Run   Partition views, placement       Stage         Setup WNS    Setup TNS   Hold WNS    GRT overflow
====  ===============================  ============  ===========  ==========  ==========  ===============
1     clock trees, timing-driven 0.60  tree, stock   \-           \-          \-          \-
2     clock trees, timing-driven 0.60  tree, taps    -100.4 ps    -669 ps     +9.5 ps     \-
2     clock trees, timing-driven 0.60  global route  -154.0 ps    -3,538 ps   +2.9 ps     0
3     routed, no timing weights 0.60   tree, taps    -100.3 ps    -2,827 ps   +10.0 ps    \-
3     routed, no timing weights 0.60   global route  \-           \-          \-          9,231 tiles
4     routed, no timing weights 0.45   tree, taps    -218.4 ps    -6,120 ps   -53.0 ps    \-
4     routed, no timing weights 0.45   global route  \-           \-          \-          10,246 tiles
====  ===============================  ============  ===========  ==========  ==========  ===============

Run 1 is the stock tree with the partitions on it, stopped in repair with
6,537 endpoints missing hold. The overflow of runs 3 and 4 is the count of
congested tiles after 20 rounds of global route. Run 2 has the taps and
the scan order of this section, on views of the partitions' databases after
their own trees. Runs 3 and 4 read the routed partitions, and are placed
without timing weights (section 7).

The clock tree of run 4 after repair is given in the table below, from
parasitics estimated from placement. Latency is counted at the registers,
the partitions' through the clock tree path of their views. At FF the
report takes that path from the slow views, so the FF skew of ``clk`` is
overstated.

======  ======  =====================  ===========
Clock   Corner  Latency (ps)           Skew (ps)
======  ======  =====================  ===========
clk     SS      407 to 675             268
clk     FF      246 to 509             263
hclk    SS      197 to 251             54
======  ======  =====================  ===========

The arrival at the partitions in run 4 is given in the table below. The
top's own registers have a mean late arrival of 560 ps at SS.

=============  ===========  ==============  ===========  =============
Partition      Pin (ps)     Internal (ps)   Sum (ps)     From the top
=============  ===========  ==============  ===========  =============
``u_lane0``    319          247             566          +6 ps
``u_lane1``    322          247             569          +9 ps
``u_lane2``    315          247             562          +2 ps
``u_lane3``    327          247             574          +14 ps
``u_history``  419          196             616          +55 ps
=============  ===========  ==============  ===========  =============

The history comes out 55 ps late because its pin faces the channel below
it, which has no rows, so its last buffer is legalized into the strip and
drives about 95 um of wire that the estimate does not count.

On the routed partitions' views the 21.6 um strip did not route (run 011
and trial A of run 013). The congested tiles lay over the output FIFO, and
most of them named the FIFO's own nets. The strip is now 32.4 um tall and
placed at density 0.40, each FIFO entry has one clock gate per lane group,
and the tree builder applies no non-default rule, whose rules on the gated
roots came out empty and cost about 200 tracks a tile in global route.
Global route then ends with no overflow, and detailed route with no
marker (run 013).

The port paths into clock-gate enables that run 011 reported are gone:
``pix_in_valid`` and ``pix_out_ready`` now reach handshake registers alone
(doc/constraints.rst section 4). The routed top of run 013 missed setup by
736 ps and hold by 301 ps at SS. Global route had detoured the strip's
nets, clock nets among them, while it cleared the overflow, and the clock
reached lane 3's FIFO groups 330 ps after the other lanes'. With the
clock on M5 to M7 and less capacity kept back above M3 (section 8.5), and
the repair after global route back in, the routed top of run 014 met
setup at sign-off and missed hold by 27.4 ps at FF on 22 endpoints before
the repair on the routed database. That repair's slew fixes took HB1xp67
delay cells as load buffers, and setup fell to -91.3 ps (runs/014). The
repair stage (``flow/scripts/route_fix.tcl``) now keeps the HB cells for
hold alone, and sizes up the drivers of the top's slow clock nets. The top
built again in run 015 met setup at sign-off after the repair (+28.8 ps
at SS) and missed hold by 16.0 ps at FF; its misses are those of runs/015
and ``signoff/pending``.
