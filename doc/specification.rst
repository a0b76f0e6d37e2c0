===========================================
Cloquet-PEC dose compensator: specification
===========================================

1. Overview
===========

Cloquet-PEC corrects the exposure dose of a stream of 5-bit gray pixels for
edge placement and resist heating. It sits in the blanker data chip of a
multi-beam mask writer, between the rasterizer and the serializer, and the
chip carries eight copies, one for each feed of the beam array.

The block is built from three levels. Four instances of the lane partition
``pec_lane`` (``u_lane0`` to ``u_lane3`` from west to east) each process one
256-column stripe at one 8-pixel group per cycle. The history partition
``pec_history`` (``u_history``) keeps the accumulated dose of 2,048 tiles and
returns a heat level for every group that a lane corrects. The top level
``pec_top`` holds the AHB-Lite register file, the table-load path, the pass
sequencer, the stream split and merge, the output FIFO and the halo wiring
between lanes.

The main figures are listed in the table below.

=============================  =====================================
Item                           Value
=============================  =====================================
Core clock ``clk``             0.941 ns (1.0627 GHz)
Fabric clock ``hclk``          2.5 ns (400 MHz), asynchronous
Pixels per cycle               32 (four lanes of eight)
Throughput                     34.0 Gpixel/s (32 / 0.941 ns)
Field width                    1,024 columns (four stripes of 256)
Field height R                 64 to 512 rows, in steps of 16
Passes per job P               1 to 255
Tiles                          2,048 of 16 x 16 pixels, 16-bit heat
Memories                       24 macros (section 5)
History taps TAPS              3 (3 to 7, section 3.7; chosen in section 8)
=============================  =====================================

A row is 256 pixels of one stripe, carried as 32 groups of 8 pixels. A pass
is one traversal of a field of R rows. A job is P passes followed by a flush
of two rows and three beats (section 4.4).

2. Stream format
================

A beat on ``pix_in_data`` or ``pix_out_data`` is 160 bits wide and carries
one group for each lane. Lane k uses bits [40k+39:40k], and pixel i of the
group uses bits [5i+4:5i] of that slice. Pixel 0 is the westmost column of
its group.

Even lanes send each row from west to east and odd lanes from east to west,
so beat j of a row carries physical group j of lanes 0 and 2 and physical
group 31-j of lanes 1 and 3. Every beat therefore holds the same row for all
four lanes. The top ports carry no sideband bits. The beats of a job follow
one another in row order, pass after pass, and the output stream uses the
same order and format as the input stream.

Pixel i of lane k in physical group g lies in field column
x = 256k + 8g + i. Rows are counted from 0 at the north edge of the field.

3. Function
===========

The function is defined on the field image of each pass. The reference model
in ``model/`` implements this section bit-exactly and defines nothing else.

3.1 Neighbourhood
-----------------

p(y, x) is the input pixel at row y and column x of the current pass. Any
pixel outside rows 0 to R-1 or columns 0 to 1,023 reads as 0. Columns of a
neighbouring stripe are real pixels (they reach a lane through the halo
exchange), and only the field edges read as 0.

3.2 Gradient kernels
--------------------

Four gradients are computed at every pixel from its 3 x 3 neighbourhood,
with a(dy, dx) = p(y+dy, x+dx), dy positive to the south and dx positive to
the east.

=====  ======  ===================================================================
Index  Angle   Gradient
=====  ======  ===================================================================
0      0       [a(-1,1) + 2a(0,1) + a(1,1)] - [a(-1,-1) + 2a(0,-1) + a(1,-1)]
1      45      [a(-1,0) + 2a(-1,1) + a(0,1)] - [a(0,-1) + 2a(1,-1) + a(1,0)]
2      90      [a(1,-1) + 2a(1,0) + a(1,1)] - [a(-1,-1) + 2a(-1,0) + a(-1,1)]
3      135     [a(-1,0) + 2a(-1,-1) + a(0,-1)] - [a(0,1) + 2a(1,1) + a(1,0)]
=====  ======  ===================================================================

Each gradient lies in -124 to 124. The magnitude m is the largest of the
four absolute values (0 to 124). The pixel is an edge pixel when m is at
least the edge threshold ``EDGE`` (0 to 127). Its direction d is the index
of the first gradient, in the order of the table, whose absolute value
equals m, so a tie goes to the lowest angle. A pixel that is not an edge
keeps d, but d is not used.

3.3 Local density
-----------------

The density S is the sum of the 25 pixels of the 5 x 5 neighbourhood
centred on the pixel (0 to 775). Its bin b is the number of the seven
density thresholds ``DENSITY0`` to ``DENSITY6`` (10 bits each) that S
reaches or exceeds, so b lies in 0 to 7. The thresholds are meant to be
ascending, but the count is defined for any values.

3.4 Dose table and apply
------------------------

