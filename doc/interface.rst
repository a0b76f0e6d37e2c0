=======================================
Cloquet-PEC dose compensator: interface
=======================================

1. Top-level ports
==================

The ports of ``pec_top`` are listed in the table below. Every input and output
of the ``clk`` and ``hclk`` domains is registered inside the block, except
``pix_out_valid`` and ``pix_out_data``, which pass one 2:1 select after the
two output slots that take turns at the port.

=======================  ===  =====  ======  ===========================================
Port                     Dir  Width  Clock   Function
=======================  ===  =====  ======  ===========================================
``clk``                  in   1      \-      core clock, 0.941 ns
``rst_n``                in   1      async   core reset, active low, at least 10 ns
``hclk``                 in   1      \-      fabric clock, 2.5 ns
``hrst_n``               in   1      async   fabric reset, active low, at least 10 ns
``pix_in_valid``         in   1      clk     input beat valid
``pix_in_ready``         out  1      clk     input beat accepted when valid and ready
``pix_in_data``          in   160    clk     input beat (doc/specification.rst section 2)
``pix_out_valid``        out  1      clk     output beat valid
``pix_out_ready``        in   1      clk     output beat taken when valid and ready
``pix_out_data``         out  160    clk     output beat
``ahb_sel``              in   1      hclk    HSEL
``ahb_addr``             in   8      hclk    HADDR[7:0], byte address
``ahb_trans``            in   2      hclk    HTRANS
``ahb_write``            in   1      hclk    HWRITE
``ahb_size``             in   3      hclk    HSIZE
``ahb_wdata``            in   32     hclk    HWDATA
``ahb_ready``            in   1      hclk    HREADY of the bus
``ahb_readyout``         out  1      hclk    HREADYOUT
``ahb_resp``             out  1      hclk    HRESP (0 OKAY, 1 ERROR)
``ahb_rdata``            out  32     hclk    HRDATA
``scan_en``              in   1      \-      scan shift enable, 0 in the ``func`` mode
``test_mode``            in   1      \-      bypasses reset synchronizers, 0 in ``func``
``scan_in``              in   10     \-      chains 0 to 7 on ``clk``, 8 and 9 on ``hclk``
``scan_out``             out  10     \-      chain outputs
=======================  ===  =====  ======  ===========================================

HBURST, HPROT and HMASTLOCK are not used, so they have no ports. Bursts are
served as single transfers.

2. Streams
==========

A beat is transferred on ``pix_in`` in every cycle in which ``pix_in_valid``
and ``pix_in_ready`` are both high, and likewise on ``pix_out``. The source
may raise or drop ``pix_in_valid`` in any cycle, and the sink may raise or
drop ``pix_out_ready`` in any cycle. Data must be held while valid is high
and ready is low. Once ``pix_out_valid`` is high, it and ``pix_out_data``
hold until the beat is taken, except in a core reset. The outcomes of the
cases where requests meet are given in the table below.

=======================================================  ====================================================
Case                                                     Outcome
=======================================================  ====================================================
``pix_in_valid`` high with no job running                no beat is accepted (``pix_in_ready`` is low)
Beats beyond P x R x 32 offered in one job               not accepted; ready falls after the last beat
                                                         of the job and rises only after the next start
``pix_out_ready`` low for any time                       no beat is lost or repeated; input waits for room
Gaps in ``pix_in_valid`` at any place, also at row       output values are unchanged (the function does not
ends and pass boundaries                                 depend on timing)
Start command while beats of no job are offered          the job takes beats from the first cycle ready is high
=======================================================  ====================================================

3. Register file
================

3.1 Transfers
-------------

