==========================================
Cloquet-PEC dose compensator: verification
==========================================

1. Testbench
============

The testbench ``pec_tb`` drives ``pec_top`` as instance ``dut`` through its
top ports only. It is written from the specification and the interface
document, and every response is checked against them or against the expected
data of a case file. It builds with Verilator 5 (``--binary --timing``) and
with Icarus Verilog 13 (``-g2012``). It overrides no parameter, uses no DPI,
writes no file and refers to nothing inside ``dut``.

``clk`` runs at the period given by ``+period_ns``. ``hclk`` runs at 2.5 ns
from a start phase set by the seed. The two periods have no short common
multiple, so the phase of ``hclk`` drifts through the whole ``clk`` cycle in
every run. Both resets are low at power-on. ``hrst_n`` rises after ten
``hclk`` cycles and ``rst_n`` eight ``clk`` cycles later, and the run goes on
once STATUS reads busy, pending and core_reset at 0. ``scan_en``,
``test_mode`` and ``scan_in`` are held at 0.

The testbench runs the three processes listed in the table below.

===============  =====  ===========================================================
Process          Clock  Function
===============  =====  ===========================================================
Pixel streams    clk    Drives ``pix_in`` and ``pix_out_ready`` with the run's
                        patterns and checks both streams.
AHB-Lite master  hclk   Carries out transfers in order, back to back where asked,
                        and checks each response.
Sequence         none   Reads the case file, runs the directed checks and the case,
                        and polls STATUS during every job.
===============  =====  ===========================================================

Outputs are sampled at the clock edge before the design's registers update,
and inputs change after the edge. Every failure prints a line that begins
with ``BENCH FAIL``, and a run stops after five of them. A run that meets
every check ends with ``BENCH PASS``.

2. Case files
=============

The stimulus and the expected data come from ``tests/cases/NAME.case``,
written by ``model/gen_cases.py`` from the reference model. A case file holds
one command per line and begins with a comment line that names its generator.
Text from ``#`` to the end of a line is a comment and blank lines are ignored. Hexadecimal fields carry no prefix, and N is
decimal. A line that does not parse, or a file without ``end``, fails the run
before the resets are released.

The commands are listed in the table below.

==============================  ===============================================================
Command                         Action
==============================  ===============================================================
``write ADDR DATA RESP``        Word write. RESP (OKAY or ERROR) is checked, and one idle
                                cycle follows.
``write_b2b ADDR DATA RESP``    As ``write``, with the address phase driven in the data phase
                                of the previous transfer.
``read ADDR DATA MASK RESP``    Word read. The read data AND MASK must equal DATA, and RESP
                                is checked.
``wait_idle``                   Polls STATUS until busy reads 0, for at most 300,000 ``clk``
                                cycles.
``in HEX40``                    Appends one input beat of 160 bits, most significant digit
                                first.
``out HEX40``                   Appends one expected output beat.
``run``                         Writes START, which must get OKAY, drives the queued input
                                beats, checks every output beat in order and ends when both
                                queues are empty and STATUS reads busy 0.
``measure``                     The next run is driven at full rate and prints its figures
                                (section 4.4).
``core_reset_after N``          In the next run ``rst_n`` is held low for 16 ``clk`` cycles
                                once N output beats are checked. The rest of the run's beats
                                are dropped, and the run ends when busy reads 0.
``fabric_reset_after N``        In the next run ``hrst_n`` is held low for 6 ``hclk`` cycles
                                once N output beats are checked. The run must complete with
                                every beat.
``end``                         Last line of every file.
==============================  ===============================================================

The input beats of a run must number P x R x 32 for the R and P written
before it, and the expected beats must number the same. The heat is undefined
after a core reset, so every case clears the heat after a reset and before
its first run.

3. Runs
=======

3.1 Plusargs
------------

A run simulates one case file with the plusargs in the table below. The
sign-off appends ``+period_ns`` to every run.

===============  ======================  ==============================================
Plusarg          Values                  Effect
===============  ======================  ==============================================
``+case=``       case name               Reads ``tests/cases/NAME.case``.
``+gaps=``       none, random, burst     Pattern of ``pix_in_valid`` (default none).
``+ready=``      high, random, long      Pattern of ``pix_out_ready`` (default high).
``+seed=``       integer                 Seeds both patterns and the ``hclk`` phase
                                         (default 1).
``+period_ns=``  ns                      ``clk`` period (default 0.941).
===============  ======================  ==============================================

