Roseroot-DRB design review
==========================

The first table lists the failing cases found in the plan before design work, with the fix now in the plan. The
second lists the cases found in the revised plan and their status. Each row names the testbench run, Murphi model or
sign-off check that covers it. Their results are kept with the runs, not here. The status is that of run 24, the
closing ``make signoff`` of commit 072b7dc (RTL of 92db564), in which every bench run passed and the sign-off ended in
SIGNOFF PASS (runs/run24_closing.rst).

Review of the plan
------------------

=====  ==================================================  ========  ==================================================  ==============================
No.    Failing case                                        Severity  Fix                                                 Covered by
=====  ==================================================  ========  ==================================================  ==============================
R1     After the span from N1 to N2 fails, a frame from    serious   SOF carries a wrap count. A turning node adds one,  test=wrap, model/ring.m
       N0 to N3 is turned at N1 onto ring B, reaches N0              or drops the frame at 2. A node strips its own
       and is stripped there as its own, so N3 never gets            frame only when the count is even or it is wrapped
       it. The broadcasts of a dead node circulate.                  itself.
R2     A unicast to node 63 is copied by every node as a   serious   Class 3 is the broadcast class whatever the         test=reorder, test=workload
       broadcast, and the class-3 unicasts and broadcasts            destination. Unicasts use classes 0 to 2 to any of
       of one source drop each other in one filter key.              64 nodes.
R3     A lookup writes three edges after its read, so a    serious   Three-deep bypass on the 8-bit key against the      model/seqtable.m, assertion in
       lookup of the same key in the next three cycles               write register and the two writes before it,        drb_dup_filter, test=reorder
       reads the old entry, and the third shares an edge             newest match first.
       with the write. A frame and its replay two cycles
       apart are both delivered.
R4     Frame 6 of a key is parked on ring A when frame 5   serious   Every delivery goes through the release sequencer   model/ring.m, test=reorder
       arrives on ring B. Frame 5 is delivered at once               one frame at a time, and an in-order frame of a
       and frame 6 is released by the engine that is free            key with releases pending is queued behind them.
       first, so the host sees 6 before 5.
R5     Passing words meet the other ring's words at the    serious   Transit and add queues at each transmit port,       assertion in drb_switch,
       bus, and a passing header waits behind a 17-word              classification at the FIFO read, one bus register,  test=workload
       host frame that owns the transmit FIFO, so the                passing words first and the rings in turn. The
       5-cycle bound fails.                                          path is 4 cycles with one spare.
R6     A neighbor 100 ppm faster than our transmit clock,  serious   Two IDLEs follow every frame, and the second is     test=offset
       with no flow control on the link, fills the                   dropped while the transit backlog is above
       receive FIFO at 2,500 words a second until it                 WATERMARK.
       overflows.
R7     With the rings busy, the host sends faster than     serious   A credit byte (free space in units of 8 words)      test=credit
       the rings take its frames, and the host-in queue              travels on hout_data while hout_valid is low, and
       overflows in about 40 us with no way to hold the              reads 0 while the host-in domain is in reset.
       host off.
R8     The SPI domain leaves reset through a synchronizer  serious   spi_cs_n high resets the SPI shift logic directly.  test=spi, test=resets
       that needs two spi_sck edges, and the clock is
       stopped between transfers, so the first two bits
       after every reset are lost.
R9     MBIST started with traffic running corrupts         serious   MBIST holds the datapath, link and host domains in  test=mbist
       pointers and tags, queue port A is never timed at             reset, moves queue port A to clk_core, keeps the
       135 MHz, and a checkerboard left in the sequence              enables low around each BIST_EN change and repeats
       table drops frames as behind the window.                      the table clear.
R10    A neighbor that dies in mid-frame leaves its        serious   Loss of activity or a receive reset ends the open   test=wrap, test=resets,
       transmit queue owned by half a frame for ever, and            frame as bad and empties the core side without the  model/ring.m
       a later reset could splice the next frame onto it             receive clock. A host-out reset drops and commits
       with a good CRC.                                              the frame being sent.
R11    The 16 mA output pad is rated for 2.1 pF against a  serious   sg13g2_IOPadOut30mA on every output, with the       electrical
       10 pF board load, and its 3.75 ns edges exceed a              outside pins listed under [[timing.macro_pin]]
       neighbor's 3.5 ns input slew limit.                           because its tables reach 30 pF.
R12    A forwarded clock made from the falling edge lands  serious   Only the rising edge of clk_tx_ref is used.         slack on the generated clocks,
       4.7 to 7.7 ns after the data, because the input               Forwarded clocks are edge-aligned, and the data     sdc
       pad's falling edge lags, and moving it to the                 lag them by 1.0 to 5.5 ns, trimmed to the middle.
       middle breaks the neighbor's 1.0 ns hold.
