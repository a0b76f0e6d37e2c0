===============================================
Cloquet-PEC dose compensator: integration notes
===============================================

1. Block
========

``pec_top`` is delivered to the blanker data chip as a hard block, and the
chip places eight copies of it, one for each feed of the beam array. A copy
holds four lane partitions (``pec_lane``) and one history partition
(``pec_history``), which contain the 24 memory macros. The partitions'
layout is merged into the block's GDS. The block is built in the ASAP7 kit
and closed at a core clock period of 0.941 ns.

The block is delivered in a base revision and an ECO revision. Both have the
same outline, top-level ports and constraints. The ECO revision rounds the
shift in the lane's apply stage and adds the saturation record of the
history, read in the register SATURATION, as given in section 10 of
*Cloquet-PEC dose compensator: specification*.

The sign-off state of each level is given in the table below. A level is
signed off only by a SIGNOFF PASS of the ``signoff`` command.

===============  ========  =============================================  ========
Level            Revision  Sign-off                                       Run
===============  ========  =============================================  ========
``pec_lane``     base      SIGNOFF PASS                                   030
``pec_history``  base      SIGNOFF PASS                                   030
``pec_top``      base      SIGNOFF PASS                                   031
``pec_lane``     ECO       SIGNOFF PASS                                   030
``pec_history``  ECO       SIGNOFF PASS                                   030
``pec_top``      ECO       SIGNOFF OPEN: mutants, a ``tool:`` row         031
                           (section 10)
===============  ========  =============================================  ========