With random gaps ``pix_in_valid`` is high in 70% of cycles, and it may fall
while a beat waits, as the interface allows. Burst gaps hold it low for 20 to
99 cycles before the first beat of every pass after the first, for 1 to 40
cycles before half of the row starts and for 1 to 20 cycles before a quarter
of the last beats of rows. Elsewhere 5% of beats wait 1 to 3 cycles, which
gives the pattern 1, 0, 0, 0, 1, and 1% wait 10 to 59 cycles.

Random ready is high in 75% of cycles. Long ready drops it for 40 to 299
cycles once in about 256 cycles and for 1 to 3 cycles once in 16. It also
drops it for 200 cycles when the job has 24 input beats left, so the sink is
held across the end of the job and its flush. The source holds
``pix_in_valid`` low for the first 32 cycles of each 40 to 299 cycle drop, so
the FIFO's room fills late in the stall and at full rate.

Once a job has accepted its last beat, ``pix_in_valid`` stays high with
random data until the next job's beats are queued, so that any extra
acceptance shows. The first beat of a job is offered before its START.
Before the offered data change, ``pix_in_valid`` is dropped for one cycle, so
the data are held whenever a beat waits.

3.2 Run list
------------

The twelve runs are listed in the table below.

============  ===================================================  ==================================================
Run           Plusargs                                             Case
============  ===================================================  ==================================================
workload      ``+case=workload``                                   Several passes at full rate, with the figures of
                                                                   section 4.4.
gaps          ``+case=gaps +gaps=random +ready=random +seed=2``    Random gaps and random ready.
bursts        ``+case=gaps +gaps=burst +ready=long +seed=3``       The same case with burst gaps and long ready
                                                                   drops.
r512          ``+case=r512``                                       Tallest field, R = 512.
tables        ``+case=tables``                                     Table commits and their lookups.
regs          ``+case=regs``                                       Register map, ERROR rules and back-to-back
                                                                   writes.
core_reset    ``+case=core_reset``                                 Core reset in mid-job, then a clear and a new job.
fabric_reset  ``+case=fabric_reset``                               Fabric reset in mid-job. The job completes.
saturation    ``+case=saturation``                                 Heat at 65,535 and levels at 63.
edges         ``+case=edges``                                      Kernel ties and thresholds.
heat_rule     ``+case=heat_rule +gaps=random +seed=4``             Doses at span and tile-row ends with random gaps.
fine_levels   ``+case=fine_levels +ready=random +seed=5``          Eight jobs with every weight 2^k and LEVEL_SHIFT
                                                                   k, small heat, so every heat bit moves a level.
============  ===================================================  ==================================================

Every run begins with the directed checks of section 5, and the checks of
section 4 apply to every run. The twelve runs take about 4 s together on the
build machine, against a budget of 40 s.

4. Checks
=========

4.1 Pixel streams
-----------------

The stream checks are listed in the table below. They are made at every
``clk`` edge.

==================  ===================================================================
Check               Rule
==================  ===================================================================
Output data         Every output beat equals the next expected beat. A mismatch names
                    the beat, its pass, row, stream group and lanes.
Extra output        ``pix_out_valid`` must be low when no expected beat is left and
                    when no job runs.
Output hold         ``pix_out_data`` must not change while ``pix_out_valid`` is high
                    and ``pix_out_ready`` is low.
Input window        ``pix_in_ready`` may be high only from the START response until
                    the last of the job's P x R x 32 beats is accepted.
Full rate           In a measured run ``pix_in_ready`` must stay high from the first
                    accepted beat to the last.
Room                While ``pix_out_valid`` is high and ``pix_out_ready`` low,
                    ``pix_in_ready`` must not rise again once it has been low with
                    beats of the job left. The check starts on the 17th cycle of the
                    stall, to allow for the credit of the last beat taken.
Progress            A job with beats outstanding must move a beat at least once in
                    20,000 ``clk`` cycles, and busy must read 0 within 20,000 cycles
                    of its last beat.
Unknown values      ``pix_in_ready`` and ``pix_out_valid`` must be 0 or 1.
Watchdog            A run fails at 2 ms of simulated time.
==================  ===================================================================

4.2 AHB-Lite
------------

Every transfer carries its expected response, and read data are compared
under a mask. An OKAY response must take no wait state. An ERROR response
must take two cycles, ``ahb_readyout`` low with ``ahb_resp`` high and then
both high. A wait state is accepted only for a transfer whose address phase
is sampled within three ``hclk`` edges after ``hrst_n`` rises, and a data
phase longer than 32 ``hclk`` cycles fails. While ``hrst_n`` is low,
``ahb_readyout`` must be high and ``ahb_resp`` low from the fifth ``hclk``
edge on.