Each lane has its own table of 64 words of 256 bits, one word for each heat
level. Word bits [8e+7:8e] hold entry e = 4b + d as a signed 8-bit shift s
(-128 to 127). A lane looks up the word of the level of the pixel's tile
(section 3.7) and selects the entry of the pixel's bin and direction.

An edge pixel p becomes

    q = min(31, max(0, p + (s >>> 3)))

where ``>>>`` is an arithmetic shift, so the three fraction bits of the
shift are truncated towards minus infinity (s >>> 3 lies in -16 to 15).
A pixel that is not an edge leaves unchanged (q = p).

3.5 Dose
--------

The dose of a group is the sum of its eight output pixels q (0 to 248). It
is added to the heat of the group's tile.

3.6 Tiles
---------

A tile covers 16 rows and 16 columns of one stripe, so lane k has 512 tiles
in a field of up to 32 tile rows of 16 tile columns. A group of row y and
physical group g belongs to tile row T = y >> 4 and tile column c = g >> 1,
with tile columns counted from the west in every lane. The tile index is the
11-bit value {k[1:0], T[4:0], c[3:0]}.

Heat is an unsigned 16-bit value per tile. Adding a dose saturates at 65,535.
A field of R rows uses tile rows 0 to NT-1, with NT = R / 16.

3.7 Level
---------

The level of a tile is

    level = min(63, (w0 h0 + w1 h1 + ... + w(TAPS-1) h(TAPS-1)) >> LEVEL_SHIFT)

where h_i is the heat of tap i, w_i its unsigned 8-bit weight and
``LEVEL_SHIFT`` is 0 to 31. The taps are taken in the order of the table
below, and only the first TAPS of them are built. TAPS is 3 (section 8).

===  =====  ===============================
Tap  Name   Tile (tile row, tile column)
===  =====  ===============================
0    C      (T, c)
1    W      (T, c-1)
2    E      (T, c+1)
3    N      (T-1, c)
4    S      (T+1, c)
5    NW     (T-1, c-1)
6    NE     (T-1, c+1)
7    SW     (T+1, c-1)
8    SE     (T+1, c+1)
===  =====  ===============================

A tap outside the lane's stripe or the field takes the nearest tile inside:
the tile row is clamped to 0 to NT-1 and the tile column to 0 to 15. Taps
never reach into another lane's tiles. The sum needs 28 bits (nine taps of
16 x 8 bits).

3.8 Heat rule
-------------

The level used for every group of row y of a pass includes the heat left by
earlier passes, after their decay, and the dose of every group of rows 0 to
y-1 of the current pass. It includes no dose of row y itself, whatever the
order or timing of the beats.

3.9 Decay
---------

Every dose of a pass is decayed once, at the end of that pass. Once the last
dose of a pass has been added, every tile of the field's tile rows becomes

    h = h - (h >> DECAY_SHIFT)

with ``DECAY_SHIFT`` 0 to 15. The next pass starts from these values. Tile
rows outside the field (T of NT or more) are not decayed.

3.10 Clear and undefined heat
-----------------------------

A clear command sets the heat of all 2,048 tiles to 0. After a core reset the
heat is undefined until the next clear is complete. Heat is otherwise kept
from job to job.

3.11 Job
--------

A job applies sections 3.1 to 3.9 to each of its P passes in turn, with the
configuration captured at its start. The output of a pass is one output beat
for each input beat of the pass, in the same order.

4. Operation
============

4.1 Lane pipeline
-----------------

The lane stages are listed in the table below in stream order. The front
end, from the input register to the window, advances only on valid beats,
so a gap in ``pix_in_valid`` holds it. From the kernels on the lane never
stalls, and bubbles travel with a valid bit.

============  ===============================================================
Stage         Function
============  ===============================================================
Input         port register, row and group counters, pass framing
Line buffer   four 32 x 46 macros; a word holds two rows of four pixels
Halo          two edge columns of every input row to and from each neighbour
Window        5 rows by 12 columns for the eight pixels of a group
Kernels       four gradients, magnitude and direction per pixel
Density       5 x 5 sum and bin per pixel
Level queue   levels returned by the history, in request order
Table         level addresses the table; eight 32:1 entry selects
Apply         shift, clamp and edge select
Output        ``pix_out`` slice, and the dose and tile index to the history
============  ===============================================================

Output row y is produced while input row y+2 arrives. The window of output
group (y, j) is assembled when the input beat three beats after beat
(y+2, j) has been registered, counted across row and pass boundaries. That
beat is the group's trigger. From the trigger onward the lane has a fixed
latency to ``pix_out_valid``, so every input beat from the 68th of a job
(index 67, counting from 0) produces exactly one output beat, and the first
67 produce none.

At a pass boundary the two rows and three groups still owed by the old pass
are produced while the new pass's first beats arrive, so a boundary costs no
beat. Window rows that belong to the other pass read as 0.

4.2 Level requests
------------------