The run is the one whose databases the hand-off was made from (run
records, runs 030 and 031: run 031 rebuilt both tops from their repair
on, on run 030's partitions). The release's databases (runs 025 and 026)
passed at every level but the ECO top, which was open on the ``tool:``
row alone.

2. Instantiation
================

The block is instantiated as the module ``pec_top`` with the ports below.
In the netlist the partitions are cells ``pec_lane`` and ``pec_history``,
whose netlists are delivered beside it (section 9).

.. code-block:: systemverilog

   pec_top u_pec (
     .clk           (core_clk),
     .rst_n         (core_rst_n),
     .hclk          (fabric_clk),
     .hrst_n        (fabric_rst_n),
     .pix_in_valid  (raster_valid),
     .pix_in_ready  (raster_ready),
     .pix_in_data   (raster_data),      // [159:0]
     .pix_out_valid (serial_valid),
     .pix_out_ready (serial_ready),
     .pix_out_data  (serial_data),      // [159:0]
     .ahb_sel       (hsel),
     .ahb_addr      (haddr[7:0]),
     .ahb_trans     (htrans),
     .ahb_write     (hwrite),
     .ahb_size      (hsize),
     .ahb_wdata     (hwdata),
     .ahb_ready     (hready),
     .ahb_readyout  (hreadyout),
     .ahb_resp      (hresp),
     .ahb_rdata     (hrdata),
     .scan_en       (scan_en),
     .test_mode     (test_mode),
     .scan_in       (scan_in),          // [9:0]
     .scan_out      (scan_out)          // [9:0]
   );

The function of each port, the stream format and the register map are
given in sections 1 to 3 of *Cloquet-PEC dose compensator: interface*.
HRESP is one bit, and HBURST, HPROT and HMASTLOCK have no ports.

The outline is 569.808 x 231.660 um (0.1320 mm2). The LEF states no
symmetry, and the block was timed, checked and analysed in R0 only. The
signal pins lie on three edges, and their positions in run 015's database
are given in the table below. The north edge has no pins.

=======================================================  =====  =====  ===================================
Ports                                                    Edge   Layer  Position along the edge
=======================================================  =====  =====  ===================================
``pix_in_valid``, ``pix_in_ready``, ``pix_in_data``      W      M4     0.6 to 33.9 um from the south end
``pix_out_valid``, ``pix_out_ready``, ``pix_out_data``   E      M4     0.6 to 33.9 um from the south end
``scan_in[7:0]``, ``scan_out[7:0]``                      S      M5     10% to 16% of the width
``ahb_*``, ``clk``, ``rst_n``, ``hclk``, ``hrst_n``,     S      M5     38% to 62% of the width
``scan_en``, ``test_mode``, ``scan_in[9:8]``,
``scan_out[9:8]``
=======================================================  =====  =====  ===================================

3. Clocks and resets
====================

3.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. All
signals between them are synchronized inside the block, so the chip needs no
timing relation between them. The clocks of each mode are given in the
table below.

=========  ======  ===========  =================  ================
Clock      Mode    Period (ps)  Setup uncertainty  Hold uncertainty
=========  ======  ===========  =================  ================
``clk``    func    941          30 ps              8 ps
``hclk``   func    2,500        75 ps              8 ps
``clk``    shift   10,000       30 ps              8 ps
``hclk``   shift   10,000       75 ps              8 ps
=========  ======  ===========  =================  ================

The port budgets of section 4 are counted from the mean clock arrival at
the block's registers, so the chip's clock tree must treat each clock pin
as a sink with that insertion delay. The mean arrival from each clock pin,
measured by sign-off on the routed block in run 015, is given in the table
below. The Liberty views also carry the minimum and maximum clock tree path
of each clock pin.

=========  ==========  ==========  ==========
Clock      SS          TT          FF
=========  ==========  ==========  ==========
``clk``    481.7 ps    361.4 ps    292.7 ps
``hclk``   174.2 ps    125.6 ps    98.7 ps
=========  ==========  ==========  ==========

3.2 Resets
----------

``rst_n`` resets the core and ``hrst_n`` the AHB-Lite slave. Both are
active low and may be asserted and released asynchronously, and each must
be held low for at least 10 ns. Each is synchronized by two flip-flops in
its own domain, so no flip-flop of the block has an asynchronous reset. The
constraints bound each reset pin to its first synchronizer stage by one
period of its clock (941 ps and 2,500 ps). The effect of each reset alone,
also in mid-job, is given in section 6 of *Cloquet-PEC dose compensator:
interface*.

In the shift mode ``test_mode`` bypasses both synchronizers, so the tester
drives the reset fan-out directly from the pins.

4. Port budgets
===============

The port delays at the top are the specification's limits. They apply in
both modes, because they describe the neighbouring blocks of the chip. The
table below gives each budget with the time left inside the block, which is
the period less the setup uncertainty and the port delay. The minimum delay
of each port is 0 ps.

====================================  ======  ==========  ===========  ===========
Ports                                 Clock   Input (ps)  Output (ps)  Left inside
====================================  ======  ==========  ===========  ===========
``pix_in_valid``, ``pix_in_data``     clk     380         \-           531 ps
``pix_in_ready``                      clk     \-          380          531 ps
``pix_out_ready``                     clk     470         \-           441 ps
``pix_out_valid``, ``pix_out_data``   clk     \-          470          441 ps
``ahb_*`` inputs                      hclk    1,100       \-           1,325 ps
``ahb_readyout``, ``ahb_resp``,       hclk    \-          1,200        1,225 ps
``ahb_rdata``
``scan_in[7:0]``, ``scan_out[7:0]``   clk     283         283          \-
``scan_in[9:8]``, ``scan_out[9:8]``   hclk    750         750          \-
====================================  ======  ==========  ===========  ===========

The scan ports take 30% of their clock's period, which is 3 ns in the
shift mode. The inputs are modelled as driven by ``BUFx2_ASAP7_75t_L``,
the outputs carry 5 fF, and no pin may see more than 320 ps of slew.
The chip must keep its drivers and loads within this model, because the
block was closed against it.

All inputs and outputs are registered inside the block, except
``pix_out_valid`` and ``pix_out_data``, which pass one 2:1 select after the
two output slots.

The SDC of each mode (section 9) loads the sign-off command's ``sdc.tcl``
for its procedure ``at_mean_arrival``, which names the register nearest the
mean clock arrival as the reference pin of the port delays. A chip flow
that reads these files needs that procedure, or another reference at
the arrivals of section 3.1.

The partitions' ports have budgets of 600 ps on each side, counted from the
partition's mean clock arrival, and their scan ports 3,000 ps in the shift
mode. These budgets concern only a reuse of the partitions' views.

5. Power
========

5.1 Supply pins and grid
------------------------

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Its
supply pins are vertical M9 straps, 1.6 um wide, that run over the core
height, one of each net every 10.8 um (52 of each since run 022; 26 up to
run 021). The layers of
the grid are given in the table below, from the top down.

=====  =========================================  ==========  ==========
Layer  Use                                        Width (um)  Pitch (um)
=====  =========================================  ==========  ==========
M9     mesh, supply pins of the block             1.600       10.80
M8     mesh                                       1.600       5.40
M7     straps over the whole die                  0.544       10.80
M6     straps in the top's rows, partition pins   0.288       5.40
M5     straps in the top's rows and partitions    0.120       5.40
M1/M2  rails on the rows                          0.018       0.54
=====  =========================================  ==========  ==========

The M7 straps cross all partitions and land on the partition's M6 supply
pins, which run horizontally between its two M6 bands. Inside a partition
the grid continues on M5 straps and M1 and M2 rails, and the macros' M4
rails are joined to the M5 straps.

Sign-off analysed the static drop with an ideal supply on each M9 pin
shape, so the chip must feed all M9 straps of both nets. The flow's
estimate fed the grid from bumps on a square grid of 50 um, each 16 um
wide. The drop from the chip's supply to the M9 pins is not part of the
block's budget.

5.2 Drop budget
---------------

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The shares and the figures of the base revision in run
026 are given in the table below, in percent of the nominal 0.70 V.

===============  ======  ======================================================
Level            Share   Run 026, base revision
===============  ======  ======================================================
``pec_lane``     1.0%    0.88% (sign-off)
``pec_history``  1.0%    0.69% (sign-off)
``pec_top``      2.0%    1.81% (sign-off, each partition's current at one
                         node); 0.86% at the partitions' pins and 0.56% at the
                         top's own cells (project's checks)