4.3 Status
----------

Every STATUS read is checked against the rules in the table below.

============  ========================================================================
Field         Rule
============  ========================================================================
Unused bits   Read 0.
pending       Never 1 with busy 0.
done_count    Unchanged while a command is pending. One more once busy and pending
              read 0 after an accepted command. Unchanged when a core reset discards
              the command. 0 after a fabric reset, also once a job that the reset
              interrupted has ended.
============  ========================================================================

During every job STATUS is read back to back, and each read is held to the
rules in the table below.

===========  ========================================================================
Field        Rule
===========  ========================================================================
busy         1 while beats of the job remain to be accepted.
pending      1 while beats of the job remain to be accepted, except after a fabric
             reset.
passes       Never decreases within a job. Never exceeds the passes whose beats, and
             the 67 beats after them, were accepted. Reads P after the job.
===========  ========================================================================

The START of every run is followed at once by a write of ROWS, which must get
ERROR, and then by a STATUS read, which must show busy and pending.

4.4 Figures
-----------

A measured run prints the figures in the table below. ``cycles`` is printed
by every run.

=====================  =================================================================
Figure                 Definition
=====================  =================================================================
throughput_gpix_s      Output pixels of the job divided by the time from its first
                       output beat to its last plus one ``clk`` period (Gpixel/s).
fill_cycles            ``clk`` cycles from the START response to the first output beat.
flush_cycles           ``clk`` cycles from the last input beat to the last output beat.
measure_start_ns       Time of the first output beat, for a power window.
measure_end_ns         Time of the last output beat.
cycles                 ``clk`` cycles of the whole run.
=====================  =================================================================

4.5 Resets
----------

``rst_n`` falls 0.3 ``clk`` period after an edge and rises 16 cycles later.
From the fifth ``clk`` edge after the fall until the next START,
``pix_in_ready`` and ``pix_out_valid`` must be low. Beats that cross the
first four edges belong to the dropped part of the run and are not checked.
``pix_in_valid`` stays high throughout, so a beat offered in the first cycle
after ``rst_n`` rises must not be accepted. A START with its address phase in
the first ``hclk`` cycle after the rise must get ERROR. STATUS must then read
busy, pending and core_reset at 0 within 2,000 ``clk`` cycles, with
done_count unchanged and passes at 0. The case's next START, after its clear,
must complete normally.

``hrst_n`` falls a quarter ``hclk`` period after an edge and rises 6 cycles
later. In mid-job a write of ROWS has its address phase at the first
``hclk`` edge after the rise. It must wait at least one cycle and, while
beats of the job remain, get ERROR. ROWS must then read 64, a COMMIT must get
ERROR and STATUS must read busy 1 and pending 0. The job must complete with
every beat.

5. Directed checks
==================

Some cases cannot be written in a case file. They run at the start of every
run, after the power-on reset and before the case, in the order of the table
below.

====  ===========================================================================
Step  Check
====  ===========================================================================
1     Every word address from 0x00 to 0xFC is read. Registers read their reset
      values, and unmapped addresses give ERROR for reads and writes. Writes to
      ID and STATUS give ERROR.
2     All ones written to every RW register read back as its field. Weights of
      taps 5 to 8 read 0.
3     Sizes 0, 1 and 3 to 7, and addresses with ``ahb_addr[1:0]`` of 1 to 3, give
      ERROR for reads and writes of ID, START, CLEAR, EDGE and TABLE3, with no
      effect.
4     IDLE and BUSY transfers with ``ahb_sel`` high get OKAY with no wait state
      and no effect. A NONSEQ write with ``ahb_sel`` low has no effect. A SEQ
      write is carried out.
5     START gets ERROR with R of 48, 72 or 16, or with P of 0, each written in
      the transfer before it.
6     A CLEAR is followed back to back by a STATUS read, which shows busy and
      pending, and by writes of CLEAR, EDGE, TABLE0, WEIGHT0, DENSITY3, SHIFTS,
      ROWS, PASSES, START and COMMIT, which all get ERROR with no effect.
7     A COMMIT with lane mask 0 is followed back to back by a TABLE0 write and a
      second COMMIT, which get ERROR, and TABLE0 keeps its value. A COMMIT
      followed by a CLEAR gives ERROR for the CLEAR. done_count then reads 3.
8     A write of EDGE and a read of ID each have their address phase at the
      first ``hclk`` edge after ``hrst_n`` rises. A write of EDGE has its
      address phase at the second edge with ``ahb_ready`` forced high, as a
      default slave on a bus with several slaves would drive it. Each must wait
      at least one cycle. A write that gets OKAY must read back, and one that
      gets ERROR must leave EDGE at 32.