R13    A frame forwarded with a corrupted CRC counts as    minor     The neighbor counts every SOF, and both counts      model/ring.m, test=wrap
       sent here but not as received at the neighbor, so             restart when the link comes up.
       later wraps replay the wrong frames.
R14    A node's own broadcast coming home matched both     minor     The source test comes first.                        test=workload, model/ring.m
       copy and strip, copy came first, and it lapped the
       ring for ever.
R15    The last word reaches the transmit side about 40    minor     A passing frame starts once three words or its end  test=workload, test=crc
       ns after the others, with its CRC status, so a                are held.
       transmitter that starts on the first word runs dry
       inside every passing frame.
R16    The first read bit has to leave 50 ns after the     minor     A turnaround byte gives the core 800 ns.            test=spi
       last address bit, too soon for a request to reach
       the core and come back.
R17    The data and mask inputs of the macros need 1.05    minor     The pin-edge channels leave room for one or two     slack
       ns of hold at the slow corner, not 0.85 ns, on                delay cells an input, and the estimate carries 500
       about 2,000 inputs.                                           to 1,900 hold cells.
R18    The free ring inside the pads is 105 um, not 130    minor     Pad order as in the integration notes, matched      slack on the ring ports,
       um, only about ten pads face the middle band, and             transmit routes, and the sequence table moved       placement
       the clk_core pad sat over the sequence table.                 west.
=====  ==================================================  ========  ==================================================  ==============================

Second review
-------------

=====  ==================================================  ========  ==================================================  ==============================
No.    Failing case                                        Severity  Status                                              Covered by
=====  ==================================================  ========  ==================================================  ==============================
1      A link that fails in one direction only leaves the  serious   Fixed. A side whose own receiver has failed sends   test=wrap
       sender unwrapped, so it keeps sending into a link             LINK_DOWN, and a node that receives it wraps that
       whose far end discards everything.                            side but keeps its heartbeats.
2      One noisy link corrupts frames that the next node   serious   Fixed. A bad frame is                               test=crc
       counts as its own link errors, so a healthy link              forwarded with the inverted CRC, which the next
       downstream trips the CRC threshold and wraps.                 node drops without counting a link error.
3      Turned traffic overtakes the replay, so later       serious   Fixed. A wrapped side turns nothing until its       test=wrap, model/ring.m
       frames move the window first and the filter drops             replay has caught up. Frames bound for it still     (ring_turn, full run, and its
       the recovered frames. With h frames of a key                  leave on it and enter its history, and are          counterexample);
       unretired, the replay is lost once 18 - h later               replayed in the order sent. Where the replay        the load:
       frames of the key, or 13 parked frames of any key             cannot keep pace, behind a back-to-back passing     test=replay_mid_frame
       on that ring, go ahead of it, or once one of them             stream or a stream of long frames through the
       stays parked for AGE_LIMIT.                                   wrapped side, the history takes the places of
                                                                     frames it has still to read. The interface page
                                                                     states which are lost (the oldest unread, two at a
                                                                     time) and each counts in CNT_LOST_WEST or
                                                                     CNT_LOST_EAST and sets IRQ.replay_lost.
4      A second copy of a resync frame, for example from   serious   Fixed for every copy that a replay brings across a  model/seqtable.m,
       a replay, restarts the window behind frames                   failed link. The table keeps E - R - 1 in its       test=resync_reuse
       already delivered.                                            spare field and bitmap bit 15 until E is more than
                                                                     16 past R, the furthest such a copy can come
                                                                     (interface specification, section Delivery to the
                                                                     host). A copy that races frames still delivered
                                                                     directly can come later and restarts the window, a
                                                                     stated limit (protocol round, row 8).
5      A broadcast turned once just before the ring heals  serious   Fixed. A node that is not wrapped and gets its own  test=wrap, model/ring.m
       keeps an odd wrap count, is never stripped and                frame back with count 1 passes it on with count 2   (ring_broadcast and its
       circulates.                                                   and does not deliver it. The frame is dropped at    counterexample)
                                                                     the next turn or stripped when it next comes home,
                                                                     R1 still holds, and every node still gets each
                                                                     broadcast in a ring with a single break.
6      Parked frames fill every reorder slot, after which  serious   Fixed. Park limit of 12 of the 16 slots. Above it   test=reorder
       no frame can be received, not even the one that               the oldest parked frame is treated as aged.
       would close the gap.
=====  ==================================================  ========  ==================================================  ==============================

Review of the protocol round
----------------------------

