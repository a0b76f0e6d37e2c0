===========================================
Cloquet-PEC dose compensator: design review
===========================================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan added six cases. Each
finding below was worked as a concrete case, and each row names the
testbench run (doc/verification.rst) or the implementation run (runs/) that
covers it. Severity is serious where a finding loses or corrupts data or a
command, and minor otherwise.

2. Findings of the first review
===============================

The serious findings of the first review are listed in the table below.

====  ============================================  ========  ================================================  ============================
Item  Failing case                                  Severity  Fix                                               Test or run
====  ============================================  ========  ================================================  ============================
R1    A tile row decayed between its last lookup    serious   Each tile row is decayed once per pass, after     ``heat_rule``, ``r512``,
      and its last doses loses doses or decay (R =            its last lookup and its last dose; the last two   ``saturation``, history
      64, doses in the last row of a tile row)                tile rows after the pass's last dose; busy holds  decay assertions
                                                              until the final decay is written
R2    A tap word read a word span early misses      serious   Tap words of a span are read when the request of  ``heat_rule``, ``gaps``,
      doses of the row before                                 group 8w-2 arrives, about 20 cycles after the     history inclusion assertion
                                                              last dose it must include
R3    A window assembled by cycle count, with gaps  serious   The front end advances by valid beats; a window   ``gaps``, ``bursts``,
      in ``pix_in_valid``, reads a group that has             is assembled three beats after its last input     ``heat_rule``
      not arrived
R4    An output FIFO smaller than its credit loop   serious   32-beat FIFO; the room rule counts every output   ``workload`` (throughput),
      overflows or throttles the stream                       beat in flight                                    ``bursts`` (long ready
                                                                                                                drops)
R5    Flush beats ignore the FIFO's room            serious   Flush beats obey the room rule                    ``bursts`` (ready low across
                                                                                                                the job's end)
R6    The throughput figure had no window           serious   Figure counts from the first to the last output   ``workload``
                                                              beat of a job; fill and flush printed beside it
R7    An AHB transfer in the first cycle after      serious   Address phase captured without reset; data phase  ``fabric_reset``
      ``hrst_n`` rises is lost                                waits until the slave's reset ends
R8    A one-sided or short reset creates or loses   serious   Minimum reset width; each handshake half reset    ``core_reset``,
      a command                                               by either reset; done_count in STATUS             ``fabric_reset``
R9    Commands accepted on stale state              serious   Pending and busy in ``hclk``; ERROR on command,   ``regs``, ``fabric_reset``
                                                              configuration and table writes while busy; in
                                                              place of a busy flag that resets to 1, busy
                                                              includes the core's busy level through a
                                                              synchronizer without reset, so it shows a
                                                              running job from the first cycle after a fabric
                                                              reset
R10   Multi-bit status crosses as levels            serious   Pass count in Gray code through the synchronizer  ``workload`` (status reads
                                                              wrapper; done_count kept in ``hclk``              during passes), sign-off
                                                                                                                ``crossings``
R11   The dose table did not fit where it was       serious   Table flush north and centred; the entry selects  lane placement and global
      drawn (256 bits across the macro on M6)                 on its pin side                                   route (runs/)
====  ============================================  ========  ================================================  ============================

The minor findings are listed in the table below.

==========================================  ==============================================  ==================================
Failing case                                Fix                                             Test or run
==========================================  ==============================================  ==================================
Orientation ties undefined                  A tie goes to the lowest angle                  ``edges``
R or P out of range had no outcome          START answers ERROR                             ``regs``
CLEAR while a job runs not in the ERROR     Listed among the writes refused while busy      ``regs``
list
ECO 2's first saturated tile ambiguous      A true sum over 65,535; the lower lane wins a   ECO 2 test (not built yet)
                                            tie
History 55% full at 80 x 80 um              Outline derived from synthesis                  floorplan check in CI
                                                                                            (scripts/check_floorplan.tcl)
==========================================  ==============================================  ==================================

3. Findings of the second reading
=================================

The six cases of the second reading all held for the plan as written. The
table below gives the fix now in the specification and the test that shows
it.