9     A last fabric reset returns the registers and done_count to their reset
      values for the case.
====  ===========================================================================

6. Review coverage
==================

The findings of the design review are covered as listed in the table below.

====  =======================================================================
Item  Coverage
====  =======================================================================
R1    heat_rule, r512 and saturation against the model, with TAPS = 3 only.
R2    heat_rule and gaps against the model.
R3    gaps, bursts and heat_rule, with gaps at row ends and pass boundaries.
R4    workload (throughput and the full-rate check) and bursts (long drops).
R5    bursts, with ``pix_out_ready`` low across the end of the job.
R6    workload.
R7    fabric_reset (section 4.5) and directed step 8 in every run.
R8    core_reset and fabric_reset, with a command in flight.
R9    regs, directed steps 5 to 7, the START check of every run, and the
      COMMIT after the fabric reset in fabric_reset.
R10   STATUS polled back to back during every job, over several passes in
      workload.
R11   Not a testbench item. The lane's placement and global route cover it.
S1    Every run, by the input window and the counted beats.
S2    regs and directed steps 5 and 7.
S3    Every run, by the STATUS read after START and the polling.
S4    workload and heat_rule against the model.
S5    Directed step 8.
S6    gaps, bursts and heat_rule against the model.
====  =======================================================================

7. Limits
=========

TAPS is 3 in the RTL and the testbench overrides no parameter, so the TAPS = 5
case of finding R1 is not run. A crossing that is not in Gray code cannot show
in a zero-delay simulation, so the passes check of finding R10 catches a
wrong count but not a torn one, and the crossings check of the sign-off
covers the rest. The first ``clk`` edge after ``rst_n`` falls and the first
four ``hclk`` edges after ``hrst_n`` falls are not checked.

Scan is not exercised here. The scan shift simulation is a separate script.

8. Mutants
==========

``signoff run signoff/pec_top.toml --only mutants`` (the default draw) catches
27 of 30 mutants over all modules and 18 of 20 in control logic. The first
draw left 25 of 30, and its survivor in the weighted sum (a heat bit stuck
under one weight bit) was answered by the run ``fine_levels``. The survivor
in the room compare of ``u_stream_in`` is caught by the room check of section
4.1 in the run ``bursts``. With bit 1 of the sum inverted, the compare refuses
a beat at a sum of 29 and admits one at 30 and 31, so ``pix_in_ready`` falls
for one cycle and rises again while no beat leaves the FIFO, and the run fails
49 cycles into a stall.

The full sign-off run of the top on the frozen RTL (runs/013) drew the same
five survivors. They change nothing at the ports in a two-state simulation
with resets of the specified length. The reasons in the table below rest on
the RTL and on probes of internal signals in these runs, not on a proof.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no run fails
   * - ``u_lane0.u_queue``: entry written without a push
     - The entry at the write pointer is read only when the queue holds 16
       levels. A request leads its lookup by three beats and the flush leaves
       three levels, so the queue never holds more than three, and the extra
       write lands in a free entry that the next push writes again before it
       is read. Probes show a largest count of 3 in every lane and run.
   * - ``u_lane0.u_table``: chip enable held high
     - The table is read in every cycle, and each lookup still issues its
       read in the cycle after the pop, so the word selected for a valid
       group is unchanged. A probe finds the every-cycle read equal to the
       table word at every lookup of every run.
   * - ``u_reset.core_reset_delay[0]`` stuck at 0
     - ``core_reset_late`` never rises, so a core reset clears neither the
       acknowledge toggle nor the Gray pass count. The pass count loads 0 in
       the first cycle after the reset, and ``ack_seen`` follows the toggle,
       so no port changes from zeros, ones or random values. In four-state
       simulation the toggle is never initialized and STATUS reads unknown
       bits. The run ``regs`` in Icarus with the change applied fails at the
       first STATUS read, and so does ``check-xprop`` (section 9), but the
       mutants are simulated in two states, so it stays a survivor.
   * - ``u_lane3.u_input``: reset of the input delay's valid bits lost
     - During a core reset zeros are shifted in, so the six-stage line is
       empty after seven cycles, and ``rst_n`` is held low for at least ten
       ``clk`` cycles. Only a shorter reset, which the specification
       excludes, could show it.
   * - ``channel[3]`` request: fetch slot select held
     - A tap read issued after its fetch cycle takes the fill slot from the
       current span count, which differs from the held one only three cycles
       after the fetch at the earliest. With TAPS = 3 the C read goes out
       within two cycles, because the accumulate reads at most two of any
       four consecutive cycles. Probes count up to 438 reads per run issued
       one or two cycles after the fetch, and none later.