The count restart (C5), the late resync copies and the replay under load change the link protocol, so their rules
in the interface specification were reviewed again before the RTL was written, in the same way as the first plan:
a reviewer with only the specification and the changed plan worked restarts during a replay, wraps during RESTART,
resets of one domain and the extreme distances through them. The rows below are its findings, numbered as it
reported them.

=====  ==================================================  ========  ==================================================  ==============================
No.    Failing case                                        Severity  Status                                              Covered by
=====  ==================================================  ========  ==================================================  ==============================
1      Three rules for a replay whose side comes up (runs  serious   Fixed. The replay ends with the last frame sent     test=resets (a replay cut at
       to its end, stops after the frame it reads, ends              before RESTART (rule 5). After a forced wrap that   RESTART loses frames)
       at RESTART), and under one reading frames                     lifts it ends with the last frame sent before.
       unretired at the wrap are never replayed.
2      A side wraps again while its replay from the last   serious   Fixed. The new wrap extends the running replay,     no bench run yet
       wrap still runs. Restarting at the oldest                     which goes on from the frame it is reading through
       unretired frame sends frames a second time, and               every frame sent since. Only frames not yet read
       appending sends others in a different order.                  whole are due. A hand run of the same load on the
                                                                     RTL of 072b7dc replayed eight frames twice.
3      A false RESTART from one bit error (a heartbeat     serious   Partly fixed. A RESTART or RESTART_ACK that does    test=wrap (a RESTART and a
       with bit 7 cleared, or a ctl error on a payload               not follow an IDLE is a link error and not taken.   RESTART_ACK right after a CRC
       byte inside a frame) offsets the count, and a                 Sending each twice was not adopted. Heartbeats      byte)
       retire modulo 128 can retire a frame still on the             carry no check, so a bit error in a count can
       link.                                                         already retire too early, and a false RESTART from
                                                                     a heartbeat is one more case of that limit, which
                                                                     the page states.
4      RESTART clears the received count at once, so       serious   Fixed. The received count runs free, and the base   every run (counts after the
       several Gray bits cross together, and nothing                 taken at RESTART crosses in the answer's marker     answer). No run shows the
       orders the answer against the count crossing.                 word through the transmit FIFO and is subtracted    answer waiting, whose race
                                                                     there. The answer waits for five synchronizer       lies within a few transmit
                                                                     edges. Plan, Clocks.                                clocks.
5      No lower limit for HB_TIMEOUT. With HB_PERIOD 128   minor     Fixed in the page. HB_TIMEOUT times TICK_DIV        none (register range)
       and HB_TIMEOUT 15 ticks of 200 ns, a loaded                   cycles covers 5 us plus twice the cable delay, and
       RESTART exchange outlasts the timeout, and the                HB_PERIOD plus one frame.
       link never stays up.
6      An answer and an own RESTART due in one gap have    minor     Fixed. The answer goes first, each after one IDLE.  every run (answer within 400
       no stated order.                                                                                                  ns or 2 us)
7      The entry layout left bit 27 open once E moves      serious   Fixed. The field grows by the whole advance of E,   model/seqtable.m (every window
       more than 16 past R, and grew E - R - 1 by the run            the gap and the run, and a sum above 15 writes      and request, and two variants
       alone on a skip. A stale bit 27 reads as a frame              [31:27] as 11100. The plan says both, with an       that fail)
       parked at E + 16, so the real frame is later                  example.
       dropped as behind, and a short count after a skip
       makes R + 1 look like R, so the copy of R restarts
       the window.
8      A copy that races frames still delivered directly   serious   Not fixed. Stated in the interface specification    none
       (a side whose link still works, or a broadcast                (Delivery to the host, Chip to host) as a known
       turned back past the nodes that copied it) comes              limit, because at the filter such a copy looks the
       after E has moved more than 16 past R, and the                same as a source that restarts its numbering
       copy and the replayed frames behind it are                    behind the window.
       delivered again.
9      The second option of the source rule (send 16 more  serious   Fixed. A source must restart at a number other      interface specification
       frames before restarting at R) depends on E, which            than that of its last resync frame, with no other
       the source cannot see. With those frames lost, the            option.
       restart is dropped as a copy and two numberings
       mix.
10     A back-to-back stream of long frames 1.3% fast      serious   Fixed in part. An added frame drops its second      test=replay_mid_frame (IDLEs
       through the wrapped side outruns the replay even              IDLE while the replay has frames due, and after a   and the skip, behind a stalled
       with the other ring idle. Replayed frames kept                loss the replay skips the oldest frame held as      replay); the read pace has no
       both IDLEs and the read takes 755 ns a frame                  well, so it has two frame times for the next.       bench run
       against 740 ns, and once 16 behind every read was             Reading two words an access is not adopted,
       cut, so nothing was replayed.                                 because it changes the history datapath. A hand
                                                                     run of 200 such frames lost 8 (4%).
11     Frames that the history overwrites before a wrap,   serious   Fixed. At the wrap they are counted in the side's   test=wrap,
       while a neighbor's receiver is held in reset and              loss counter and set IRQ.replay_lost, as possibly   test=replay_mid_frame (counts
       its LINK_DOWN waits for the heartbeat slot, are               lost. LINK_DOWN timing is kept, because the C4      after forced wraps with more
       lost without a count.                                         rule needs it.                                      unretired frames than the
                                                                                                                         history holds)