For every output group the lane sends one level request to the history, in
the cycle after the group's input beat (y+2, j) is registered, three beats
ahead of the trigger. The request carries the output row y and the stream
group j. The history returns the levels in request order at a fixed
latency, and the lane keeps them in a level queue of 16 entries that the
table stage pops, one level for each output group. The queue can never be
empty when the table stage needs a level, because a request is sent at
least three beats, and therefore three cycles, before its trigger, and the
latency from the trigger to the table address register covers the round
trip to the history (section 4.6). An assertion in the lane checks this.

The last three beats of the flush look like the first beats of row 2 of a
new pass, so they also send requests for row 0, groups 0 to 2. The history
answers them like any request, and the JOB write of the next job empties the
queue that holds their levels.

The lane's cycle numbers are given in the table below, with c the cycle in
which input beat (y+2, j) is in the lane's port register and T the cycle of
its trigger beat (T is c+3 at full rate).

=============================================  =============
Event                                          Cycle
=============================================  =============
Level request on ``hist_req`` (m)              c+1
Level on ``hist_level``                        m+11 = c+12
Window register                                T+9
Table address register loaded                  end of T+10
Table word valid, entry select register        T+12, T+13
``pix_out_valid`` at the lane port             T+14
``hist_dose_valid`` at the lane port           T+15
=============================================  =============

At full rate the level reaches the table address register in the cycle it
arrives, so the queue holds at most three levels with gaps and none is
early. A six-cycle delay of the input beat sets this alignment.

4.3 Halo exchange
-----------------

Each lane sends the two edge columns of every input row (10 bits) to its
neighbour in the cycle after it registers them, with a valid bit. Because
odd lanes run east to west, both lanes at a boundary receive its groups in
the same beat: lanes 0 and 1 at the end of a row, 1 and 2 at its start, and
2 and 3 at its end. Each lane keeps the five latest rows of each neighbour's
edge columns. The exchange takes two cycles (sender's register, receiver's
port register), and the window that needs it is assembled three beats after
the input, so one cycle of margin remains with any gaps. The top ties the
field edges (west of lane 0, east of lane 3) to 0.

4.4 Job framing and flush
-------------------------

The sequencer marks the first beat of each pass with ``pix_in_sop`` at the
lanes. After the last beat of the final pass it injects the flush: two rows
and three beats (67 beats) of zero pixels, marked with ``pix_in_sop`` on
its first beat. The flush completes the windows of the final pass's last
two rows and three groups, and produces no output of its own. A job
therefore presents P x R x 32 + 67 beats to the lanes and receives
P x R x 32 output beats.

4.5 History channel
-------------------

The history has one channel for each lane. Macro k holds lane k's 512 tiles,
four per 64-bit word. The word address is {T[4:0], c[3:2]} and c[1:0]
selects the 16-bit slice, bits [16c[1:0]+15:16c[1:0]]. Every channel has a
read port and a write port on its macro, and the uses of the two ports are
listed in the table below.

===============  ====================================================  ==========
Use              Rule                                                  Priority
===============  ====================================================  ==========
Accumulate       read the tile's word, add, write back                 1
Tap words        three words (N, C and S rows) per word span           2
Decay            read and write each word of a tile row once a pass    3
Clear            write every word to 0 while the sequencer is idle     only use
===============  ====================================================  ==========

Accumulate. Each dose enters a three-stage read, add and write pipeline.
The add saturates at 65,535. An update that follows within two cycles on the
same word takes the pending word from the bypass (word compare, slice add,
and a 3:1 select of macro data, the last result and the result before), and
its read is skipped. The bypass forwards the whole 64-bit word, so updates
to neighbouring tiles of one word never overwrite each other. A write is
skipped when the next update hits the same word, because that update writes
the merged word one cycle later.

Tap words. A word span is the four tiles of one word, visited by eight
consecutive groups. The level of a group needs the C word of its span, the
N and S words of its span (from TAPS = 4), and for the first and last tile
of a span the neighbouring span's words (W and E taps). The channel keeps
the tap words in rings of registers indexed by the span count: three slots
for the C row and for any row with diagonal taps, two for an N or S row
without them. Nothing shifts, so a word that lands late still lands in its
own slot. With TAPS = 3 only the C row is built.
When the request for the seventh group of a span (stream group 8w+6)
arrives, the channel reads the words of the next span in visiting order,
C first, then N and S. After the last span of a row it reads the first span of the next
row, and after the last row of a pass the first span of row 0. A job's first
span is read when the sequencer starts the job (``seq_start``). Tap reads
also take the result of any update still in the accumulate pipeline for the
same word.

Decay. When the request stream reaches the first group of tile row T+2, tile
rows 0 to T of the pass have had their last lookup and their last dose, and
their words are decayed. After the last dose of a pass (marked by
``hist_dose_end``) the remaining tile rows of the field are decayed. The
decay engine takes one word at a time: it reads the word in a free read slot
when no update of that word is in the accumulate pipeline, decays one slice
per cycle through one shift-and-subtract, and writes the word in a free
write slot. Once every channel has written the last decay of a pass the
history pulses ``seq_pass_done``.