Sum              3.0%    1.74% at lane 3's pins, its own drop included
                         (project's check)
===============  ======  ======================================================

5.3 Power figures
-----------------

Sign-off's power at TT with the activity of the testbench's sustained
workload is 54.5 mW for a lane, 48.6 mW for the history and 273.9 mW
for the block (run 026: 54.5, 48.6 and 274.0 mW; the same to 0.1 mW in runs 021, 023 and 025). The memory macros' part of it comes from their
typical-only Liberty views. The flow's drop estimate of the placed top takes
the macros at fixed figures instead: 3 mW for each ``fakeregfile_32x46``,
8 mW for each ``fakeram7_64x256`` and 5 mW for each ``fakeregfile_128x64``.

6. Layers
=========

The block takes all nine metal layers over its outline. The use of each
layer is given in the table below.

=====  ==================================================================
Layer  Use in the block
=====  ==================================================================
M1     supply rails
M2     signals, supply rails
M3     signals
M4     signals, west and east pins
M5     signals, south pins, supply straps
M6     signals, supply straps, partition supply pins
M7     signals and supply straps over the whole die
M8     supply mesh only
M9     supply mesh only, supply pins of the block
=====  ==================================================================

Signals route on M2 to M7 and clocks on M5 to M7. The partitions route on
M1 to M6 and keep two M6 bands, each a sixth of their height, along their
north and south edges, where the top's pixel and history buses run. The
block's LEF blocks M1 to M9 over the whole outline, so the chip can route
no wire across it.

7. Scan chains
==============

The block has ten scan chains. Chains 0 to 7 are clocked by ``clk`` and
run from ``scan_in[k]`` through chain k of ``u_lane0`` to ``u_lane3``, then
of ``u_history``, then through flip-flops of the top, to ``scan_out[k]``.
Chains 8 and 9 hold the ``hclk`` flip-flops of the top. No chain mixes
clocks. The flip-flops of each chain, traced on the final databases of run
015, are given in the table below.

=====  =====  ==========  ===============  ========  ======
Chain  Clock  Each lane   ``u_history``    Top       Total
=====  =====  ==========  ===============  ========  ======
0      clk    333         395              959       2,686
1      clk    333         396              960       2,688
2      clk    333         395              960       2,687
3      clk    334         396              960       2,692
4      clk    333         396              959       2,687
5      clk    333         395              960       2,687
6      clk    333         396              960       2,688
7      clk    334         396              960       2,692
8      hclk   \-          \-               242       242
9      hclk   \-          \-               242       242
=====  =====  ==========  ===============  ========  ======

Scan shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at
100 MHz. ``scan_en`` also opens the clock gates. The scan flip-flops are
``SDFH`` cells, which have only an inverted output, so each stage inverts
the data that it shifts, and a bit leaves a chain of odd length inverted.

8. Views and their limits
=========================

8.1 Abstracts
-------------

Each level's Liberty view is a timing model written from its routed
database with its extracted parasitics, one corner a session. The corners
are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The views
leave out the items in the table below.

==================================  ==========================================================
Item                                What the views give instead
==================================  ==========================================================
Shift mode                          arcs of the functional mode only
Driver at an input                  arcs with an ideal edge at the pin, so the chip times
                                    the driver itself
On-chip variation                   arcs at nominal delay: the partition's 5% early and late
                                    derates are not in the view, so its hold value at a data
                                    input is short by up to 11.29 ps in the lane and 9.92 ps in
                                    the history at FF (19.27 and 16.68 ps at SS), the figure
                                    that the hand-off writes beside each partition's view
                                    (``pec_lane_fast_hold_share.txt`` and so on); a chip that
                                    times with the views adds it to its hold uncertainty at
                                    the partition's ``clk`` pin, as the top's repair does. The
                                    top's own view has the same omission, and its share is not
                                    measured
Slew dependence of setup and hold   scalar values, although inside a lane each picosecond of
                                    input slew costs about a quarter of a picosecond of
                                    setup at SS
Pin limits of the top               none (the partitions' views limit data inputs to 50 ps
                                    and outputs to the load that their drivers can still
                                    take, at least 84.5 fF in the lane and 91.8 fF in the
                                    history)
Power                               none
Antenna data                        none, because the kit's technology LEF has no antenna
                                    rules and the flow made no antenna repair
Routing over the block              blocked on M1 to M9 by the top's view, and by a
                                    partition's view on M1 to M5 and on M6 between its bands
==================================  ==========================================================

The top's view is written with the partitions' views of the same revision
and corner in place of their netlists. Flat timing across the levels
meets setup and hold in both revisions in run 031 (section 10).

The three SPEF files of a level are sign-off's extraction. The kit's
extraction rules have one corner, so the three files are identical, and
the corners differ only in the cells' Liberty. In the top's SPEF of run 015
two names of a cloned clock gate (``clone_1_u_command/_984_`` and
``clonenet_1_u_command/_492_``) hold an unescaped hierarchy divider, and a
SPEF reader leaves those nets without parasitics. The top's Liberty view
is written from the flow's extraction, which has the same two names.

8.2 Memory macros
-----------------

The 24 memory macros are models of the kit, with typical-only Liberty views
and no layout. The consequences for the chip are listed below.

* Timing on the macros' pins uses the typical view at all corners, with a
  10% derate on the macro cells. Paths through a macro are estimates, in
  the partitions' sign-off and in the views that rest on it.
* The macros' cells in the GDS are empty. DRC and LVS were run without
  their layout, and the chip must merge the real memories' layout.
* The macros' power rests on the typical view at all corners.
* Simulation uses the project's behavioural models of the macros, with the
  macros' pin names (section 5 of *Cloquet-PEC dose compensator:
  specification*).