12     The host gets only a count of lost frames, not      serious   Not adopted. The count and the interrupt are what   interface page
       which ones, and CNT_REPLAY is one counter for both            a wrap's recovery needs, and telling which frames
       sides.                                                        were lost is left to the hosts' end-to-end
                                                                     protocol. The identity of CNT_REPLAY and the loss
                                                                     counters is stated over both sides together.
13     RESET.tx cuts a replayed frame that was already     serious   Not fixed. The host that writes RESET.tx knows      interface page
       counted in CNT_REPLAY, and it is lost with no                 that frames in progress are lost, and the
       count.                                                        interface page says so.
14     The 1.3% offset leaves no room for a heartbeat      serious   Fixed in the interface page. The 1.3% holds with    interface page
       when the neighbors' HB_PERIOD differ, a WATERMARK             the same HB_PERIOD on both neighbors (0.66% for
       above about 30 never drops an IDLE before the                 1024 against 128), WATERMARK is at most 14, and a
       transit queue is full, and a full transit queue               full transit queue holds back the receive FIFO,
       was not defined.                                              which then ends the open frame as bad and counts a
                                                                     link error, as in release 1.0.1.
15     The plan was not brought up to date: the send       minor     Fixed. The plan gives the count restart at          plan
       counter still restarted when the receiver came up,            RESTART, an 8-entry transmit FIFO, 15 counters and
       the transmit FIFO had 16 entries against 8                    their gates, and the late copy and the replay loss
       elsewhere, 13 counters were counted, and the open             rule in its open points.
       points still called the late copy fixed within 7
       numbers and the replay at line rate open.
=====  ==================================================  ========  ==================================================  ==============================

One weakness of the replay was found by reasoning while its loss rule was written. When a forced wrap was lifted
before the replay had caught up, the frames that then left on that side still entered the history, and the replay
carried them too until the side had been quiet for 8 cycles. Under steady traffic it copied that side's frames onto the
other ring and counted as lost those it could not read in time although the neighbor received them. It is fixed by the
lift bound in the table below.

A second weakness was found by reasoning when the count restart and the loss rule were merged in the retransmit
engine. It concerns a replay that a RESTART has bounded. When a new header took the place of the last frame sent
before RESTART while that frame was still due, the loss rule counted it as lost and also skipped the frame after it.
That frame is the first one of the new counts and is not due to this replay, so ``CNT_LOST_WEST`` or
``CNT_LOST_EAST`` rose by one too many, and a frame at the bound itself could be counted as lost. The RTL now leaves
out the skip when the next frame lies at the bound and counts no loss once the index has reached it, so the index
stops exactly on the bound. The case needs a replay that is still 16 frames behind when its side comes up and keeps
losing frames in pairs until the last frame before RESTART is next in line as a header arrives. No bench run
reaches it, so the fix rests on reading alone.

A third weakness, in the count of frames that the receive port drops whole, was found by reasoning while its FIFO
entry was narrowed. The receive port keeps the number of such frames until an entry can carry it, and that number
stopped at 127, while the received count is taken modulo 128. When more than 127 frames were dropped while the FIFO
stayed full, for example through a ``RESET.tx`` held between about 14 us (header-only frames at line rate) and the
neighbor's heartbeat timeout, the count lagged the neighbor's from then on. A drop in the cycle that handed the
number over was lost as well. The number now wraps at 128 and a drop in that cycle starts the next number. No bench
run reaches either case, so the fix rests on reading alone.

Findings of the protocol models
-------------------------------

The Murphi models in ``model/`` found the cases below. Their traces are in the models' README.

=====  ==================================================  ========  ==================================================  ==============================
No.    Failing case                                        Severity  Status                                              Covered by
=====  ==================================================  ========  ==================================================  ==============================
C1     A one-deep bypass lets a lookup and its duplicate   serious   Fixed by the three-deep bypass (R3).                model/seqtable.m
       two cycles later both come out in order.
C2     A release broadcast before its verdict reaches the  serious   Fixed. A verdict leaves the filter at least two     model/ring.m, test=reorder
       engine is missed by both engines, and the slot is             cycles ahead of any release that it causes.
       held for good.