The last dose of a pass leaves the two last tile rows of the field, eight
words, to each channel's decay engine, which is then idle, since each earlier
row was released at least one tile row of requests (512 cycles) before. The
limit is raised at the end of the cycle after the dose is presented, and a
word then takes seven cycles: read, four slices, write, and the next read.
With free ports the last write ends in the 57th cycle after the dose, and
``seq_pass_done`` follows two register stages later, in the 59th. Only the
next pass's row 0 can take the ports meanwhile, which touches no decayed
word. Its doses read at most two consecutive cycles (a word's last dose after
a gap, then the next word's first) and its tap reads one more, since a fetch
issues one read with TAPS = 3 and waits only for the accumulate; its writes
take at most two consecutive cycles. Each word therefore waits at most five
cycles, and ``seq_pass_done`` comes by the 99th cycle after the pass's last
dose, counting the cycle in which that dose is presented as cycle 0. The final pass meets no access after its last dose, since the flush's
requests precede it.

Clear. A clear writes 0 to all 128 words of every channel in 128 cycles and
then pulses ``seq_clear_done``. Section 4.2 of *Cloquet-PEC dose
compensator: interface* gives the cycles of both pulses at the history's
ports and when ``seq_clear`` may be given.

4.6 Heat rule timing
--------------------

The heat rule holds by the order of events, which gaps in ``pix_in_valid``
only spread further apart.

* Inclusion. The tap words of span w of output row y are read when the
  request for group 8w-2 of row y arrives. The latest dose that a level of
  that span must include is that of group 8w+7 of row y-1, which left the
  lane 20 beats earlier plus the lane's latency. The read therefore follows
  that dose's write by at least 20 cycles less the dose's path (lane,
  top register and accumulate), which leaves several cycles of margin.
* Exclusion. The first dose of row y into span w is that of group 8w, which
  leaves the lane after beat 8w+3 of the input row y+2, five beats after the
  read, so it is never in the word that was read.

Each history channel checks both orders with an assertion on every tap
read: the last dose written must be of row y-1, group 8w+7 or later, and no
dose of row y group 8w or later may have been written.

Tap reads also have a deadline. A word read in cycle c is in its slot at the
edge after c+1, and the select of a request registered at edge r happens in
cycle r+5, so the read must go out in cycle r+3 at the latest. The C word of
the next span is needed by the fetching request itself (slots r to r+3), and
the N and S words by the request two groups later (slots r to r+5). A dose
reads the macro only when it is the first of its span or follows a gap of
two cycles, so the accumulate takes at most two of any four consecutive read
slots and three of any six. The C read, and the N read up to TAPS = 7, are
therefore always in time, and so is the S read. With TAPS = 8 or 9 the S
word of the next span is needed by the fetching request too, and three reads
no longer fit in four slots, so TAPS is limited to 3 to 7 by this structure.
The history stops elaboration with an error for any other value.
A tag on every slot is checked at every select by an assertion.

The loop from a dose leaving the lane's output register to the first table
address register that can use it is counted in the table below.

=========================================================  ======
Segment                                                    Cycles
=========================================================  ======
Lane dose register to top pipeline register                1
Top pipeline register to history input register            1
Accumulate read and add, result forwarded to tap read      2
Tap word read                                              1
Weighted sum and quantization, the last stage being the    3
history output register
Top pipeline register                                      1
Lane level input register and queue                        1
Table address register                                     1
Total                                                      11
=========================================================  ======

The requirement bounds the loop at 16 cycles, so 5 cycles of margin remain.
The inclusion check holds up to a lane latency of 20 cycles from the trigger
to the dose at the lane port, against the 15 that the lane has.

4.7 Top
-------

Stream in. A two-entry input buffer at the west edge gives a registered
``pix_in_ready``. While ready is high, the free entry takes the port's data
whether or not it is valid, so ``pix_in_valid`` reaches only the entries'
valid bits, the write pointer and ready. Ready is granted only while a job
runs, while fewer than P x R x 32 beats of the job have been accepted, and
while the output FIFO has room for every output beat in flight. It falls in the cycle after the last
beat of the job is accepted and stays low until the next job starts. Flush
beats obey the same room rule.

Stream out. Lane outputs are registered, merged into 160-bit beats and
written into a 32-beat FIFO in flip-flops at the east edge. The FIFO pops
into two output slots, which take turns at the port. A slot is filled only
when it was empty at the last edge, so ``pix_out_ready`` reaches only the
slots' valid bits and the port select, and a slot taken at one edge is
refilled at the next. The room rule
counts the output beats in flight (beats accepted at the lanes whose output
has not reached the FIFO) plus the FIFO's occupancy, and admits a beat while
that sum is below 32 less the latency of the ready loop. With
``pix_out_ready`` high, a full-rate stream never waits for room.

Throughput. The testbench's workload prints ``FIGURE throughput_gpix_s``,
the output pixels of a job divided by the time from its first output beat to
its last plus one period, with ``pix_out_ready`` high throughout. A job's
fill and flush lie outside that window and are printed beside it.

Sequencer. A start command captures R, P, the thresholds, the weights and the
shifts, writes them to the lanes and the history over their ``cfg_`` ports,
pulses ``seq_start`` and opens ``pix_in_ready``. It marks the first beat of
each pass with ``pix_in_sop``, injects the flush after the last pass, counts
``seq_pass_done`` pulses, and completes the job when P have arrived and the
last output beat has entered the FIFO. A clear command pulses ``seq_clear``
and completes on ``seq_clear_done``. A table commit sends the eight table
data words to each selected lane and completes when the last beat is sent.

Register file, crossings and resets are specified in doc/interface.rst.

5. Memories
===========

The 24 macros are listed in the table below. Each sits behind a wrapper of
the project's own, and the project provides a behavioural model of each
macro with the macro's pin names. Their Liberty views are typical only, so
all timing on their pins is an estimate, and the sign-off applies a 10%
derate to them.

==============  ======================  =====  =========================================
Memory          Macro                   Count  Contents
==============  ======================  =====  =========================================
Line buffer     ``fakeregfile_32x46``   16     two rows of four pixels per word (40 bits)
Dose table      ``fakeram7_64x256``     4      64 levels of 32 entries of 8 bits
Tile heat       ``fakeregfile_128x64``  4      one lane's 512 tiles, four per word
==============  ======================  =====  =========================================

Every macro reads synchronously: the data of a read issued at a clock edge
is valid after the next edge and held until the next read. A read and a
write of the same word at the same edge return the old word, and the design
never depends on that case. The ``fakeram7_64x256`` has no write mask, so
a lane collects the eight 32-bit beats of a table word in a staging register
and writes the whole word at once.

6. Clocking
===========

``clk`` clocks the lanes, the history and the top's stream, sequencer and
table-load logic. ``hclk`` clocks only the AHB-Lite slave and the fabric
halves of the crossings. The two clocks are asynchronous. Every crossing
goes through the project's two-flip-flop synchronizer wrapper, as listed in
doc/interface.rst section 5.

Clock gating is inferred in synthesis from register enables and uses the
kit's integrated clock-gating cell, with its test enable driven by
``scan_en``. In the ``shift`` mode both clocks run at 10 ns with ``scan_en``
and ``test_mode`` at 1.

7. Resets
=========

``rst_n`` (core) and ``hrst_n`` (fabric) are active low and asynchronous at
the top. Each must be held low for at least 10 ns. Each is synchronized by
two flip-flops in its own domain and distributed as a synchronous reset
through registered fan-out, and partitions register ``rst_n`` once more at
their port. Only control state is reset. No flip-flop has an asynchronous
reset, so every flip-flop can be a scan flip-flop. In the ``shift`` mode
``test_mode`` bypasses the reset synchronizers.

The effect of each reset alone is given in doc/interface.rst section 6.

8. Sizes
========

The history's tap count TAPS was set from the first synthesis of each level,
to bring the placed total nearest the plan's 111,000 cells. The counts of
the project's synthesis (ASAP7 cells, macros and synthesis buffers included,
ideal clock) are given in the table below.