====  ================================================  ========  ==================================================  ==========================
Item  Failing case                                      Severity  Fix                                                 Test or run
====  ================================================  ========  ==================================================  ==========================
S1    ``pix_in_ready`` stays high during the flush, so  serious   Ready falls after P x R x 32 accepted beats and     ``regs``, ``gaps``,
      the next job's first beats are taken into the               stays low until the next start; the bench counts    ``bursts`` (accepted
      flush                                                       accepted beats with valid held high                 beats counted)
S2    Back-to-back AHB writes escape the pending and    serious   ERROR decided in the first data-phase cycle from    ``regs`` (back-to-back
      range checks                                                the registers as the previous transfer left them    writes)
S3    Acknowledge and busy cross separately, so the     serious   The acknowledge is sent on completion, so busy      ``regs``, ``workload``
      block reads idle for one cycle after a start                covers the whole command                            (status polling)
S4    Updates to neighbouring tiles of one heat word    serious   Whole-word bypass by word address; writes skip      ``workload``,
      overwrite each other                                        only for the same word                              ``heat_rule``
S5    A write soon after fabric reset is lost on a bus  serious   Address phases captured from the first edge         ``fabric_reset`` (default
      with several slaves                                         without reset and carried out when the reset ends   slave model)
S6    Input gaps separate heat levels from the tiles    serious   Levels requested per output group and returned in   ``gaps``, ``bursts``,
      they belong to                                              order into a 16-entry lane queue; heat rule         ``heat_rule``, lane queue
                                                                  defined by event order                              assertions
====  ================================================  ========  ==================================================  ==========================

4. Review of the ECO revision
=============================

The ECO revision was reviewed before any ECO script ran, by a reviewer who
had only the requirements and the revision's sections of the specification
and the interface document. The reviewer worked concrete cases through them:
the change's cell count against 300 per partition, the moved cells against
1%, the status crossing, the resets and the timing into the apply stage. The
cell counts and delays in the failing cases are estimates from Yosys and
OpenSTA on the ASAP7 LVT library at SS, without placement or wires. Severity
is high where the ECO could miss a customer limit or the testbench could not
check the stated outcome, medium where an integrator would have to guess,
and low for wording.

Each finding is listed in the table below with the fix now in the text. S
and I name sections of *Cloquet-PEC dose compensator: specification* and
*Cloquet-PEC dose compensator: interface*, and the cases and commands are
those of section 10 of *Cloquet-PEC dose compensator: verification*.

====  ============================================  ========  ==================================================  ============================
Item  Failing case                                  Severity  Fix                                                 Test or run
====  ============================================  ========  ==================================================  ============================
E1    A stand-alone bit-2 select and apply maps to  high      S10.3 fixes the structure: bit 2 from               ECO 1 run record (added
      476 added cells per lane against 300                    ``table_word[8e+2]`` through the existing decoded   cells of the lane)
      allowed, and only a structure that reuses               selects, carry into the sum. S10.7 gives the limit
      the existing selects fits (about 280)                   and the counting rule
E2    1% of the lane's 24,647 placed cells is 246,  high      S10.7 gives 246, 367 and 253 and defines added and  ECO run records (moved
      below the 300 cells that ECO 1 may add, and             moved cells, with no global placement               cells, overflow before and
      no moved cell was defined                                                                                   after)
E3    A separately formed r puts about 104 ps       high      S10.2 and S10.3: carry into bit 0 of the existing   ECO 1 run record (apply
      ahead of the adder, and an increment after              seven-bit sum, nothing after the clamp, latency     paths), ``workload`` fill
      the clamp about 156 ps behind it, on the                unchanged                                           and flush cycles
      critical apply path
E4    ``r = (s >>> 3) + s[2]`` typed as written is  high      S10.2 gives the formula in arithmetic and the       ``edges`` (8,192 pairs in
      unsigned, so s = -128 gives 16 and every                SystemVerilog sum with signed operands              every slot) and model tests
      negative shift is wrong                                                                                     of every shift and pixel