The room check's 16-cycle allowance is chosen for the test, because the
specification gives no figure for the latency of the ready loop (the RTL's
is three cycles). The survivor is caught by the run ``bursts`` only.

9. Own checks
=============

The checks in ``checks/`` cover what the sign-off command does not measure.
Each exits with an error on a miss and whenever it cannot judge (a missing
tool, file or report section, or an unparsed line), and each was seen to
fail once on a bad input. ``make checks`` runs all of them, and ``make
signoff`` runs them after the command. They are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - What it runs and compares
     - Bound
   * - ``check-scan``
     - Writes the netlist of the newest of each level's final and placed
       databases and builds it with Verilator on cell models read from the
       kit's Liberty files. A pseudo-random pattern is shifted through every
       chain at 100 MHz with ``scan_en`` and ``test_mode`` at 1. Each output
       must equal its input delayed by a whole number of cycles, inverted
       when that number is odd, because every scan flip-flop drives the
       chain from QN, and the lengths must add up to the level's scan
       flip-flops. At the top each partition stands as two stages on each
       of its chains.
     - every chain
   * - ``check-xprop``
     - Simulates the RTL of ``pec_top`` in Icarus with four-state values,
       both clocks at their functional periods and every input idle. From
       the eighth ``clk`` edge and the fifth ``hclk`` edge, through the
       resets and 400 ``clk`` cycles after ``rst_n`` rises,
       ``pix_in_ready``, ``pix_out_valid``, ``scan_out``, ``ahb_readyout``
       and ``ahb_resp`` must never be unknown, and a STATUS read 200
       ``clk`` cycles after ``rst_n`` rises must return no unknown bit. Other
       data outputs are not judged. With bit 0 of the core reset delay stuck
       at 0, STATUS reads four unknown bits and the check fails.
     - no unknown
   * - ``check-heating-loop``
     - Runs the workload and heat_rule runs in Icarus with probes in every
       lane and history channel. It measures the cycles from a corrected
       group on ``pix_out`` to its dose on ``hist_dose``, from the dose to
       the accumulate add stage, and from a tap word read to the first table
       address register whose level used that word. A tap read in a dose's
       add-stage cycle forwards the dose, so the loop is the first two
       figures plus the shortest observed third.
     - 16 cycles
   * - ``check-throughput``
     - Runs the workload run in Icarus at the period of the first clock in
       ``design.json``. The run must pass, and its throughput figure is
       compared with the bound.
     - 34.0 Gpixel/s
   * - ``check-utilization``
     - Standard-cell area over the core less the macros (less the hardened
       blocks at the top), taps and tie cells counted, fill and decap left
       out. The outline is held to its configuration and to 1.6:1 or 1:1
       within 0.5%.
     - 70%
   * - ``check-slvt``
     - Instances whose master is an SLVT cell over all standard-cell
       instances of the level, fill, decap and taps left out. A master of
       unknown threshold voltage fails the check.
     - 35%
   * - ``check-channels``
     - Every channel between two hardened blocks that face each other with
       no third block between them, from the placed boxes in the top
       database.
     - 12 um
   * - ``check-m6``
     - In each routed partition, every M6 signal wire, via landing and pin
       takes the tracks on which a minimum-width wire would break the
       spacing to it. The share of M6 track length left free is compared
       with the bound. It fails while no routed database exists.
     - one third
   * - ``check-flat-timing``
     - Links the final netlists of ``pec_top``, ``pec_lane`` and
       ``pec_history`` into one design and reads each level's extracted
       parasitics, a partition's once under each of its instances. Both
       modes are timed at SS with maximum RC and at FF with minimum RC, one
       session each, with the top's SDC, propagated clocks and the macros'
       10% derate. A loaded net without parasitics, an unclocked or
       unconstrained endpoint, or a level without a final database fails
       the check. The worst path into every endpoint that a partition's
       data port reaches is reported for each partition and direction.
     - 0 ps setup and hold
   * - ``check-port-skew``
     - In the same flat view, in ``func`` at both corners, every ``clk``
       register that launches onto a partition's data port is paired with
       every register that captures from it, and the skew is the difference
       of their mean clock arrivals. Each partition's insertion delay is
       reported from its clock port. The bound is the smallest spare that
       the port budgets leave outside a partition, 289 ps between two lanes
       less 35 ps of wire. Hold across a boundary is left to the flat
       timing.
     - 254 ps
   * - ``check-ir-partition-pins``
     - The top grid's static drop at every partition's supply pins. Each
       partition draws, at every M5 to M6 via of its own sign-off ir run,
       the current that its run gives there, and the top's own cells draw
       their sign-off power, on the top's final database with OpenROAD's
       grid analysis. It writes the worst drop of each partition and rail
       for ``check-ir-sum`` and fails on a missing input or a current line
       that does not parse (seen with a cut line of the lane's
       ``VDD.current.csv``).
     - 2% of 0.7 V
   * - ``check-ir-sum``
     - For each partition instance and rail, the top grid's worst drop at
       its pins (``check-ir-partition-pins``) plus the partition's own
       worst drop from its sign-off report, compared with the bound,
       because the drops add. It fails when a drop or a report is missing
       (seen with one rail left out of the drop file).
     - 21 mV (3% of 0.7 V)
   * - ``check-ir-top-cells``
     - Stands in for the top's sign-off ir check, which draws each
       partition's whole current at one node at the partition's centre.
       Reads the voltage of every instance terminal in the top's sign-off
       ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, leaves out the
       five partitions' nodes, and compares the worst drop on the rest. It
       fails when a partition has no node or a line does not parse. The
       drop at the partitions' supply pins is not judged. With one own
       terminal set to 0.660 V it read 5.71% and failed.
     - 2% of 0.7 V