=====================  =========  ======  =========
Level                  TAPS       Cells   Copies
=====================  =========  ======  =========
``pec_lane``           \-         24,750  4
``pec_history``        3          35,124  1
``pec_history``        5          45,456  1
``pec_history``        9          73,847  1
``pec_top`` own        \-         18,885  1
=====================  =========  ======  =========

With TAPS = 3 the synthesized total is about 153,000 cells (about 144,000
placed, after the flow removes dead registers and resizes), and every larger
TAPS moves it further from 111,000, so TAPS is 3. The lanes alone (99,000
cells) exceed the plan's estimate of 80,000, so no TAPS reaches the planned
total. The lane's kernels, density sums and window registers, and the top's
32-beat FIFO in flip-flops (about 10,500 cells), account for most of the
difference.

9. Outlines
===========

Each level's outline is derived from its synthesis and the utilizations and
channels that the targets give (doc/floorplan.rst section 1.1 and
doc/floorplan_top.rst section 1.1). The outlines are held as goals on die
area from RTL freeze on, and a later change that needs a larger outline must
give its reason. The outlines are given in the table below.

===============  ====================  ===============================  ============  =====================
Level            Die (um)              Core (um)                        Die (um2)     Rule
===============  ====================  ===============================  ============  =====================
``pec_lane``     132.624 x 82.890      0.270 0.540 132.354 82.080       10,993.2      1.6:1, 46% at start
``pec_history``  99.900 x 99.900       0.270 0.540 99.630 99.630        9,980.0       square, 52% at start
``pec_top``      569.808 x 231.660     2.160 2.160 567.648 229.500      132,001.7     channels 12 um at most
===============  ====================  ===============================  ============  =====================