C3     A bit error that turns an IDLE into a SOF is        minor     Fixed. Both frame counts take only frames that      test=wrap, model/ring.m
       counted, so the heartbeat count runs ahead and                reach their CRC word, corrupted or marked bad       (ring_faults)
       retires a frame still on the link.                            ones included, so a stray SOF adds no frame and
                                                                     R13 stays fixed.
                                                                     Frames that the receive port drops whole on a       test=resets (after the
                                                                     full FIFO count too (plan, Retransmit history).     transmit reset)
C4     An outage shorter than a heartbeat period lets the  serious   Fixed. A fault of the receiver's own lasts, and     test=wrap, model/ring.m
       receiver come up before it ever sent LINK_DOWN, so            the receiver stays failed, until its side has
       the sender neither wraps nor replays.                         sent LINK_DOWN once since the fault began.
C5     The two ends of a link restart their frame counts   serious   Fixed. A side whose receiver comes up sends         model/ring.m (ring and its C5
       at different moments, so a sender can retire a                RESTART between frames and restarts its sent        counterexample), test=wrap
       frame before it arrives.                                      count there. The far end restarts its count on it   (heartbeat_before_restart)
                                                                     and answers with RESTART_ACK of the same tag, and
                                                                     the side retires nothing until that answer. A
                                                                     lost symbol ends in a heartbeat timeout. The
                                                                     received count runs free, and the transmit port
                                                                     subtracts the base that the answer carries.
C6     Two ends that both failed both send LINK_DOWN and   serious   Fixed. A fault of its own ends when the neighbor    test=wrap (one direction
       never see the heartbeats they need to come up.                is heard again, once one LINK_DOWN has gone out.    only), model/ring.m
                                                                                                                         (ring and its counterexample)
=====  ==================================================  ========  ==================================================  ==============================

Gaps in the testbench
---------------------

An analysis of the surviving mutants (RTL of 2973c2e) found no rule in the interface page that mutants 1, 3, 4, 9,
14 and 23 break. Four of them change no output under any input, though the mutant check's proof gives up on them:
mutant 14 inverts ``command_addr[0]``, whose hold path feeds the inverted bit back, so it flips on every SPI edge
and is right again by the time a write takes its address, and mutant 9 shows only for an over-long header whose
CRC state equals the residue, and the only such header has length 0. With this draw the bench cannot reach 26
of 30. The same analysis found three things the bench does not check:

* the start of the replay on the healthy side's pins against the failed side's last frame;
* the age skip's delivery, which is bounded only by a 6 us wait;
* a reset edge at start-up, since every run holds ``rst_n`` low from time 0, so logic that needs an asynchronous
  reset edge rests on the simulator's start values.
* the stray SOF case of the wrap run (C3) does not fail on the RTL from before the count rules with the timing it
  uses, so the rule that a stray SOF adds no frame rests on the model run with faults and on the count
  comparison that the neighbors make.

The clock gates that the link and host sides got for idle power leave one more gap of this kind. The host-out credit
and commit pointers are sampled on one ``clk_tx_ref`` edge in four, ``HB_PERIOD`` on one edge in 16 and the heartbeat
count only in the edges before a heartbeat. A gate held open on every edge only makes these samples fresher, so no
run fails on it, and a mutant of that kind will survive. The pointer and capture gates are exact instead: one that
shuts too early loses words or bytes, which the first frames after the idle window and the traffic runs catch.

These three are now run. The interface specification states the replay start (section Link monitor and wrap) and the
age skip's delivery time (section Delivery to the host). ``+test=replay_mid_frame`` checks the first replayed SOF to
a window of one transmit clock, against the wrap pin and against the end of the failed side's last frame, and
``+test=reorder`` checks six skipped gaps against the age bound in both directions. Every run now drives ``rst_n``
high for 60 ns, then low, and releases it at 100 ns. Mutant 23, which makes the replay start up to 100 ns early, was
applied by hand to a scratch copy of the RTL and moves the SOF to 100 to 110 ns after the last CRC byte on ``txb``,
which the run reports as a failure. The mutant check itself has not been run on these cases.

Mutants 3 and 107 belong to the draw of the RTL before the last round. On the round's RTL (92db564) the mutant check
draws anew, and run 23 caught 24 of 30 over all modules (bar 26) and 17 of 20 in control logic. The cases added after
the round catch mutants 23, 104, 106 and 110 of that draw, with two rules stated in the interface specification
(section Link monitor and wrap): a wrapped side starts turning only once its transmit port is empty, which is when the
last CRC byte has left the link, and a frame keeps its route to its last word. The survivors and the reason each has
no case are listed in the testbench README, section Mutants not caught. The host-out queue's room and a skip behind
the window, which mutants 3 and 107 needed, still have no case.