E5    The tap of bit 2 was not named, and the       medium    S10.3 names ``table_word[8e+2]`` at the ``rd_out``  query of the frozen lane
      frozen netlist keeps bit 2 only at the table            pins of ``u_table/u_macro``, without load and       netlist, ECO 1 run record
      macro's pins                                            without a register before the selects
E6    No example had a base sum above 31, so the    medium    S10.2 states that the base clamps and adds p = 31   ``edges`` and a model test
      base revision's clamp was not shown                     with s = 8 and s = 127                              of the examples
E7    s = -5 read as -0.625 with a fraction of      low       S10.2 defines the fraction as s[2:0] / 8 and heads  model test of the fractions
      0.625 rounds to 0, against -1 by the formula            the column Base (floor)
E8    Core reset, then START without CLEAR: the     high      S10.4 adds an armed bit, set by a clear and         ``saturation``: job without
      record was undefined in S10.3 and 0 in I7.4,            cleared by a core reset. I7.4 and I7.5 follow       a clear after the mid-job
      and the heat left in the macros can set the                                                                 core reset (misses on the
      flag                                                                                                        current RTL)
E9    A flag synchronizer reset by ``hrst_n``       high      I7.3: no reset on the flag's synchronizer, the      ``fabric_reset_read``,
      clears the copy, so the first read after a              copy or the core-reset synchronizer, and the copy   ``core_reset_read``,
      fabric reset returns 0 instead of the record            is cleared by the synchronized flag or core_reset.  ``core_reset_polled``
                                                              I7.4 bounds the clear at the eighth ``hclk`` edge
E10   A copy loaded while the synchronized flag is  medium    I7.3: the copy loads once, only while its own flag  ``clear_polled``
      1 holds flag 1 with tile 0 for a few cycles             is 0
      after a CLEAR
E11   The qualified crossing needs the tile path    medium    I7.1 gives the pin order, M5 and the 600 ps         ECO sign-off (crossings,
      well below 5 ns, and no bound, budget, pin              budget. I7.3 applies the top's 941 ps bound to      timing), not run yet
      order or layer was given                                both paths
E12   Record flops on the accumulate's gated leaf   medium    S10.5: ungated leaf, synchronous clears, history    ``clear_polled`` after an
      miss an idle CLEAR, and the scan flops have             chains 3 or 4. I7.3: top flops on the leaf of       idle pipe, and the scan
      no reset pin                                            ``u_status``, chains 8 and 9                        shift simulation of the ECO
                                                                                                                  netlist, not run yet
E13   A registered detection, added to spare the    medium    S10.5 allows one cycle of lag, names the tap, and   history assertion (S10.6),
      one-cycle accumulate loop, sets the record              lets a clear in the add's cycle or the next cancel  ECO 2 run record (accumulate
      one cycle after a clear                                 the update                                          paths)
E14   The clear-wins rule cannot be reached from    low       S10.6 gives it to an assertion in ``pec_history``   assertion, not written yet
      the top ports
E15   "Well after" was no number, and the flag      low       I7.3: the record is shown within 13 ns of the add,  ``saturation``: saturation
      needs up to four ``hclk`` edges after it                and the acknowledge leaves at least 30 ``clk``      on the last dose, read after
      reaches its synchronizer                                cycles after the last add                           the first busy 0
E16   A tile gains at most 7,936 a pass, so with    medium    S10.4 states the bound and a worked case, lanes 2   ``r512`` (worked case) and
      DECAY_SHIFT 3 or less nothing saturates, and            and 3 on one beat, SATURATION 0x05FA_0001           model tests of the bound and
      an all-white field records index 0                                                                          the case
E17   Firmware that reads 0x14 cannot tell the      medium    S10.1 and I7.2: ID 0x5045_4302 in the ECO           directed step 1 and ``regs``
      revisions apart                                         revision, and ERROR at 0x14 in the base             in both revisions (misses on
                                                                                                                  the current RTL)
E18   The tile row of a job longer than 512 rows    low       S10.4: the tile row of the row within its pass, at  ``r512`` (tile row 31)
      was not defined                                         most 31, because R is at most 512
====  ============================================  ========  ==================================================  ============================
