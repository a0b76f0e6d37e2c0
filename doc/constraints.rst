=========================================
Cloquet-PEC dose compensator: constraints
=========================================

1. Constraints
==============

Each level of the block has one SDC file for each of its two modes. The
flow and the sign-off read the same files, from the project's root, in
picoseconds and femtofarads. The files are listed in the table below.

==================  ========================================  ======================================
Level               Functional mode (``func``)                Scan shift mode (``shift``)
==================  ========================================  ======================================
``pec_top``         ``constraints/pec_top.func.sdc``          ``constraints/pec_top.shift.sdc``
``pec_lane``        ``constraints/pec_lane.func.sdc``         ``constraints/pec_lane.shift.sdc``
``pec_history``     ``constraints/pec_history.func.sdc``      ``constraints/pec_history.shift.sdc``
==================  ========================================  ======================================

In ``func`` the ports ``scan_en`` and ``test_mode`` are held at 0 by case
analysis, and in ``shift`` both are held at 1. The partitions have no
``test_mode`` port. Each file is complete in itself and sources only the
sign-off's ``/opt/signoff/sdc.tcl``, because the flow copies the SDC into its
results folder before reading it.

2. Clocks
=========

The clocks of each mode are given in the table below. The partitions have
``clk`` only. In ``shift`` both clocks come from the tester at 100 MHz.

=========  ======  ===========  ==================  =================
Clock      Mode    Period (ps)  Setup uncertainty   Hold uncertainty
=========  ======  ===========  ==================  =================
``clk``    func    941          30                  8
``hclk``   func    2,500        75                  8
``clk``    shift   10,000       30                  8
``hclk``   shift   10,000       75                  8
=========  ======  ===========  ==================  =================

The core period of 941 ps is 0.02% shorter than 1.0625 GHz. The periods are
written as numbers in ``create_clock``, because the flow takes the synthesis
target from the first ``-period`` of the file.

Cell and net delays are derated by 5%, early and late, on the whole design.
The memory macros have a typical Liberty view only, so their cell delays take
10% instead (``fakeregfile_32x46`` and ``fakeram7_64x256`` in the lane,
``fakeregfile_128x64`` in the history). Timing on their pins is therefore an
estimate.

Clocks are ideal until the tree is built. Once ``::clock_tree_built`` is 1,
every clock is propagated, and each port budget is counted from the mean
clock arrival at the level's registers. The command ``at_mean_arrival`` of
the sign-off's ``sdc.tcl`` names the register nearest that mean as the
reference pin of every port delay. The flow therefore sources the SDC a
second time after clock tree synthesis, with ``::clock_tree_built`` set,
ahead of timing repair.

3. Drivers and loads
====================

Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_L``, and every
output carries 5 fF. This is the specification's model at the top, and the
partitions use the same model for the top's repeaters and wires next to
their pins.

A partition's timing views for the top are written from the partition's SDC
without its ``set_driving_cell`` lines, because ``write_timing_model`` adds
the driver's delay to every arc of a view. The setup and hold values of a
view are therefore those of an ideal edge at the pin.

The views carry limits at the partitions' pins, so that the top's repair and
sign-off judge every pin. Each data input allows 50 ps of slew. Inside the
lane, a slow edge at the inputs costs setup as the table below gives it,
read on run 015's final lane with its SS parasitics and the views' SDC, about
a quarter of a picosecond for each picosecond of slew. At 50 ps the views'
values therefore hold within about 13 ps at SS, and the partition's own runs,
which drive the pins with ``BUFx2_ASAP7_75t_L``, saw 16 to 29 ps into 5 to
10 fF.

===================  ==============================
Input slew (ps)      Worst setup slack from inputs
===================  ==============================
0                    +76.6 ps
40                   +67.8 ps
80                   +54.7 ps
160                  +30.0 ps
320                  \-2.1 ps
===================  ==============================