The core of each partition is one row inside its die at the sides, two rows
at the south edge and, for the lane, three at the north edge, where the M5
pins would otherwise cut the supply straps short of the outer rails. The
top's core is
2.16 um inside its die, and its channels between blocks are 11.664 um
between lanes and 11.958 um below the history.

10. ECO revision
================

10.1 Revisions
--------------

The block is delivered in two revisions. The base revision is the one
specified in sections 1 to 9, and it is the default everywhere. The ECO
revision adds two functional changes to it, made by script on the routed
database after netlist freeze. They are listed in the table below.

======  =========================================================  ==============================
Change  Function                                                   Levels
======  =========================================================  ==============================
ECO 1   apply rounds the shift half up and saturates at full dose  ``pec_lane``
ECO 2   saturation record of the history, read over AHB-Lite       ``pec_history``, ``pec_top``
======  =========================================================  ==============================

Everything that this section does not change stays as specified for the
base revision. The reference model implements the ECO revision when its
``eco`` option is set, and the base revision otherwise. Firmware tells the
revisions apart by the ID register, which reads 0x5045_4301 in the base
revision and 0x5045_4302 in the ECO revision (section 7.2 of *Cloquet-PEC
dose compensator: interface*).

10.2 Apply with rounding (ECO 1)
--------------------------------

In the ECO revision an edge pixel p with the selected shift s (-128 to 127)
becomes

    r = floor((s + 4) / 8)

    q = min(31, max(0, p + r))

in all eight pixel slots of every lane. The fraction of a shift is
s[2:0] / 8, the low three bits of its two's complement, which is never
negative (s = -5 is -1 + 3/8). A shift whose fraction is one half or more
(s[2:0] of 4 to 7) rounds up to the next whole step, towards plus infinity
for both signs, and any other shift keeps the base revision's floor. The
rounded shift is therefore the base revision's s >>> 3 plus bit 2 of s. It
lies in -16 to 16, and a shift of 124 to 127 gives r = 16, never a wrapped
value. Pixels that are not edges are unchanged, as in the base revision. The
dose of a group is the sum of its corrected pixels (section 3.5), so ECO 1
also changes the heat and the levels that follow from it.

The base revision already clamps at 0 and 31 (section 3.4), so saturation at
full dose needs no new clamp. The sum p + (s >>> 3) + s[2] lies in -16 to 47
and fits the base revision's seven-bit signed sum, which spans -16 to 46.
Only a separately formed r would need six bits. In SystemVerilog every
operand of the sum must be signed, because an unsigned bit-select or pixel
makes the whole expression unsigned and turns the arithmetic shift into a
logical one. With s declared ``logic signed [7:0]`` and the sum
``logic signed [6:0]``, the sum is written

    sum = $signed({2'b00, p}) + (s >>> 3) + $signed({1'b0, s[2]})

The rounded shift at each fraction value is given in the table below, for a
positive and a negative shift, beside the base revision's.

========  ============  ============  ===========  ========  ============  ============  ===========
s         s / 8         Base (floor)  ECO r        s         s / 8         Base (floor)  ECO r
========  ============  ============  ===========  ========  ============  ============  ===========
8         1.0           1             1            -8        -1.0          -1            -1
9         1.125         1             1            -7        -0.875        -1            -1
10        1.25          1             1            -6        -0.75         -1            -1
11        1.375         1             1            -5        -0.625        -1            -1
12        1.5           1             2            -4        -0.5          -1            0
13        1.625         1             2            -3        -0.375        -1            0
14        1.75          1             2            -2        -0.25         -1            0
15        1.875         1             2            -1        -0.125        -1            0
124       15.5          15            16           -124      -15.5         -16           -15
127       15.875        15            16           -128      -16.0         -16           -16
========  ============  ============  ===========  ========  ============  ============  ===========

Examples of the corrected pixel are given in the table below, with each sum
before its clamp at 0 and 31.

=====  =====  ========  ======  ========  =====
p      s      Base sum  Base q  ECO sum   ECO q
=====  =====  ========  ======  ========  =====
20     12     21        21      22        22
20     -4     19        19      20        20
1      -4     0         0       1         1
1      -12    -1        0       0         0
2      -28    -2        0       -1        0
15     127    30        30      31        31
16     127    31        31      32        31
31     4      31        31      32        31
31     8      32        31      32        31
31     127    46        31      47        31
0      -128   -16       0       -16       0
16     -124   0         0       1         1
=====  =====  ========  ======  ========  =====

10.3 Structure of ECO 1
-----------------------

In the frozen lane the table word goes from the ``rd_out`` pins of the table
macro (``u_table/u_macro``) to the eight entry selects without a register,
and the select register keeps bits 7 to 3 of each slot's entry
(``table_shift``). Synthesis removed every gate that carried bits 2 to 0, so
the 32 nets ``table_word[8e+2]`` (entry e of 0 to 31) have no load in the
frozen netlist, and ECO 1 taps them there. Its parts are listed in the table
below.