The heating-loop figure is 13 cycles from the corrected group and 12 from
its dose, where the loop table of the specification (section 4.6) counts
11 from the dose. The shortest tap read in these runs was issued one cycle
before its deadline, and the table assumes a read at the deadline. The
forwarding of a dose to a tap read in its add-stage cycle is read from the
RTL and was not exercised by these runs. The throughput figure exceeds the
bound only because the clock is 0.941 ns against 1/1.0625 GHz.

10. ECO revision
================

10.1 Cases and runs
-------------------

The ECO revision is verified with the same testbench, changed by the patch
``eco/tb/pec_tb.patch``, which ``make eco-sources`` applies to the copy of
the sources. The changed testbench reads its cases from ``tests/cases/eco/``
and runs the same twelve runs with the same plusargs, so the revision's
design file needs no run list of its own.

``model/gen_cases.py`` writes both case sets in one run. Every base case is
written again into ``tests/cases/eco/`` from the same seed and stimulus,
with the expected pixels and register reads of the model's ``eco`` option.
The base testbench never reads ``tests/cases/eco/``, so the ECO cases are
not run on the base revision, and the base cases are not run on the ECO
revision. Three ECO cases end with the revision's directed jobs, as listed in
the table below.

===============  ==================================================================
ECO case         Directed jobs after the base jobs
===============  ==================================================================
``edges``        eight jobs of ECO 1 with every pixel an edge, each with 32 of the
                 256 shifts at level 0 and two or three passes of noise, until
                 every (p, s) pair of its shifts has been applied in every pixel
                 slot
``r512``         the worked case of the specification (section 10.4), R = 512 and
                 P = 9, in which lanes 2 and 3 saturate on one beat of tile row 31
``saturation``   the saturation record through a polled clear, a tie of three
                 lanes, a fabric reset in mid-job, idle resets with a read in
                 their first cycle, a saturation on the last dose of a job, a
                 polled idle core reset, a core reset in mid-job, and a job on the
                 heat left by that reset without a clear
===============  ==================================================================

The generator checks each directed job against its purpose in the model and
stops when a job does not saturate, tie or cover as planned. The twelve ECO
runs take about 16 s together on the build machine, most of it in ``r512``
and ``saturation``.

10.2 Testbench change
---------------------

The patch sets the expected ID to 0x5045_4302. It maps SATURATION at 0x14 in
the directed checks, so step 1 reads it as 0 and a write to it must get
ERROR, and step 8 adds a read of SATURATION in the first cycle after a fabric
reset, which must return 0. It adds the case commands in the table below.

=========================================  ==============================================================
Command                                    Action
=========================================  ==============================================================
``saturation BEFORE AFTER``                The next run polls SATURATION (section 10.3). BEFORE and
                                           AFTER are the register's values before and after the job,
                                           in hexadecimal. The generator writes one before every ECO
                                           run.
``core_reset_read ADDR DATA MASK RESP``    With the block idle, ``rst_n`` is held low for 16 ``clk``
                                           cycles, and a read of ADDR has its address phase at the
                                           first ``hclk`` edge after ``rst_n`` rises. It is checked as
                                           ``read``, and the run goes on once STATUS reads busy,
                                           pending and core_reset at 0.