9. Hand-off files
=================

``make handoff`` writes the hand-off of every level into
``build/handoff/REVISION``, one folder a level, and ``manifest.sha256``
with the SHA-256 of each file, which ``sha256sum -c manifest.sha256``
checks from that folder. ``REVISION`` is ``base`` by default, or ``eco``.
The files of a level are given in the table below. None of them is
committed.

==========================================  ======================================================
File                                        Source
==========================================  ======================================================
``NAME.gds``                                the flow's final GDS, at the top with the partitions
                                            merged
``NAME.v``                                  the flow's final netlist
``NAME.lef``                                abstract of the routed database
``NAME_slow.lib``, ``NAME_typical.lib``,    timing model at SS, TT and FF
``NAME_fast.lib``
``NAME_slow.spef``, ``NAME_typical.spef``,  sign-off's extraction at SS, TT and FF
``NAME_fast.spef``
``NAME.func.sdc``, ``NAME.shift.sdc``       the constraints of each mode; in the ECO revision,
                                            ``pec_history``'s are followed by the status
                                            outputs' budget (``eco/constraints/
                                            pec_history_status.sdc``), as sign-off reads them
==========================================  ======================================================

The partitions' LEF and Liberty are written with the script that writes the
views the top is built from, and from the same SDC: the functional mode's
without ``set_driving_cell``, and in the ECO revision the history's with its
status outputs' budget. They therefore match the views that the top of
their revision is built from. The run stops with
a message that names the file when a level has no routed database of the
revision, or when sign-off's extraction of it is missing or older than the
database. The ECO revision is read from the flow variant ``eco`` and from
sign-off's folders ``NAME_eco``. ``HANDOFF_LEVELS`` limits a run to some
levels, and ``HANDOFF_THREADS`` sets the threads of each OpenROAD session
(2 by default).

10. Open misses
===============

The base revision is signed off (run 031). The ECO revision's top is open
on one item of the sign-off pending list, given in the table below.

==========================  ==========================================================
Item                        Figure
==========================  ==========================================================
ECO mutants                 23 of 30 mutants caught over all modules against 26, 18 of
                            20 in control logic (which passes); the seven survivors are
                            reached by no legal stimulus (verification notes section
                            10.6), and the command did not try them for equivalence on
                            this revision. A ``tool:`` row since run 021, with 23
                            of 30 again in run 031.
==========================  ==========================================================

The SDC of each mode times the ports from the register nearest the mean
clock arrival (section 4). The top's repair chooses that register on the
routed parasitics, as sign-off does, and repairs setup to 30 ps. In run
031 the worst setup at SS is +36.0 ps in the base revision and +36.8 ps
in the ECO revision, at the pixel outputs behind
``u_stream_out/port_slot``; hold at FF is +6.2 ps and +6.1 ps.

Flat timing across the levels agrees: in the base revision setup +37.0 ps
at SS and hold +1.5 ps at FF (a lane's output into the top, both modes);
in the ECO revision setup +38.9 ps at SS and hold +1.5 ps at FF.

The top's clock-pin slew is 55.18 ps at TT in the base revision and
55.41 ps in the ECO revision, against 60 ps. Sign-off's static drop at
the top is 1.81% on VDD in the base revision and 1.82% on VDD in the ECO
revision, against 2% (section 5.1).

The partitions' views carry scalar setup and hold values at their
pins (section 8.1), so chip timing with the delivered views does not
show paths inside a partition; flat timing is the project's check of
them.