==============  =================================================================
Part            Rule
==============  =================================================================
Bit-2 select    one per slot, from the 32 nets ``table_word[8e+2]`` and the
                slot's existing decoded entry selects, in the stage of bits 7
                to 3
Bit-2 register  one flop per slot, loaded with the slot's ``table_shift`` bits
Carry           bit 2 of the shift enters the slot's existing seven-bit sum as
                the carry into bit 0
Clamp           unchanged
Latency         unchanged, ``pix_out_valid`` at T+14 and ``hist_dose_valid`` at
                T+15 (section 4.2)
==============  =================================================================

No logic is added after the clamp and no pipeline stage is added, so the
heating loop (section 4.6) and the equal latency of the four lanes, on which
the order of section 10.4 rests, are unchanged. The structure follows from
the cell limit of section 10.7 and from timing. A Yosys mapping of a
stand-alone select and apply (ASAP7 LVT cells at SS) added 476 cells to a
lane, 75 of them for each slot's select and register, against an estimate of
about 280 for the structure above. Unplaced at SS, the carry into the sum
adds about 10 ps to the 217 ps of a slot's add and clamp, where a separately
formed r would put about 104 ps ahead of the adder, and an increment after
the clamp about 156 ps behind it. The bit-2 selects and registers are placed
beside the existing entry selects, west of the table, and the carries in the
stripes that the lane keeps free beside its apply stage (section 1.2 of
*Cloquet-PEC dose compensator: floorplan*).

10.4 Saturation record (ECO 2)
------------------------------

In the ECO revision the history keeps a saturation record, which is a flag
and an 11-bit tile index (section 3.6), and an armed bit that enables it. A
dose saturates its tile when the true sum of the tile's heat and the dose
exceeds 65,535. The true sum is the 17-bit sum that the accumulate forms
before it saturates at 65,535 (section 4.5), so a dose of 0 never saturates
and any dose above 0 into a tile at 65,535 does.

While the record is armed, the first saturating dose sets the flag and
records the index of its tile. Later saturations change neither the flag nor
the index, and decay, later passes and later jobs keep both. The record is
cleared to flag 0 and index 0 in two cases:

* A history clear, from the cycle in which the history takes the clear
  command (``seq_clear``), before any tile is written. The clear also arms
  the record.
* A core reset, which also disarms the record.

The heat is undefined after a core reset until the next clear
(section 3.10), and the record stays disarmed for as long. A job that runs on
that heat leaves the flag at 0, even where its adds exceed 65,535.

The index holds the lane, the tile row and the tile column of section 3.6.
The tile row is that of the row within its pass (T = y >> 4), which never
exceeds 31, because R is at most 512.

First is the order in which the adds take place. The four lanes take each
stream beat in the same cycle, and every lane has the same latency from a
beat to the add of its dose, so the doses of one stream beat are added in
one cycle, one in each channel. The order of saturating doses is therefore
the following:

* Of doses of different jobs, passes or rows, the earlier one is first.
* Within a row, the dose of the earlier stream beat is first. Odd lanes send
  their rows from east to west, so in an odd lane the tile of tile column 15
  is reached first.
* Doses of one stream beat in different lanes saturate in the same cycle,
  and the one of the lowest lane is first.

A group's dose is added as one value, and the two groups of a tile in a row
are added one after the other in stream order. The record does not depend
on the bypass, on gaps in ``pix_in_valid`` or on ``pix_out_ready``.

A pass adds at most 7,936 to a tile (256 pixels of 31). With DECAY_SHIFT of 3
or less the heat before a decay never exceeds 63,488, so no tile can
saturate. With DECAY_SHIFT of 4 or more a tile at full dose from a clear
saturates in pass 9 to 12, and in pass 9 from DECAY_SHIFT 6 on. The worked
case in the table below starts from a clear. Both tiles gain 7,936 in each
pass and lose 1 in each decay from the fifth on, so each holds 63,484 after
pass 8. In pass 9 the ninth add of each reaches 65,716. It is the dose of
stream beat 20 of row 500 in both lanes (group 20 of lane 2 and group 11 of
lane 3), so both tiles saturate in one cycle and the lower lane's tile is
recorded.

=============================  ======================================================
Item                           Value
=============================  ======================================================
Job                            R = 512, P = 9, EDGE 127, DECAY_SHIFT 15, weights 0
Image of every pass            tiles (lane 2, tile row 31, tile column 10) and
                               (lane 3, tile row 31, tile column 5) at 31, every
                               other pixel 0
First saturating add           pass 9, row 500, stream beat 20, lanes 2 and 3
Recorded index                 lane 2, tile row 31, tile column 10 (0x5FA)
SATURATION after the job       0x05FA_0001
=============================  ======================================================

The history presents the record on two new output ports,
``status_saturated`` and ``status_tile``, in the twelve reserved pin slots
of its south edge. The top carries the record into the ``hclk`` domain and
shows it in the read-only register SATURATION. The ports, the register, its
crossing, its behaviour across each reset and the order of events that meet
on it are specified in section 7 of *Cloquet-PEC dose compensator:
interface*.