Each output allows the load that its driving cell inside the partition can
still take, that cell's Liberty ``max_capacitance`` less the pins and wire
that it drives inside: at least 84.5 fF in the lane and 91.8 fF in the
history. The top's SDC holds every other pin to 320 ps
(``set_max_transition``), the library's own limit, which also bounds the
edges that the partitions' outputs drive.

4. Top-level port budgets
=========================

The port delays of the top are the specification's limits. Each is counted
from the mean clock arrival, and the minimum delay of every port is 0 ps. The
table below gives them with the time left inside the block, which is the
period less the setup uncertainty and the port delay.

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
====================================  ======  ==========  ===========  ===========

Every one of these ports is registered inside the top, except
``pix_out_valid`` and ``pix_out_data``, which pass one 2:1 select after the
two output slots. ``pix_in_valid`` and
``pix_out_ready`` reach handshake registers alone and no clock-gate enable,
because a gate's clock arrives about 190 ps ahead of the mean and its enable
needs 62 ps of setup (runs/011). The specification's delays apply in both modes, because they
describe the neighbouring blocks and not the period.

The scan ports take 30% of their clock's period. The shift mode gives them
3 ns of 10, which is the project's budget. In ``func`` the chains are idle,
but the ports keep the same share (283 ps of ``clk`` for chains 0 to 7,
750 ps of ``hclk`` for chains 8 and 9) so that they need no exception and
the flow repairs hold at the chain ends with the functional paths.

5. Partition port budgets
=========================

5.1 Rule
--------

Every partition port is registered inside the partition, next to its pin.
Between a partition and any other register the top adds a pipeline register
where the path would cross more than about 150 um. A path into or out of a
partition therefore holds one register inside the partition, at most 150 um
of the top's wire, and one register of the top or of a neighbouring lane.

5.2 Path estimates
------------------

The delays of such a path at the slow corner (SS, 0.63 V, 100 C, LVT cells)
with the 5% late derate are estimated in the table below. The wire is
repeated every 50 um on M5 (19 ohm/um and 0.17 fF/um from the kit's
layer values).

==========================================================  ===========
Element                                                     Delay (ps)
==========================================================  ===========
Register clock to output, ``SDFHx1`` into 1.5 fF             61
Three repeated segments of 50 um, ``BUFx4`` each             155
Repeater at the receiving end, ``BUFx2``                     28
Register setup, ``SDFHx1`` data input                        28
Register to register over 150 um                             272
Port buffer, local wire and setup inside a partition         65
Register, local wire and port buffer inside a partition      100
==========================================================  ===========

5.3 Budgets
-----------

Every input and output of ``pec_lane`` and ``pec_history`` has a budget of
600 ps in both modes, counted from the partition's mean clock arrival, with a
minimum of 0 ps. The scan ports take 3,000 ps instead in ``shift``. The port
groups are listed in the table below.

===============  ======================================  ======================================  =====
Partition        Inputs                                  Outputs                                 Edge
===============  ======================================  ======================================  =====
``pec_lane``     ``rst_n``, ``cfg_*``, ``pix_in_*``,     ``pix_out_*``, ``scan_out``             S
                 ``scan_in``
``pec_lane``     ``hist_level_valid``, ``hist_level``    ``hist_req_*``, ``hist_dose*``          N
``pec_lane``     ``halo_w_in_*``, ``halo_e_in_*``        ``halo_w_*``, ``halo_e_*``              W, E
``pec_history``  ``rst_n``, ``cfg_*``, ``seq_start``,    ``seq_pass_done``, ``seq_clear_done``,  S
                 ``seq_clear``, ``hist_req_*``,          ``hist_level*``, ``scan_out``
                 ``hist_dose*``, ``scan_in``
===============  ======================================  ======================================  =====

An input budget of 600 ps leaves the partition 941 - 30 - 600 = 311 ps from
its pin to the port register, and an output budget of 600 ps leaves it the
same 311 ps from the port register to its pin. The table below checks the
three kinds of path against the estimates of section 5.2.