``fabric_reset_read ADDR DATA MASK RESP``  With the block idle, ``hrst_n`` is held low for 6 ``hclk``
                                           cycles, and a read of ADDR has its address phase at the
                                           first ``hclk`` edge after ``hrst_n`` rises. It must wait at
                                           least one cycle and is then checked as ``read``.
``clear_polled OLD``                       CLEAR is written, and SATURATION and STATUS are read in
                                           turn, back to back, until a SATURATION read follows the
                                           first STATUS read of busy 0. OLD is the record before the
                                           clear, and 0 the record after it.
``core_reset_polled OLD``                  With the block idle, ``rst_n`` is held low for 40 ``clk``
                                           cycles (15 ``hclk`` edges). SATURATION and STATUS are read
                                           in turn, back to back, from four ``hclk`` edges before the
                                           fall until 16 edges after the rise. OLD is the record
                                           before the reset.
=========================================  ==============================================================

10.3 Saturation checks
----------------------

During a run that follows a ``saturation`` command, the back-to-back status
polls of section 4.3 read STATUS and SATURATION in turn, and the two polled
commands read them in the same way. The checks on SATURATION are listed in
the table below.

===================  ================================================================
When                 Rule
===================  ================================================================
During the job or    Every read returns BEFORE or AFTER, and never BEFORE again once
the clear            AFTER has been read.
After busy 0         Once a STATUS poll has read busy 0, every SATURATION read returns
                     AFTER, and a final read after the run must return it too.
Across a core reset  A read may also return 0. A read whose address phase is sampled
                     at the eighth ``hclk`` edge after ``rst_n`` falls or later must
                     return 0, and so must every read after a STATUS read of
                     core_reset 1. A read right after the START of section 4.5, and
                     another once STATUS reads core_reset 0, must return 0.
Fabric reset         The rules for the job hold across it.
===================  ================================================================

Each run and each polled command prints how many reads returned BEFORE and
how many AFTER.

10.4 Coverage of the revision
-----------------------------

The requests of the revision are covered as listed in the table below. The
figures come from the generator's notes and from the runs on the patched
sources.

=====================================  ================================================================
Item                                   Coverage
=====================================  ================================================================
Every shift against every pixel        ``edges``: all 8,192 (p, s) pairs in every pixel slot, counted
                                       over the four lanes, and at least 7,989 in every lane and slot
                                       alone; each shift at least 70 times in every lane and slot
Clamp at 0 and 31, and r = 16          ``edges``: at least 4,323, 3,965 and 247 pixels of every lane
                                       and slot
Other rounding rules                   ``edges``: truncation, a wrapped s + 4, halves rounded down and
                                       halves rounded away from 0 change at least 12,649, 492, 2,987
                                       and 1,521 pixels of every lane and slot
Tile saturating mid-pass               ``saturation``: row 36 of pass 9 in the tie job, and the base
                                       job's own first saturation; ``r512``: row 500 of pass 9
Saturation on the last dose of a job   ``saturation``: lane 0, beat 31 of the last row of pass 9, the
                                       only saturating add of its job
Lanes saturating in one cycle          ``saturation``: lanes 1, 2 and 3 on beat 4 of one row, lane 1
                                       recorded, and lane 0 two beats later; ``r512``: lanes 2 and 3,
                                       lane 2 recorded
Every bit of the index at 0 and 1      recorded indices 0x22D, 0x3F, 0x605 and 0x637 in
                                       ``saturation`` and 0x5FA in ``r512``
Flag held across passes and decay      ``saturation``: the base job and the tie job, whose last pass
                                       saturates another tile first
Cleared by CLEAR and by core reset     ``saturation``: a polled clear after the base job, an idle core
                                       reset, a polled idle core reset, and a core reset in mid-job
                                       200 beats after a saturation
Record disarmed after a core reset     ``saturation``: a job without a clear after the mid-job core
                                       reset, on tiles that the macros still hold at 65,535
Read in the first cycle after each     ``core_reset_read`` and ``fabric_reset_read`` in
reset                                  ``saturation``, directed step 8 in every run
Read while the flag crosses            the polls of every ``saturation`` run, for example 3,321 reads
                                       of 0 and 554 of the record in the tie job
Read while a clear is pending          ``clear_polled``: 3 reads of the record and 26 of 0
Read from the eighth edge of a core    ``core_reset_polled``: 3 reads of the record and 15 of 0
reset
Fabric reset in mid-job                ``saturation``: 600 beats into the tie job's last pass
ID of the revision                     directed step 1 and ``regs``
=====================================  ================================================================