For release 1.0.1 the interface specification states the MBIST order (section MBIST): March C- on port A and then
port B, a solid and then a checkerboard background, and the first failing address that ``MBIST_ADDRn`` keeps. The
mbist run then starts a fourth MBIST with two stuck cells in ring A's retransmit macro, from a bench model of the
single-port SRAM, and expects ``MBIST_ADDR3`` to read 0x1B4. This catches mutant 5, which writes and expects the
same wrong background. Two more rules can only be seen from inside the design: a clock gate passes no edge against
a low enable outside scan and stays shut at idle unless the plan lists it (section Idle power), and the host-out
queue holds at most 253 unread words (section Memories). The sign-off's design check fails a bench that reaches
inside the design, so these are held by a second, assertion bench (``[[extra_bench]]``) with monitors bound to the
clock-gate cells and to the queue's macro. With both benches the mutant check of 2eb4916 caught 27 of 30 over all
modules and 18 of 20 in control logic; the pin-level bench alone catches 24 of 30, because the sign-off counts the
assertion bench for mutants but not at a release. Mutants 2, 13 and 14 survive and change nothing at the pins or
at the monitored points (testbench README, section Mutants not caught).

On the RTL of the protocol round (864e6b3) the mutant check draws anew where expressions changed. With both benches
it caught 27 of 30 over all modules and 17 of 20 in control logic (run 26). One new survivor in control logic
holds the transmit port's LINK_DOWN edge flag at 1, so that a LINK_DOWN counts only at one parity of the count sent.
The wrap run's single east outage came at the parity that hides it, so that outage now runs twice and each must
bring its own LINK_DOWN before the side comes up. Applied by hand to the east side, the mutant fails that case, and
the check on 6bd807b catches it: 27 of 30 and 18 of 20 with both benches. The pin-level bench alone catches 24 of 30 over all modules, below the release bar of 26, for the reasons given in the
testbench README, section Mutants not caught, and in run 26's record.

Review of the reset and replay round
------------------------------------