=====================================  ====================================  ======================================  ======
Path                                   Outside the partition                 Inside the partition                    Spare
=====================================  ====================================  ======================================  ======
Top register into a partition          61 + 155 = 216 ps of 600              65 ps of 311                            630 ps
Partition out to a top register        155 + 28 + 28 = 211 ps of 600         100 ps of 311                           600 ps
Lane to lane (halo, 12 um channel)     about 35 ps of the 911 - 2 x 311      100 ps and 65 ps of 311 each            711 ps
                                       = 289 ps left between the lanes
=====================================  ====================================  ======================================  ======

Both sides keep more than half of their share, so a partition that meets
its budgets joins the top without a new split. The minimum of 0 ps makes
every receiving register responsible for its own hold, and a partition
repairs hold at its inputs alone. The top adds hold delay only where one of
its registers is clocked earlier than the partition's registers by more than
its own clock-to-output and wire delay.

``cfg_lane`` is tied by the top to the lane's index. It is timed like the
other inputs and has no case analysis, so the same SDC serves all four lane
instances.

6. Crossings and asynchronous inputs
====================================

``clk`` and ``hclk`` are asynchronous, and every signal between them passes
the two-flip-flop synchronizer ``pec_sync`` or is held stable and qualified
by one (interface document, section 5). No clock groups are declared. Every
path between the two clocks keeps a bound, and no path loses its setup check
without one. The exceptions of the top are listed in the table below. The
partitions have none.

===================================================  ==============  =========  ============================================
Exception                                            Modes           Bound      Reason
===================================================  ==============  =========  ============================================
``set_max_delay -ignore_clock_latency``,             func, shift     941 ps     A Gray-coded count and a value captured
``clk`` to ``hclk`` and ``hclk`` to ``clk``                                     under a synchronized strobe must settle
                                                                                within one core period
``set_false_path -hold``, between the clocks         func, shift     \-         Asynchronous clocks have no hold relation
``set_max_delay -ignore_clock_latency`` from         func, shift     941 ps     Asynchronous pin into the core reset
``rst_n``                                                                       synchronizer, one core period
``set_max_delay -ignore_clock_latency`` from         func, shift     2,500 ps   Asynchronous pin into the fabric reset
``hrst_n``                                                                      synchronizer, one fabric period
``set_false_path -hold`` from ``rst_n``, ``hrst_n``  func, shift     \-         Asynchronous pins have no hold relation
===================================================  ==============  =========  ============================================

One core period is the shorter of the two periods, so the same bound serves
both directions. A command's operands are launched no later than its request
toggle, and the core acts on the toggle at least one ``clk`` period after
its first synchronizer stage has sampled it, so operands bounded to one core
period are stable when the core captures them. The pass count crosses in
Gray code, and a bound of one source period keeps its bits from skewing into
the next count.

In ``shift`` the bounds of ``func`` stay in force. With ``test_mode`` at 1
the reset pins reach the registered reset fan-out directly, and the bound
from each pin covers that path too. The reset pins carry an input delay of
0 ps on their own clock only so that the bound has a timed start.

7. Sign-off use
===============

The sign-off reads these files for the checks ``sdc``, ``constrained``,
``exceptions``, ``slack`` and ``clocks``. Its configurations must give the
partitions' budgets of section 5.3, and at the top the scan budgets and the
shift-mode budgets of section 4, as ``[[timing.port]]`` entries beside the
specification's locked limits.

The early run (``signoff run --early``) was made on the placed databases of
both partitions and on a synthesized netlist of the top, with the partitions
as black boxes there, and passed ``sdc``, ``constrained`` and ``exceptions``
in both modes. Paths through the partitions at the top, the budgets against
a built clock tree, the reference pins and the slack are judged by the whole
run only, which has not been made yet.