A clear cannot meet a saturation at the ports, so the history's rule for that
case (section 10.6 of the specification) is left to its assertion and is not
exercised here. The order of saturations within one cycle is reached through
the stream order, because every lane takes a beat in the same cycle. The
latency of the lanes is compared through the workload's figures, which read
107 fill and 91 flush cycles in both revisions.

10.5 Results on the current patches
-----------------------------------

The cases of section 10.4 first ran on RTL patches that predated the
revision's ID and the armed record. Every run then failed at its first ID
read (0x5045_4301 where the revision's ID is 0x5045_4302), and with that
read set aside ``saturation`` failed with SATURATION at 0x0637_0001 during
the job on the heat left by a core reset, where 0 is expected. With the
patches that follow section 10 of the specification, all twelve runs pass
(``signoff run signoff/pec_top_eco.toml --only design,bench``, 14 of 14
design items and 16 of 16 bench items), and the base revision's bench is
unchanged.

10.6 Coverage and mutants
-------------------------

Coverage and mutants were run on the sources that ``make eco-sources``
builds from the current RTL patches, with the directed jobs of section 10.1,
by ``signoff run signoff/pec_top_eco.toml`` with ``--only coverage`` and
with ``--only mutants``, each with ``-j 2``. Coverage passes with 99.8% of
lines (1,195 of 1,197) and 98.8% of branches (572 of 579). The mutant
figures are given in the table below.

=============  ========  ===  ======
Draw           Caught    Bar  Result
=============  ========  ===  ======
All modules    23 of 30  26   missed
Control logic  18 of 20  14   met
=============  ========  ===  ======

An earlier run, made before the directed jobs were extended and before the
RTL patches were last changed, gave the same figures and the same survivors.
The whole sign-off runs of the ECO top in runs 022 and 023 (``-j 6``) drew
the same 30 mutants and left the same seven survivors; their
``mutants.csv`` files were compared, and differ only in two mutants that
run 022 caught by a failing check and run 023 by a hang.
Three survivors of the full draw and both of the control draw are those of
section 8. The other four are listed in the table below. The command did not
try any survivor for changes that no output uses, because the design is too
large for that analysis, so none of them was replaced.

No legal stimulus makes an output differ for any of the seven, so no case or
testbench check was added, and the full draw misses its bar by three. The
reasons rest on the RTL and on probes. These are counters on internal
signals, added to a scratch copy of the testbench and run with the plusargs
of all twelve runs. They are not part of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no run fails
   * - ``u_lane1.u_window.u_low_far`` macro model: hold path of the read
       register, bit 6 stuck at 0
     - The mutant clears bit 6 of the read data at every edge without a
       read. The window takes the read data only when ``block_valid`` is
       high, and ``block_valid`` is the read enable (``read_valid``) one
       cycle later, so the data it takes always comes from a read. The
       probes find 6,337 cycles in which the held bit is 1, in eight of the
       twelve runs, and ``block_valid`` is low in every one.
   * - ``channel[1]`` request: north tile row clamp stuck
     - With TAPS = 3 only the centre row of tap words is built, so
       ``wanted`` and ``pending`` never hold the north row and ``head``
       never selects the north tile. The probes count 41,740 fetches, 5,986
       of them at tile row 0, where the mutant gives tile row 31, and no
       cycle in which the north row is wanted. Coverage reports the north
       arm of the ``head`` select as never taken.
   * - ``u_lane2.u_select``: bit 1 of the selected shift inverted
     - The apply stage reads bits 7 to 2 of each slot's shift (section 10.2
       of the specification), and bits 1 and 0 have no other load.
   * - ``u_lane0.u_table`` macro model: chip enable stuck at 1 in the write
       condition
     - The wrapper drives the chip enable as the OR of the read and write
       enables, so ``ce_in && we_in`` equals ``we_in`` in every cycle and
       the mutant changes no signal.

The probes give the same picture as section 8 for the other survivors. The
level queue of every lane holds at most three levels in every run. In lane 0
a read of the table in every cycle gives another word than the table word
in up to 6,934 cycles of a run, but in none of the 333,608 cycles whose word
a valid group takes. Of the core resets in these runs, one (in
``saturation``) finds the acknowledge toggle at 1, and the fabric half is in
reset when the toggle's fall reaches it, so the mutant, which keeps the
toggle at 1, changes nothing that is read. The 690 tap reads of
``channel[3]`` that go out after their fetch cycle, all in runs with gaps or
with random ``pix_out_ready``, come at most two cycles after it, and the
fill slot equals the held one at each of them.