10.5 Record logic (ECO 2)
-------------------------

The record is set from the carry (bit 16 of the 17-bit sum ``total``) of each
slice in the add stage of ``u_accumulate`` in every channel
(``channel[k]``), qualified by ``add_valid``, with the word in ``add_word``
and the slice that carried giving the tile. That tap adds a load to the
accumulate's one-cycle loop (section 4.5). To keep the loop as it is, the
carries may pass one register stage, so the record is set at the end of the
add's cycle or at the end of the cycle after it. A clear that the history
takes in the add's cycle or in the cycle after cancels the update in both
cases.

The new flops of the history are listed in the table below.

====================  ==========  ===============================================================
Flops                 Count       Rule
====================  ==========  ===============================================================
Armed bit             1           set by the registered ``seq_clear``, cleared while the
                                  history's reset is asserted
Flag and tile index   12          cleared by the registered ``seq_clear`` and while the reset is
                                  asserted, loaded only by the first saturation while armed
Carry stage           0 to 16     one per slice of each channel where the update lags by a
                                  cycle, cleared like the flag
====================  ==========  ===============================================================

Every new flop sits on a leaf of the history's clock tree that no clock gate
drives, such as the leaf of the port registers of ``seq_clear`` and
``rst_n``. A clear or a reset therefore clocks it in every cycle, also while
the accumulate's gated leaves are idle, and each flop holds its value
through its data input. The clears are synchronous, because the ASAP7 scan
flops have no reset pin, and a core reset holds the history's reset for at
least ten cycles (section 7). Each new flop becomes an ``SDFH``
with its ``SE`` on ``scan_en``, like every flop of the partition, and is
stitched next to its nearest flop in chain 3 or 4, which run through the
middle of the partition beside the pin slots. Those chains grow by the flops
they take, and the scan shift simulation reads their lengths from the ECO
netlist.

10.6 Requests that meet in the history
--------------------------------------

A clear and a saturating add cannot meet at the top ports, because CLEAR is
refused while a job runs and a job completes only after its last dose has
been added. Nor can they meet at the history's ports, where ``seq_clear``
must not be given from ``seq_start`` until the job's last ``seq_pass_done``
(section 4.2 of *Cloquet-PEC dose compensator: interface*), and
the assertion in ``pec_history_channel`` that no request, dose or decay is
in flight while a clear runs guards that rule. The order below is internal
to the history, and the clear wins. A saturating
add in the cycle in which the history takes a clear command, or in the cycle
before it, leaves the record at 0. A core reset in any cycle leaves the
record at 0 and disarmed, because it also empties the accumulate pipeline.
The top ports cannot reach these cases, so an assertion in ``pec_history``
checks them: the flag rises only after a saturating add that the history
takes at least one cycle after it took the last clear, and never while the
record is disarmed.

Saturations of the same stream beat in two or more channels take the lowest
lane's tile. Two saturating doses of one channel come from different beats,
so they never meet in one cycle.

10.7 Limits of the ECO scripts
------------------------------

Each ECO is a script on the routed database of the base revision. Macros,
existing pins, the clock tree and the power grid stay as they are, and ECO 2
adds only the history's two status ports, in its reserved pin slots. The
limits of each level are given in the table below, with the placed cells of
the frozen routed database and 1% of them rounded down.

===============  ============  ===========  ===========
Level            Placed cells  Added cells  Moved cells
===============  ============  ===========  ===========
``pec_lane``     24,647        300          246
``pec_history``  36,776        300          367
``pec_top``      25,301        300          253
===============  ============  ===========  ===========

Cells are counted by comparing the frozen and the ECO netlist and DEF of a
level by instance name. An added cell is an instance that the frozen netlist
does not hold, or one whose master has changed, so a resized or swapped cell
counts once. Inserted buffers, tie cells and the new scan flops count, and
fill, decap and tap cells are left out. A moved cell is an instance of both
databases whose location or orientation differs. A resized cell that keeps
its origin is added but not moved. Removed cells are reported, not limited.

The scripts run no global placement and build no new clock tree. New cells
are legalized into free sites near their drivers and loads, and an existing
cell moves only where the legalizer makes room for one, which counts against
the limit. The lane's moved limit is lower than its added limit, so ECO 1
must place most of its cells without displacing others. Routing is
incremental. A count of ECO 2 on its RTL change gave 164 added cells in the
history and 106 at the top. The run record of each ECO gives the added,
removed and moved cells of each level it changes, the routing overflow before
and after (for ECO 1 also in the apply region), and the worst setup paths
into the apply stage's registers or the accumulate's registers before and
after.

10.8 Verification of the ECO revision
-------------------------------------

The ECO revision has its own cases, written from the reference model with
its ``eco`` option, and the same testbench runs with the revision's
testbench change applied. The base revision never runs the ECO cases. The
cases, the testbench change and the runs are described in section 10 of
*Cloquet-PEC dose compensator: verification*.