Probing the RTL of the protocol round at its pins found the nine faults in the first table. Each has a bench case
that fails on the protocol round's RTL (697192b) and passes on the mended RTL. The chip reset's rule (row 1) changes
the link protocol, so the ring model gained a reset of its middle node (run ``ring_reset``), and a reviewer with only
the requirements, the plan and the specification then worked cases through the changed rules. The second table lists
that review's findings, numbered as reported.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After a chip reset in traffic, a neighbor whose receiver stayed up goes on matching our heartbeats against its
       old sent count. Our first heartbeat carries 0 and retires its whole history.
     - serious
     - The chip reset is a fault of the receiver's own, so LINK_DOWN goes out before any heartbeat, the neighbor
       wraps, replays and restarts its count at its own RESTART.
     - test=resets (``chip_reset_in_traffic``), model/ring.m run ``ring_reset`` and case C7
   * - 2
     - Fourteen keys park one frame each. At the 13th the park limit skips four gaps at once and at the 14th none.
     - serious
     - One park-limit skip pending at a time, and the pick follows the parking order exactly, so the oldest parked
       frame is skipped first.
     - test=reorder (``park_limit``)
   * - 3
     - A passing frame cut upstream after its cut-through began leaves shorter than its header length, and every node
       downstream counts a link error. A header with a length above 16 leaves as header and CRC.
     - serious
     - The frame is filled with zero words to its header length and ends with the inverse CRC. An over-long header is
       neither forwarded nor delivered.
     - test=crc (cut passing frames), test=replay_mid_frame (``cut_frame_counted``)
   * - 4
     - Every chip reset sets ``IRQ.wrap_west`` and ``IRQ.wrap_east`` and raises ``fault_irq``.
     - minor
     - The wrap state and pins are 1 from reset.
     - test=spi (``quiet_reset``)
   * - 5
     - LINK_DOWN goes out in the quiet time after reset, which the specification called no fault.
     - minor
     - Settled by row 1: the quiet time is part of the reset's fault.
     - test=spi (``quiet_reset``), which passes on 697192b too
   * - 6
     - RESTART tag 0 and RESTART tag 1 before an answer get both answered.
     - minor
     - The answer is loaded only into an empty FIFO and dropped at its head while a newer one is pending. A RESTART
       less than 150 ns before the earlier answer leaves still finds it committed (interface specification).
     - test=wrap (``restart_pairs``)
   * - 7
     - A frame replayed by one wrap is replayed again at a later wrap.
     - minor
     - A replay takes its frames out of the history.
     - test=replay_mid_frame (``replay_not_repeated``)
   * - 8
     - Two Roseroot chips on one link are not timed against each other: our receiver was timed for 1.0 to 4.0 ns and
       our transmitter gives 1.0 to 5.5 ns.
     - minor
     - The receive ports are timed for 0.5 to 6.0 ns (the transmitter's window and 0.5 ns of board skew).
     - sign-off timing of the next full run
   * - 9
     - ``spi_mosi`` and ``spi_cs_n`` were timed from the rising edge of ``spi_sck``, which gave 60 ns instead of 10.
     - minor
     - Timed from the falling edge.
     - sign-off timing of the next full run

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 20

   * - No.
     - Failing case
     - Severity
     - Status
     - Covered by
   * - 1
     - A bit error that sets ``ctl`` inside a long frame truncates it, and each of the rest of its bytes counts a link
       error, so one bit error can fail the link.
     - serious
     - Open. The count per byte is the RTL's behavior and is stated in the specification. One error for a run of
       stray bytes would need an RTL change.
     - none
   * - 2
     - The plan moved ``E`` to the aged frame, the specification to the first parked number after ``E``, and a frame
       still parked after that skip had no rule.
     - serious
     - Fixed in both documents: ``E`` moves to the first parked number after ``E``, and a frame still parked asks
       again at each later step boundary, as the RTL does.
     - test=reorder (age skip trials)
   * - 3
     - A write of ``HB_PERIOD`` while heartbeats run can give one gap whose bits mix the old and new values, for
       example 1,152 for a change from 128 to 1,024, which can exceed the neighbor's timeout and let more than 127
       frames pass between heartbeats.
     - serious
     - Open. Stated in the specification at ``HB_PERIOD``. The crossing samples a plain bus, and a handshake would
       need an RTL change.
     - none
   * - 4
     - The transmit port must treat a frame that runs dry inside as cut, since loss of activity is seen only 64 core
       cycles later, and a receive clock that pauses for less than that sends a frame bad that arrives good here.
     - serious
     - Fill described in the plan. The short pause is a listed weakness: such a frame leaves bad, is counted on both
       ends, and the history holds it as good, so a wrap before it is retired replays it.
     - test=crc, test=replay_mid_frame
   * - 5
     - "Exactly one RESTART_ACK" had no race window.
     - minor
     - The 150 ns window is stated (derived by reading, not measured).
     - test=wrap (pairs 20 ns apart)
   * - 6
     - A bit error turns the reset's single LINK_DOWN into IDLE, and the neighbor never learns of the reset.
     - minor
     - Open, as for any single control symbol (the specification does not guard against bit errors in control
       symbols).
     - none
   * - 7
     - After a chip reset ``HB_PERIOD`` is 1,024 again, and a neighbor timed for 128 times out.
     - minor
     - Integration notes: a neighbor's ``HB_TIMEOUT`` must cover our reset value until the host writes its own.
     - none
   * - 8
     - The replay point kept between replays could alias after 128 frames.
     - minor
     - Not a fault: read in the RTL, the point is pulled up to the retire pointer whenever a retire passes it, and
       slot reuse moves that pointer with every frame once the history is full.
     - none
   * - 9
     - The park limit's one-skip rule was not written down.
     - minor
     - Fixed in both documents.
     - test=reorder (``park_limit``)
   * - 10
     - The text named only a transmit reset as ending a frame short, and said nothing of a frame cut in its header.
     - minor
     - Fixed: the chip reset is named, and a frame cut in its header is dropped at the receiver.
     - test=crc (cut in the header)
   * - 11
     - The wider receive window is not in sign-off's port budget, which holds the requirement's 1.0 to 4.0 ns.
     - minor
     - The SDC carries 0.5 to 6.0 ns, which every sign-off timing run uses. The locked budget is narrower and is met
       by the wider one.
     - sign-off timing of the next full run

The park order took the floorplan to 55.1% of the core, above the band that ``make check-floorplan`` holds. The seven
MBIST controllers started together and ran identical marches, so only one controller of each macro kind now runs the
march and the others follow it (plan, section MBIST), which saves about 16,800 um2. A reviewer with only the
requirements and the plan worked cases through that change. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 20

   * - No.
     - Failing case
     - Severity
     - Status
     - Covered by
   * - 1
     - The plan did not say what drives a follower's ``*_BIST_EN`` and enable guard.
     - minor
     - Fixed in the plan: every BIST input of a follower's macro comes from its leader's registers.
     - test=mbist
   * - 2
     - A follower compares two edges after the read, so it could record the next address as the first failure.
     - minor
     - Not a fault: the leader's bundle carries the compare address aligned with the expected data. The mbist run's
       stuck cells sit in a follower (ring A retransmit) and read back at 0x1B4, as the March order gives.
     - test=mbist, make check-mbist-fault
   * - 3
     - Leader paths run up to about 3.2 mm across the core at 135 MHz.
     - minor
     - Open until a routed run: timed in the ``mbist`` mode by the flow and sign-off. At placement with ideal clocks
       one compare path missed by 0.037 ns.
     - sign-off timing of the next full run
   * - 4
     - The order of leaving MBIST (enables, clock muxes, reset holds, table clear), the scan state of the queue clock
       mux selects, the queue read clocks and the floorplan figures of the first core size were questioned.
     - minor
     - Not changed by this round. Listed for the next review of the plan, with the reviewer's cases.
     - none

Two more weaknesses were found by reading the RTL and have no run. A transmit reset that cuts a frame after exactly
one word less than its length, or after all its words have moved toward the link but before its CRC has left, leaves
the frame in the sent count although the neighbor never counts it, so until the next RESTART each heartbeat retires
one frame too few and a later wrap can replay a frame the neighbor already has. A receive clock that pauses for less
than the 64-cycle activity window inside a frame makes the transmit port fill and send that frame bad while the
receiver delivers it good, and the history holds it as good.

Park limit and lifted wrap
--------------------------

Probing the park limit and the lifted wrap at the pins found the three faults below. Each has a bench case that fails
on the RTL before the fix (f3236e6) and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Twelve keys each park one frame behind a gap of one. The last key closes its gap and at once sends its next
       number, which is judged while the run it closed waits to be released. The engine counts 13 parked frames and
       skips the gap of another key, whose missing frame is then dropped as behind the window.
     - serious
     - An in-order frame is queued, never parked, and every run that the filter decides is announced on the release
       bus to both engines, which take its parked frames out of the count at once. The count holds only frames that
       wait behind a gap.
     - test=reorder (``park_limit_gap_closed``, 4 and 12 payload words)
   * - 2
     - The oldest parked frame stays parked after a park-limit skip of its own key delivered a lower number. At the
       next count above 12 the engine passes over it, because it has sent a skip, and skips the next key's gap.
     - minor
     - The park limit takes the oldest waiting frame whether or not it has sent a skip. The age skip is unchanged.
     - test=reorder (``park_limit_oldest_skipped``)
   * - 3
     - After a forced wrap is lifted, the replay copies every frame that the side then sends onto the other ring for
       as long as it keeps sending, and counts as lost those it cannot read in time.
     - serious
     - The wrap controller tells the retransmit engine when a wrap that only ``CONFIG.force_wrap`` held lifts, and the
       replay ends with the last frame then whole in the history.
     - test=replay_mid_frame (``replay_lift_bound``)

The announcement of decided runs uses the release bus and changes no rule of the link protocol. The lift bound
changes which frames a replay after a forced wrap carries, so the ring model's forced wrap now bounds the replay at the
lift too, and its ``ring_broadcast`` run, the one with a forced wrap, was checked again with no error (model README,
section Results). No separate review of the changed plan was made.

Second wrap after a lift, and the last word
-------------------------------------------

Two more faults of the retransmit engine were found at the pins after that round. The first was left by the lift
bound itself.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A forced wrap is lifted while its replay runs, and the side wraps again on LINK_DOWN before the bounded
       replay ends. When the bound is reached the replay starts over at the oldest unretired frame, so the
       frames it had already replayed go out a second time.
     - serious
     - At the end of a bounded replay that another wrap has extended, the replay goes on from the bound unless a
       retire has passed it. After a RESTART the bound and the oldest unretired frame are the same.
     - test=replay_mid_frame (``replay_extended_after_lift``)
   * - 2
     - A new header takes the place of the frame being replayed in the cycle in which its last word is read.
       The frame leaves whole and good, yet it and the frame after it are counted lost and the frame after it is
       skipped.
     - minor
     - That cycle counts as having the last word in hand. The frame counts as replayed and the replay goes on with
       the next frame. The interface specification (section Link monitor and wrap) states that such a place is
       taken too late to lose the frame.
     - test=replay_mid_frame (``replay_last_word_overwritten``)

The first case fails on the RTL before the fix (bfa8824) and passes on the mended RTL. The second fails on an RTL
with only the first fix applied (``CNT_REPLAY`` 701 where 702 arrived, ``CNT_LOST_WEST`` 132 where 131 were lost),
but not on bfa8824 itself, because there the frames replayed twice by the first case move the timing of the second.
It reaches the cycle only with the timing it has now, which a sweep with a monitor inside the RTL found, and the pins
cannot show that the cycle is reached (testbench README, run replay_mid_frame). Neither fix changes a rule of the link
protocol, so the models were not run again.