The slave takes 32-bit word transfers on ``hclk``. An OKAY response takes no
wait state. An ERROR response takes the protocol's two cycles: ``ahb_readyout``
low with ``ahb_resp`` high, then both high. The address phase of every
transfer with ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` high is
captured in registers that need no reset. The response is decided in the
first cycle of the data phase, from the captured address phase and from the
registers as the preceding transfer left them, so back-to-back transfers are
judged exactly as transfers with idle cycles between them. Write data is
taken at the end of the data phase.

The register map is given in the table below. Addresses are byte addresses.

=======  ===========  ======  ===============================================  ===========
Address  Name         Access  Fields                                           Reset
=======  ===========  ======  ===============================================  ===========
0x00     ID           RO      [31:0] 0x5045_4301                               \-
0x04     STATUS       RO      see section 3.3                                  \-
0x08     START        WO      any value starts a job                           \-
0x0C     CLEAR        WO      any value clears the heat of all tiles           \-
0x10     COMMIT       WO      [5:0] level, [11:8] lane mask; writes the        \-
                              table word of TABLE0 to TABLE7
0x20     ROWS         RW      [9:0] R, rows per pass                           64
0x24     PASSES       RW      [7:0] P, passes per job                          1
0x28     EDGE         RW      [6:0] edge threshold                             32
0x2C     SHIFTS       RW      [4:0] LEVEL_SHIFT, [11:8] DECAY_SHIFT            8, 3
0x30     DENSITY0     RW      [9:0] density threshold 0                        100
...      ...          RW      [9:0] density threshold n, at 0x30 + 4n          100 (n+1)
0x48     DENSITY6     RW      [9:0] density threshold 6                        700
0x50     WEIGHT0      RW      [7:0] tap 0, [15:8] tap 1, [23:16] tap 2,        0x0000_0000
                              [31:24] tap 3
0x54     WEIGHT1      RW      [7:0] tap 4, [15:8] tap 5, [23:16] tap 6,        0x0000_0000
                              [31:24] tap 7
0x58     WEIGHT2      RW      [7:0] tap 8                                      0x0000_0000
0x60     TABLE0       RW      [31:0] table word bits [31:0]                    0
...      ...          RW      TABLEn at 0x60 + 4n holds bits [32n+31:32n]      0
0x7C     TABLE7       RW      [31:0] table word bits [255:224]                 0
=======  ===========  ======  ===============================================  ===========

Unused bits read as 0 and ignore writes. The weights of taps that are not
built (tap TAPS and above) read as 0 and ignore writes. A read of START,
CLEAR or COMMIT returns 0. The lanes' dose tables can be written but never
read back. TABLE0 to TABLE7 read back the word last written to them.

3.2 Error responses
-------------------

A transfer gets an ERROR response, and has no other effect, in the cases in
the table below. Every other transfer gets OKAY.

=============================================================  ==========================
Case                                                           Applies to
=============================================================  ==========================
``ahb_size`` is not 2 (word)                                   every address
``ahb_addr[1:0]`` is not 0                                     every address
Address not in the register map                                reads and writes
Write to ID or STATUS                                          writes
Write while busy (section 3.3)                                 START, CLEAR, COMMIT, ROWS,
                                                               PASSES, EDGE, SHIFTS,
                                                               DENSITYn, WEIGHTn, TABLEn
Write of START with R not in 64 to 512 in steps of 16, or P    START
of 0
Write of START, CLEAR or COMMIT while the core is in reset     START, CLEAR, COMMIT
=============================================================  ==========================

3.3 Status and commands
-----------------------

The fields of STATUS are given in the table below.

=======  ===========  =====================================================================
Bits     Field        Meaning
=======  ===========  =====================================================================
[0]      busy         a command is pending, or the block recovers from a fabric reset
[1]      pending      a command has been written and not yet completed
[2]      core_reset   the core is in reset: 1 in a read whose address phase is
                      sampled from the eighth ``hclk`` edge after ``rst_n`` falls
                      while ``rst_n`` is low, and 0 in a read sampled from the
                      eighth ``hclk`` edge after ``rst_n`` rises
[15:8]   passes       passes completed in the current or last job (Gray crossing);
                      0 after a core reset; reads 0 from the transfer after a
                      START write until the new job completes a pass
[19:16]  done_count   commands acknowledged since the fabric reset, modulo 16
=======  ===========  =====================================================================

A write to START, CLEAR or COMMIT sets pending and busy in ``hclk`` in the
cycle after its data phase, and the command crosses to ``clk`` by a toggle
handshake with its operands held stable. The core acknowledges the command
only when it has completed it: a start when the job's last output beat has
entered the FIFO and its last decay is written, a clear when every tile is
0, a commit when the word has been written into every selected lane's table.
The acknowledge clears pending and increments done_count. Busy therefore
covers the whole of every command, and no status read can report idle while
a job runs.

Busy is pending, or the core busy level through its synchronizer. That
synchronizer has no reset, so from the first cycle after a fabric reset busy
shows a job that is still running, and it reads 1 until the job ends. A
transfer right after a fabric reset with the core idle is therefore judged
as on an idle slave. A command that a core reset discards clears pending
without incrementing done_count, which is how software tells it apart from
a completed one. A command that completes within the ``clk`` cycles before
the core reset takes effect may be reported either way, so a COMMIT
reported as discarded may have written its word.

At the rated clocks, busy reads 0 in every STATUS read whose address phase
is sampled at the ``hclk`` edge given in the table below or later, unless a
reset intervenes. For CLEAR and COMMIT the edges count from the edge that
ends the command's data phase. For START they count from
the ``clk`` edge that takes the job's last input beat, with ``pix_out_ready``
high from that beat on: the flush then enters at full rate and the last
pass's decay meets no other access to the heat memories, so the core's part
is fixed. The latest edge allows for the 941 ps of each crossing path
(section 6 of *Cloquet-PEC dose compensator: constraints*) and for a first
synchronizer stage that resolves late, once in each direction.

=======  ==============================================================  ===========
Command  Acknowledge leaves the core                                     Latest edge
=======  ==============================================================  ===========
CLEAR    at the 136th ``clk`` edge, counting the edge at which the       56th
         request's first synchronizer stage takes it as the first
COMMIT   at the 12th ``clk`` edge, counted the same way                  9th
START    at the 149th ``clk`` edge after the one that takes the last     61st
         input beat
=======  ==============================================================  ===========

The outcomes of requests that meet on one resource are given in the table
below.

===================================================  ===========================================
Case                                                 Outcome
===================================================  ===========================================
Command, configuration or table write while busy     ERROR, no effect
Write of R or P, then START in the next transfer     START is judged against the new R and P
START, then a configuration write in the next        the write gets ERROR (busy is set by the
transfer                                             preceding START)
COMMIT, then a TABLE write in the next transfer      the write gets ERROR; the committed word is
                                                     the one before
Two commands back to back                            the second gets ERROR
Status read in the cycle after a command write       pending and busy read 1
COMMIT with lane mask 0                              completes with no table written
Table commit against lookups                         cannot meet: COMMIT is refused while a job runs
Clear against a job                                  cannot meet: CLEAR is refused while a job runs
Same-tile and same-word updates in the history       all doses are added (doc/specification.rst
                                                     section 4.5)
===================================================  ===========================================

4. Partition ports
==================

4.1 Lane
--------

The ports of ``pec_lane`` are listed in the table below. All are on ``clk``
and registered at the port inside the partition. The edge names the side of
the partition on which the pin is placed.

=====================  ===  =====  =====  ============================================
Port                   Dir  Width  Edge   Function
=====================  ===  =====  =====  ============================================
``clk``                in   1      S      core clock
``rst_n``              in   1      S      synchronized core reset from the top
``scan_en``            in   1      S      scan shift enable
``scan_in``            in   8      S      scan chain inputs
``scan_out``           out  8      S      scan chain outputs
``cfg_lane``           in   2      S      lane index k, tied at the top
``cfg_valid``          in   1      S      configuration write
``cfg_addr``           in   10     S      configuration address (section 4.3)
``cfg_data``           in   32     S      configuration data
``pix_in_valid``       in   1      S      input beat valid
``pix_in_sop``         in   1      S      first beat of a pass or of the flush
``pix_in_data``        in   40     S      input group, eight 5-bit pixels
``pix_out_valid``      out  1      S      output beat valid
``pix_out_data``       out  40     S      output group
``hist_req_valid``     out  1      N      level request
``hist_req_row``       out  9      N      output row y of the request
``hist_req_group``     out  5      N      stream group j of the request
``hist_dose_valid``    out  1      N      dose valid
``hist_dose``          out  8      N      dose of an output group, 0 to 248
``hist_dose_tile``     out  11     N      tile index of the dose
``hist_dose_end``      out  1      N      the dose is the last of a pass
``hist_level_valid``   in   1      N      level valid
``hist_level``         in   6      N      level, in request order
``halo_w_valid``       out  1      W      edge columns sent west
``halo_w_data``        out  10     W      pixels 0 and 1 of physical group 0
``halo_w_in_valid``    in   1      W      edge columns from the west neighbour
``halo_w_in_data``     in   10     W      its pixels 6 and 7 of physical group 31
``halo_e_valid``       out  1      E      edge columns sent east
``halo_e_data``        out  10     E      pixels 6 and 7 of physical group 31
``halo_e_in_valid``    in   1      E      edge columns from the east neighbour
``halo_e_in_data``     in   10     E      its pixels 0 and 1 of physical group 0
=====================  ===  =====  =====  ============================================

Halo data carry the two pixels in their stream slice order: bits [4:0] are
the westmost column.

4.2 History
-----------

The ports of ``pec_history`` are listed in the table below. The lane ports
are the lane's ``hist_`` ports, one slice per lane k, and are placed on the
south edge in lane order from west to east.

=======================  ===  =====  =====  ==========================================
Port                     Dir  Width  Edge   Function
=======================  ===  =====  =====  ==========================================
``clk``                  in   1      S      core clock
``rst_n``                in   1      S      synchronized core reset
``scan_en``              in   1      S      scan shift enable
``scan_in``              in   8      S      scan chain inputs
``scan_out``             out  8      S      scan chain outputs
``cfg_valid``            in   1      S      configuration write
``cfg_addr``             in   4      S      configuration address (section 4.3)
``cfg_data``             in   32     S      configuration data
``seq_start``            in   1      S      job start: read the first tap words
``seq_clear``            in   1      S      clear all tiles
``seq_pass_done``        out  1      S      pulse: every decay of a pass is written
``seq_clear_done``       out  1      S      pulse: the clear is complete
``hist_req_valid``       in   4      S      level request of lane k at bit k
``hist_req_row``         in   36     S      [9k+8:9k]
``hist_req_group``       in   20     S      [5k+4:5k]
``hist_dose_valid``      in   4      S
``hist_dose``            in   32     S      [8k+7:8k]
``hist_dose_tile``       in   44     S      [11k+10:11k]
``hist_dose_end``        in   4      S
``hist_level_valid``     out  4      S
``hist_level``           out  24     S      [6k+5:6k]
=======================  ===  =====  =====  ==========================================

Twelve pin slots in the middle of the south edge stay free for a later
status output. A level is presented on ``hist_level`` exactly 9 cycles after
its request is presented on ``hist_req``, and the levels of each lane come in
request order.

The sequencing ports follow the rules below. A cycle is counted from the
cycle in which the event is presented at the port, which is cycle 0.

* ``seq_clear`` must not be given from ``seq_start`` until the job's last
  ``seq_pass_done``. The history uses a clear only while no request, dose or
  decay is in flight, and ``pec_history_channel`` asserts it.
* ``seq_clear_done`` is high for one cycle, the 130th after ``seq_clear``.
* ``seq_pass_done`` is high for one cycle, from the 59th to the 99th cycle
  after the pass's last dose, which is the last of the four lanes' doses
  marked with ``hist_dose_end``. Section 4.5 of *Cloquet-PEC dose
  compensator: specification* derives both bounds from the decay schedule.

4.3 Configuration addresses
---------------------------

The sequencer writes the configuration of a job before its first beat. The
lane's addresses are listed in the first table and the history's in the
second.

=================  =====================================================
Lane ``cfg_addr``  Register
=================  =====================================================
0x000              ROWS, [9:0] R
0x001              EDGE, [6:0]
0x002 to 0x008     DENSITY0 to DENSITY6, [9:0]
0x00F              JOB, any value: start of a job, clears the framing
                   and the level queue
0x200 + 8l + n     table beat n (0 to 7) of level l: bits [32n+31:32n]
                   of the word; the word is written at beat 7
=================  =====================================================

=====================  =====================================================
History ``cfg_addr``   Register
=====================  =====================================================
0x0                    ROWS, [9:0] R
0x1                    SHIFTS, [4:0] LEVEL_SHIFT, [11:8] DECAY_SHIFT
0x2 to 0x4             WEIGHT0 to WEIGHT2, as in the register file
=====================  =====================================================

5. Crossings
============

Every signal that crosses between ``clk`` and ``hclk`` is listed in the table
below. Each passes through the synchronizer wrapper ``pec_sync`` (two
flip-flops), or is held stable and qualified by one that does.

====================  ==========  ==============  ==========================================
Signal                From        Scheme          Note
====================  ==========  ==============  ==========================================
command request       hclk        toggle, sync    one toggle per command
command operands      hclk        qualified       held while pending; R, P, thresholds,
                                                  weights, shifts, table word, level, mask
command acknowledge   clk         toggle, sync    sent on completion
core busy             clk         level, sync     used after a fabric reset
pass count            clk         Gray, sync      eight bits
core reset            clk         level, sync     ``core_reset`` and the ERROR rule
core reset echo       hclk        level, sync     holds the core half of the handshake in
                                                  reset until the fabric half has seen the
                                                  core reset end
fabric reset          hclk        level, sync     resets the core half of the handshake
``rst_n``             pin         reset sync      two flip-flops in ``clk``
``hrst_n``            pin         reset sync      two flip-flops in ``hclk``
====================  ==========  ==============  ==========================================

6. Resets
=========

Each half of the command handshake is reset by its own domain's reset and by
the synchronized reset of the other domain, so both halves are in reset
together and a reset of one side neither creates nor repeats a command. The
core half stays in reset until the fabric half has seen the core reset end,
so a command written just before a short core reset cannot run after it was
reported as discarded. The acknowledge toggle and the Gray pass count leave
reset four ``clk`` cycles after the rest of the core, so ``hclk`` sees the
reset level before either can change.

The effect of each reset alone is given in the table below.

==================================  =================================================================
Event                               Outcome
==================================  =================================================================
Core reset alone, in mid-job        lanes, history pipelines, sequencer, input buffer and FIFO are
                                    emptied; ``pix_in_ready`` and ``pix_out_valid`` are low after
                                    the fourth ``clk`` edge after ``rst_n`` falls (the fifth when
                                    the first synchronizer stage resolves late) until the next
                                    start, and beats taken at those edges are discarded with the
                                    job; the fabric registers keep their values; a pending
                                    command is discarded (pending clears, done_count does not
                                    change); heat is undefined until the next clear; the dose
                                    tables keep their contents, and a COMMIT that a core reset
                                    meets writes its word into all selected lanes or into none
First cycle after the core reset    ``pix_in_ready`` is low until a START; a START written now
                                    gets ERROR until ``core_reset`` reads 0 and completes
                                    normally after that
Fabric reset alone, in mid-job      registers return to their reset values; the running job
                                    finishes with its captured configuration and ``pix`` traffic
                                    goes on; busy reads 1 until the job ends; the job's completion
                                    is not counted in done_count, because the acknowledge half
                                    of the handshake was reset
During ``hrst_n`` low               from the fourth ``hclk`` edge after ``hrst_n`` falls until
                                    ``hrst_n`` rises, ``ahb_readyout`` is high and ``ahb_resp`` low
Command written a few ``hclk``      a START, CLEAR or COMMIT whose data phase ends before the
cycles before ``hrst_n`` falls      slave takes its reset values runs whole, with the operands
                                    written before the reset, or not at all, never with reset
                                    values or a mix of the two; done_count reads 0 after the
                                    reset
First cycle after the fabric reset  a transfer whose address phase is sampled while the slave's own
                                    reset is still active is captured; its data phase holds
                                    ``ahb_readyout`` low until that reset ends (three ``hclk``
                                    edges after ``hrst_n`` rises), and it then completes with the
                                    outcome it would have had on an idle slave
==================================  =================================================================

7. ECO revision
===============

The ECO revision adds the saturation record of ECO 2 (section 10.4 of
*Cloquet-PEC dose compensator: specification*) to the ports of the history
and to the register file, and it changes the value of ID. Everything else in
sections 1 to 6 holds for both revisions, and the base revision has none of
the additions below.

7.1 History status ports
------------------------

The two new ports of ``pec_history`` are listed in the table below. Both are
on ``clk`` and come from registers.

=====================  ===  =====  =====  ============================================
Port                   Dir  Width  Edge   Function
=====================  ===  =====  =====  ============================================
``status_saturated``   out  1      S      flag of the saturation record
``status_tile``        out  11     S      tile index {lane, tile row, tile column} of
                                          the first saturated tile, 0 while the flag
                                          is 0
=====================  ===  =====  =====  ============================================

The two ports change together, in one cycle, and hold their values until a
clear or a core reset returns both to 0. They change in the fourth cycle
after the saturating dose is presented on ``hist_dose``, and are 0 by the
second cycle after ``seq_clear`` is presented or ``rst_n`` falls at the
history's port, counting as in section 4.2. They take the twelve reserved pin
slots in the middle of the south edge, on M5 like every pin of the history,
from west to east in the order ``status_saturated``, ``status_tile[0]`` to
``status_tile[10]``. Their output budget is 600 ps, as for every other
output of the history. At the top the twelve nets run down the channel
below the history and the channel between ``u_lane1`` and ``u_lane2``, about
100 um, to the crossing in the south strip. Neither channel has rows, so the
nets carry no repeater there.

7.2 Registers
-------------

The ECO revision maps one read-only register, SATURATION, at address 0x14.
The words from 0x00 to 0x1C hold the identification, status and command
registers, and 0x14 is the first free word among them, so the configuration
and table registers keep their addresses. The fields of SATURATION are given
in the table below.

=======  ==========  ==========================================================  =====
Bits     Field       Meaning                                                     Reset
=======  ==========  ==========================================================  =====
[0]      saturated   a tile has saturated since the last clear, while armed      0
[19:16]  column      tile column of the first saturated tile                     0
[24:20]  row         tile row of the first saturated tile                        0
[26:25]  lane        lane of the first saturated tile                            0
=======  ==========  ==========================================================  =====

Bits [26:16] together hold the 11-bit tile index, and they read 0 while
saturated is 0. Unused bits read 0. The reset values are those after a core
reset, and a fabric reset alone does not change the register (section 7.4).

A read of SATURATION gets OKAY with no wait state, also while the core is in
reset, because it reads the register's copy in ``hclk``. A write gets ERROR
and has no effect, as a write to ID or STATUS does. In the base revision
0x14 is outside the register map, so a read or a write there gets ERROR
(section 3.2).

ID reads 0x5045_4302 in the ECO revision and 0x5045_4301 in the base
revision. Bits [31:8] are the same in both, and bits [7:0] give the revision.
Every other rule of sections 3.1 to 3.3 is unchanged.

7.3 Crossing
------------

The record crosses from ``clk`` to ``hclk`` as listed in the table below, in
addition to the crossings of section 5.

====================  ==========  ==============  ==========================================
Signal                From        Scheme          Note
====================  ==========  ==============  ==========================================
saturation flag       clk         level, sync     ``status_saturated`` through a
                                                  ``pec_sync`` without reset
saturation tile       clk         qualified       ``status_tile``, stable while the flag is
                                                  1, captured once, in the first ``hclk``
                                                  cycle in which the synchronized flag is 1
====================  ==========  ==============  ==========================================

The register's copy holds a flag and the 11-bit index. It follows the
synchronized flag and the synchronized core-reset level
(``u_status.core_reset_seen``, which STATUS shows as core_reset) by the rules
below.

* The copy loads flag 1 and ``status_tile`` in the cycle in which the
  synchronized flag is 1, the core-reset level is 0 and the copy's own flag
  is 0. It never loads the tile in any other cycle.
* The copy is cleared at every ``hclk`` edge at which the synchronized flag
  is 0 or the core-reset level is 1.
* Neither the flag's synchronizer nor the copy has a reset, and the
  core-reset synchronizer has none either, so a fabric reset alone changes
  none of them.

The top's bound of 941 ps between ``clk`` and ``hclk`` (section 6 of
*Cloquet-PEC dose compensator: constraints*) covers ``status_saturated`` to
the first synchronizer stage and ``status_tile`` to the copy, with 311 ps of
each path inside the history's budget. The copy loads at the third ``hclk``
edge after the flag reaches the synchronizer, or at the fourth when the
first stage resolves late, so the index was launched at least two ``hclk``
periods before it is loaded, against the 941 ps in which it settles.

The 14 new ``hclk`` flops (the two synchronizer stages and the copy's 12)
sit on the leaf of the existing synchronizers of ``u_status``, which no clock
gate drives, and join the ``hclk`` chains 8 and 9, seven each, which then
hold 249 flops each. Neither chain ends on the synchronizer's first stage.

The history sets the record at most two ``clk`` cycles after the saturating
add (section 10.5 of the specification), and the copy loads at most 941 ps
and four ``hclk`` periods later, so a read whose address phase is sampled
13 ns or more after the add returns the flag. A saturation is therefore
shown by the end of its job. After the last dose of a job every channel
decays the field's last two tile rows, eight words of four slices at one
slice a cycle, before the pass completes, so the job's acknowledge leaves
the core at least 30 ``clk`` cycles (28 ns) after its last add. It crosses
through a synchronizer of the same depth as the flag. Once STATUS reads busy
0 after the START of a job in which a tile saturated, SATURATION reads the
flag and that tile. Likewise, once STATUS reads busy 0 after a CLEAR,
SATURATION reads 0, because the history clears the record when it takes the
clear command, at least 128 cycles before it reports the clear done.

7.4 Resets
----------

The effect of each reset on the saturation record and on SATURATION is
given in the table below.

==================================  =================================================================
Event                               Outcome
==================================  =================================================================
Power-on, both resets low           the record is 0 and disarmed, and the copy is cleared while the
                                    core-reset level is 1, so SATURATION reads 0 once the slave's
                                    own reset has ended, whichever reset rises first
Core reset alone, in mid-job or     the history clears and disarms the record. A read of SATURATION
idle                                whose address phase is sampled at the eighth ``hclk`` edge
                                    after ``rst_n`` falls or later returns 0, and so does every read
                                    after a STATUS read that returned core_reset 1. SATURATION
                                    stays 0 until a tile saturates after the next clear, also
                                    through jobs run before that clear
First cycle after the core reset    a read of SATURATION whose address phase is sampled at the
                                    first ``hclk`` edge after ``rst_n`` rises gets OKAY with no wait
                                    state and returns 0
Fabric reset alone, in mid-job or   the record, the flag's synchronizer and the copy are unchanged,
idle                                and a saturation while ``hrst_n`` is low is captured as usual
First cycle after the fabric reset  a read of SATURATION whose address phase is sampled while the
                                    slave's own reset is active waits until that reset ends, as
                                    every transfer does (section 6), and then returns the record as
                                    it stands, the same value as before the fabric reset unless a
                                    tile saturated meanwhile
==================================  =================================================================

7.5 Requests that meet on the record
------------------------------------

The outcomes of requests that meet on the saturation record are given in the
table below.

=====================================================  ===========================================
Case                                                   Outcome
=====================================================  ===========================================
Read of SATURATION while the flag crosses to ``hclk``  the order is free: the read returns 0, or
                                                       the flag with the new tile index, never the
                                                       flag with another index
Reads after a read that returned the flag              the same value, until a clear or a core
                                                       reset
Saturations in two or more lanes on one stream beat    the lowest lane's tile is recorded
(one cycle)
A saturation after the first                           no change
Decay, a new pass, START                               no change
Saturating adds of a job run after a core reset        no change, the record stays 0 until the
without a clear                                        next clear arms it
CLEAR against a saturation                             cannot meet: CLEAR is refused while a job
                                                       runs, and in the history a clear wins
Read of SATURATION while a CLEAR is pending            the old value or 0, never the old value
                                                       again once 0 has been read, and 0 once
                                                       STATUS reads busy 0
Core reset against a saturation                        the record is 0 after the reset
Fabric reset against a saturation                      the saturation is kept and shown once the
                                                       slave's reset has ended
Write to SATURATION                                    ERROR, no effect
=====================================================  ===========================================
