Roseroot-DRB plan
=================

Roseroot-DRB joins one avionics module to two counter-rotating rings. Ring A runs west to east and ring B east to
west, so each edge of the chip faces one neighbor. On the west edge we receive ring A and transmit ring B, on the east
edge we receive ring B and transmit ring A. The host port is on the south edge, and clocks, reset, test and SPI are on
the north edge. The chip is one flat level, ``drb_chip``, in IHP SG13G2, with seven kit SRAMs inside 88 pads and a
135 MHz core clock.

Every received frame is checked, then stripped, copied or passed on. Passing frames cut through the chip in a few core
cycles. Local frames are stored whole, put in sequence by a duplicate filter and delivered to the host one at a time.
Every frame we send is kept in a short history, so that when a link fails we can wrap that side and replay what the
neighbor may have lost onto the other ring. The pins, symbols, registers and the rules seen from outside are in
Roseroot-DRB interface. This page explains how the chip is built to meet them.

Data flow
---------

#. A receive port deframes the link symbols on its own clock, checks the CRC, packs bytes into 32-bit words and writes
   them into a 32-entry asynchronous FIFO toward ``clk_core``. The last word carries the CRC verdict.
#. As a word leaves the FIFO, the header is classified by the forwarding rules of the interface page. A passing frame
   goes to the switch at once. A local frame goes to that ring's reorder engine, which stores it whole in its reorder
   buffer.
#. Once the CRC has passed, the reorder engine asks the duplicate filter for a verdict: drop, park, or queue for
   delivery. A corrupted frame never reaches the filter, so it never marks a number as seen.
#. Queued and released frames are sent to the host-out queue by the release sequencer, one frame at a time, from
   whichever reorder engine holds them.
#. Host frames enter through the host-in queue and go to the add queue of the transmit port for ``CONFIG.host_ring``.
#. Each transmit port sends whole frames from its transit queue (passing and turned frames) and its add queue (host
   frames and replays), and writes every frame it sends into its retransmit history. A frame that ends bad before its
   header length, or whose words stop coming in the middle, is filled with zero words to that length and ended with
   the inverse of its CRC, so the next node drops it without a link error.
#. When a side wraps, frames that would leave through it are turned onto the other ring, and its unretired history is
   replayed onto the other ring.

For example, a unicast frame from node 12 to node 40 that reaches us (node 7) on ring A is read from the west receive
FIFO, passes the switch, and is written into the east transit queue within 5 core cycles. The east transmit port starts
it on the link once three of its words are held.

Units
-----

The cell counts below are estimates until the first synthesis. The storage column counts the flip-flops that the
queues, FIFOs, tag stores and registers of each unit need, so it is a floor for that unit.

============================  ===================  ==========================================  ==========  ==========
Unit                          Module               Contents                                    Est. cells  Storage FF
============================  ===================  ==========================================  ==========  ==========
Link side (west, east)        ``drb_link_side``    receive and transmit port, link monitor,    2 x 9,000   2 x 7,200
                                                   reorder engine of the received ring,
                                                   retransmit engine of the transmitted ring,
                                                   header classification
Forwarding switch             ``drb_switch``       bus, arbitration, ownership, turning        3,000       150
Duplicate filter              ``drb_dup_filter``   sequence-table pipeline, bypass, release    1,500       850
                                                   FIFO and sequencer, table clear
Host port                     ``drb_host_port``    DDR capture and launch, credit byte, both   1,500       250
                                                   queue controllers, two MBIST controllers
Wrap controller               ``drb_wrap_ctrl``    one state machine per side                  300         20
Register file                 ``drb_spi_regs``     SPI slave, registers, 15 counters, tick     4,000       730
MBIST                         ``drb_mbist``,       March controllers, sequencer                2,500       320
                              ``drb_mbist_seq``
Clocks and resets             ``drb_clocks``       clock muxes, reset synchronizers,           300         14
                                                   forwarded clocks
Total                                                                                          31,000      16,700
============================  ===================  ==========================================  ==========  ==========

The first synthesis corrected these estimates to about 81,000 cells, unit by unit (section Sizes).

The storage of one link side is the receive FIFO (32 x 38), the transit and add queues (32 x 37 each), the transmit
FIFO (8 x 37), the reorder tags (``OUTSTANDING`` x 39: key, number, length, state and arrival tick) and the history
tags (``OUTSTANDING`` x 36). Clock gates, synchronizers, SRAMs, clock muxes and forwarded clocks sit
behind the wrappers ``drb_clock_gate``, ``drb_sync``, ``drb_reset_sync``, ``drb_clock_mux``, ``drb_clock_forward``,
``drb_ram_sp256x64`` and ``drb_ram_tp256x32``. ``OUTSTANDING`` is 16 (section Sizes) and sets the four tag stores.

Memories
--------

=====================  =========  =======================================  ================================
Role                   Macro      Written by, read by                      Place
=====================  =========  =======================================  ================================
Ring A reorder         1P 256x64  west reorder engine                      west, lower shelf, pins north
Ring B retransmit      1P 256x64  west history                             west, upper shelf, pins south
Ring B reorder         1P 256x64  east reorder engine                      east, lower shelf, pins north
Ring A retransmit      1P 256x64  east history                             east, upper shelf, pins south
Sequence table         2P 256x32  filter, port B write, port A read        north shelf, flush east
Host-in queue          2P 256x32  port A on ``hin_clk``, port B core       south shelf, flush west
Host-out queue         2P 256x32  port B core, port A on ``clk_tx_ref``    south shelf, flush east
=====================  =========  =======================================  ================================

The single-port macro is ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and the two-port macro
``RM_IHPSG13_2P_256x32_c2_bm_bist``. Each macro has exactly one functional owner, and MBIST reaches it only
through its own BIST port, so no test multiplexer sits on a functional path. A reorder or history buffer has room for 32 slots
of eight 64-bit rows, two payload words a row, and the engines use the first ``OUTSTANDING`` of them. In both single-port buffers the write of an arriving word wins the port,
and reads for release or replay wait a cycle. That keeps a copied frame from stalling the pass path.

The host-out queue holds at most 253 words that the core side has written and the sender has not yet read, which
leaves room for the word in the switch's bus register and a spare. The core side judges its room against the
sender's read pointer as the synchronizer brings it over, two to three core cycles late. That copy is never ahead of
the reads at the macro, so the limit also holds at the macro's pins, and a delivery stream that outruns ``hout`` fills
the queue to exactly 253 words.

The kit gives read data 5.15 to 5.40 ns after the clock at the slow corner, which leaves about 1.2 ns of the 7.407 ns
cycle. So every read lands in a register at the macro's pin edge with no logic before it (the wrappers hold these
registers), and every macro input comes straight from a register. The address inputs need about 0.85 ns of hold and the
data and mask inputs 1.05 ns at the slow corner, more with slow edges. Hold repair adds one or two delay cells on most of
about 2,000 macro inputs, counting the BIST ports, so the pin-edge channels are kept at least 40 um wide and we carry
500 to 1,900 hold cells in the estimate. ``A_DLY`` and ``B_DLY`` are tied to 1.

Sequence-table pipeline
-----------------------

The table has one entry per key (source and class, 8 bits) with the expected number ``E`` and a bitmap in which bit i
is set when ``E + 1 + i`` is parked. While the key keeps the resync frame ``R`` that last restarted it (interface
specification, section Delivery to the host), the entry also holds ``E - R - 1``, from 0 to 15. The four bits it needs
are the spare field and bitmap bit 15, which is never set while ``R`` is kept, because parking a frame at ``E + 16``
makes the filter forget ``R``.

=======  ============================================  ============================================
Bits     ``R`` kept                                    otherwise
=======  ============================================  ============================================
[11:0]   ``E``                                         ``E``
[26:12]  bitmap bits 0 to 14                           bitmap bits 0 to 14
[27]     bit 0 of ``E - R - 1``                        bitmap bit 15
[28]     1                                             0
[31:29]  bits 3 to 1 of ``E - R - 1``                  111 once the key has been seen, 000 after the clear
=======  ============================================  ============================================

A resync frame that restarts the window writes [31:27] as 00010, any other restart writes 11100, and the clear writes
zeros. The update stage masks bit 27 with bit 28 before it reads the bitmap. It finds a copy beside ``in_window`` by
comparing ``d`` with ``-(E - R)``, which is all ones above the inverse of ``E - R - 1``. Beside ``run_expected`` it adds
to ``E - R - 1`` the whole advance of ``E``, which for a skip is the gap and the run after it, from the bitmap alone,
so the path through the subtract gains no stage. A sum above 15 writes [31:27] as 11100, because bit 27 then holds
bitmap bit 15, which is always 0 after a run. For example, with ``E - R - 1 = 14`` and ``E + 1`` and ``E + 2``
parked, the frame at ``E`` moves ``E`` by 3, the sum is 17 and ``R`` is forgotten. One lookup or skip enters per
cycle, ring A and ring B taking turns when both wait. A lookup whose read is on edge t goes through these stages.

======  ================  ==========================================================================================
Edge    Stage             Action
======  ================  ==========================================================================================
t-1     request register  the request of one engine is accepted, its key drives the port A address
t       table read        port A samples the address
t+1     read register     the entry is registered at the macro pins
t+1..2  update            window subtract ``d = (seq - E) mod 4096``, verdict, bitmap shift, bypass select
t+2     write register    new entry, key and verdict registered, verdict sent to the engine
t+3     table write       port B writes the entry
======  ================  ==========================================================================================

Because the write comes three edges after the read, a lookup of the same key read at t+1, t+2 or t+3 sees the old
entry. The update stage therefore compares its key with the write register and the two entries written before it, and
takes the newest match in place of the read data. The lookup read at t+3 reads on the same edge as the write of t, which
the two-port macro leaves undefined, but the bypass replaces that read with the history copy, so the undefined value is
never used. For example, frame 100 of key 0x2c arrives on ring A and its replay on ring B two cycles later. The second
lookup finds the first one's entry in the first history register, sees ``d = 4095`` and drops the copy.

The update must close in one cycle. The run of parked numbers directly after ``E`` is counted from the bitmap in
parallel with the subtract, and the bypass select is placed after the four candidate subtracts, so key compare and
subtract run side by side. The clear after reset and after MBIST writes 256 invalid entries through port B and blocks
requests until it ends. The pipeline is modelled cycle by cycle in ``model/seqtable.m`` with the bypass and no other
stall.

Release sequencer, reorder slots and the park limit
---------------------------------------------------

A verdict of queue, a skip and a far-ahead or resync frame each append a release entry (key, base number, 17-bit
mask) to a 16-entry release FIFO. Lookups and skips are refused while that FIFO could overflow. The sequencer walks each
mask bit in order and broadcasts (key, number) to both reorder engines. Each engine answers exactly two cycles later,
with a hit if it holds that frame parked or queued. On a hit the sequencer waits until the engine has handed the frame's
last word to the host-out queue. On two misses it moves on, because that frame was never stored or was dropped. An
in-order frame gets the queue verdict even while its key still has releases pending, and its own entry follows theirs
in the FIFO. Together these keep one key in order even when consecutive frames come by different rings. The entry that a restart appends for the frame itself is marked as a tail,
and its broadcast carries the mark. A resync frame answers only a tail broadcast, because its number may repeat that of
a parked frame which an earlier entry has still to release. The frames judged after a restart can repeat such numbers
as well. So the entries are numbered modulo 32 as they are pushed, every verdict carries the number of the next entry
to be pushed, and the engine keeps that number with the slot. A slot answers no broadcast of an older entry, and the
first broadcast of its own entry lifts that fence. For example, a run from 300 to 312 is being released when a resync
to 302 restarts the window, and frames 303 and 304 follow. The run's broadcasts of 303 and 304 then find only the
run's own frames, and the new ones wait for their own entries. Because every entry broadcasts at least once and at
most 17 entries are open, the numbers never alias.

A reorder slot is free, filling, waiting for a verdict, parked, queued or sending. A frame older than ``AGE_LIMIT``
ticks raises a skip request for its key, and the filter moves ``E`` to the first parked number after ``E``. A frame
still parked after that skip raises another at the next step boundary. While more than ``PARK_LIMIT`` (12) of the 16
slots wait behind a gap, the oldest of them raises a skip at once, and the engine raises no other park-limit skip until
a release of the skipped key has been broadcast. As each release entry is pushed, the sequencer announces the run on
the release bus, one cycle after the decision, with its key, the low four bits of the key's E and a limit: the parked
frames of the key less than the limit past E are decided (the run's new E for a lookup or skip, 17 for a restart).
A broadcast due in that cycle waits one cycle. Every parked frame not yet decided lies 1 to 16 past E, so each engine
places a slot by the low four bits of its number and marks the parked slots of the key in range as decided, using the
key compare that the broadcasts use. A frame judged in the cycle after the decision is parked as the announcement
arrives and may alias into the range, so only slots that were parked a cycle earlier are marked. A decided slot keeps
its place in the parking order until its broadcast takes it, but leaves the count that the limit compares and both
picks, so the count holds exactly the frames that still wait behind a gap. The park limit takes the oldest waiting slot even if it has
already sent a skip, because a skip of its key can deliver a lower number and leave it parked behind a new gap. The
age skip passes over a slot that has asked since the last step boundary. The remaining 4 slots cover the frame being received, frames
waiting for their verdict and queued frames waiting for the host-out queue, so reception never runs out of slots
because of parked frames alone.

Retransmit history and replay
-----------------------------

Each transmit port copies every word it sends into its history, in send order. The history is a circle of 16 frames in
the single-port buffer plus a tag store (header, wrap count, bad flag). It never stalls the sender, and the oldest frame
is overwritten when the circle is full. A 7-bit send counter numbers the frames, and the count that heartbeats are
matched against restarts at the RESTART that the side sends when its receiver comes up. The transmit port pushes that
RESTART into its FIFO between two frames and marks the same point in the history's word stream, so the restart falls
exactly between the frames before and after the symbol. Every heartbeat from the neighbor carries the count of our
frames it has received since then, and retires the entries before it. The link monitor passes no heartbeat on until
the RESTART_ACK with the latest tag has arrived. Both the entry and the received count are compared by their distance
back from the send counter, so the 7-bit values never alias while fewer than 128 frames go out between heartbeats.
Entries from before RESTART leave the matching at once, and a replay that is still running goes on through them and
ends with the last. The received count lives in the core's link monitor and is never cleared but by the chip reset,
so a receive or transmit reset leaves it as it is. A received RESTART only sets the base that the transmit port
subtracts (Clocks). Frames that the receive port drops whole because its FIFO is full, which happens while a transmit
reset stalls the core side, still reach their CRC word at the pins and must be counted. The port follows their bytes
to that word, passes their number through the FIFO in an entry of its own, and the link monitor adds them one a
cycle, so the count still steps by one.

When a side wraps, the wrap controller starts a replay and holds the side's turn. The history notes its oldest frame
that is neither retired nor replayed at once and sends every good, not overwritten frame from there on, oldest first,
into the other side's add queue, each as soon as it is held whole. Between replays the history keeps the point up to
which it has replayed, so a later wrap starts after it and no frame is replayed twice. The oldest frame is taken at the request because a heartbeat that
arrives while the last frame is still leaving already counts that frame and would retire the whole history. While
the turn is held the switch still routes frames to the wrapped side, so they enter its history behind the unretired
ones and the replay carries them in order. Turning them at once would let them overtake the replay and move the
filter's window past the recovered frames. Once nothing is left to replay and the port and the other side's add
queue have been empty for eight cycles, the history releases the turn, waits for eight more idle cycles and takes
the replay's end. The second wait is for a frame that the switch routed to the side just before the turn: it spends
up to four cycles in the bus and stage registers while the port's registered idle flag still reads idle, and it must
be in the history before the end is taken. The switch turns each replayed frame, so its wrap count goes up by one. The message-level behaviour of wrap, strip and replay is
modelled in ``model/ring.m``.

A replay falls behind when passing frames hold the other link, or when long frames enter the history faster than the
replay reads them one word an access. We keep its index at most 16 behind the send counter. When a new header takes
the place of the frame due next, that frame is lost and the one after it is skipped as well, which gives the replay two
frame times for the next. A frame that is being read when its place goes is cut and ended as bad, so that the add queue
drops it, unless its last word is already in hand. Because the index never lags by more than 16, the 7-bit distances
stay exact however long the add queue stalls the replay. Losses go into a small pending count that feeds the side's
loss counter one a cycle and keeps the engine's gate open until it is empty. While no replay runs, the engine also
counts the entries retired only because their place was reused, less those that a later heartbeat confirms, and adds
them at the next start. A wrap while the replay runs extends it. The engine takes the start in any state, holds the turn
again and goes on from where it is, and the wrap controller ignores a catch-up for the two cycles that the start takes
to arrive. When a wrap that only ``CONFIG.force_wrap`` held is lifted, the wrap controller tells the engine, which
bounds the replay at the last frame then whole in the history, as a RESTART bounds it. Without that bound a replay
after a lifted wrap would take every frame the side then sends, for as long as it keeps sending.

Each word in the transmit FIFO carries a flag for the add queue. While the other side's replay has frames left to send,
an added frame keeps only one trailing IDLE. The link side takes that condition through a synchronizer that is clocked
only while a frame is sent, so it adds no flop that toggles at idle.

Switch
------

The switch is one 37-bit word bus with one bus register, moving one word per core cycle. It has seven sources (both
passing streams, the host-in queue, both reorder engines, both histories) and five destinations (both transit queues,
both add queues, the host-out queue). The route of a frame is chosen on its header and held to its last word, and a
destination belongs to one frame from first word to last. Passing words win over all other words, and the two passing
streams take turns when both are ready. The other sources share the rest in round robin.

A passing frame normally leaves on the far side. When that side is wrapped and its turn is released it is sent to the
transit queue on its own side instead, with its wrap count increased by one, or it is consumed and counted in ``CNT_TURN_DROP`` if the count is
already 2. Replays are always turned, and host frames are turned under the same condition. With three inputs at line
rate the bus carries 3 x 25 M words/s, or 56% of 135 M words/s.

The pass-through budget runs from the edge that reads a word from the receive FIFO to the edge that writes it into the
transit queue.

======  =====================  =================================================================================
Edge    Register               Unit
======  =====================  =================================================================================
0       FIFO read register     receive port, core side
1       classification         link side, rule taken on the header and held for the frame
2       bus register           switch
3       transmit input         transmit port
4       transit queue write    transmit port
5       spare                  one lost turn against the other passing stream
======  =====================  =================================================================================

Because the passing streams alternate, a passing word loses the bus at most once. An assertion in ``drb_switch``
checks that every passing word reaches its transit output within two cycles of being offered. The bound does not hold
while a copied frame waits for a free reorder slot, or while a wrapped side shares one transit queue between passing
and turned frames.

Clocks
------

=================  ====================  ==================  ==============================================
Clock              Source                Period              Logic
=================  ====================  ==================  ==============================================
``clk_core``       north pad             7.407 ns, 40 ns     switch, engines, filter, registers, MBIST,
                                         in ``shift``        core sides of every FIFO
``clk_tx_ref``     north pad             10 ns               both transmit sides, host-out sender
``rxa_clk``        west pad              10 ns               ring A receive side
``rxb_clk``        east pad              10 ns               ring B receive side
``hin_clk``        south pad             20 ns, both edges   host-in capture and queue write
``spi_sck``        north pad             100 ns              SPI shift logic
``txa_clk``        generated, east pad   10 ns               forwarded ``clk_tx_ref``
``txb_clk``        generated, west pad   10 ns               forwarded ``clk_tx_ref``
``hout_clk``       generated, south pad  20 ns               ``clk_tx_ref`` divided by 2, forwarded
=================  ====================  ==================  ==============================================

The five input clocks are asynchronous to each other, and every crossing has one of the schemes below.

==========================  ===============================================================================
Crossing                    Scheme
==========================  ===============================================================================
receive to core             32-entry FIFO of flops with Gray pointers, frame words and link events in order
core to transmit            8-entry FIFO of flops with Gray pointers, frame words and RESTART markers in order
heartbeat count to tx       7-bit Gray count of the frames received, free-running (only the chip reset clears
                            it), two-flop synchronizer (it steps by one). The count at a received RESTART crosses
                            as the base in the RESTART_ACK marker word through the core to transmit FIFO, and the
                            transmit port subtracts it from the count from the answer on. The answer waits at the
                            FIFO head for five synchronizer edges, so the count it starts from is fresh. The core
                            loads an answer only once the FIFO has drained, and the transmit port drops the answer
                            at the head unsent while a newer one is pending, so only the latest RESTART is
                            answered. After a transmit reset the core sends the base again in a marker word before
                            any heartbeat.
link state, backlog flag    two-flop synchronizers on levels (``send_link_down``, backlog above
                            ``WATERMARK``, the other side's replay still sending, receive clock activity
                            toggle)
host-in queue pointers      Gray pointers, two-flop synchronizers. The fill and read pointers step by one. The
                            commit pointer is loaded once per frame, when its last word is written, so it can
                            change several bits at once and one sample can read past the new value. The core
                            reads at most one word per sample, so that extra word lies inside the frame just
                            committed.
host-out queue pointers     as host-in, with the commit pointer loaded by the core at each last word. The
                            sender samples it on one transmit edge in four and reads at most one word per
                            sample.
credit byte                 host-in write pointer and core read pointer, both Gray, synchronized into
                            ``clk_tx_ref`` and subtracted there
``HB_PERIOD`` to transmit   plain 16-bit two-flop bus, sampled by each transmit port on one edge in 16. A
                            write while heartbeats run can leave a mix of old and new bits for up to 16
                            transmit clocks, which one heartbeat gap may take.
SPI to core                 toggle handshake, address and data held stable
core to SPI                 read data held stable, loaded after the turnaround byte
resets                      ``drb_reset_sync`` per domain
==========================  ===============================================================================

The SPI read needs no handshake back. The last address bit is sampled on rising edge 8, the turnaround byte takes
800 ns, and the first data bit leaves on the falling edge after rising edge 16, 850 ns after the address. The core reads
the register 2 to 10 core cycles after the last address bit (at most 74 ns, synchronizer included), so the answer is
held stable for about 750 ns before it is loaded. The request toggle and the held address and data are reset only by
``rst_n``, not by ``spi_cs_n``, because a transfer that ends while the core is still reading must keep its request.
The synchronizer on ``spi_sck`` needs two edges to release after reset, which is harmless because the first request
comes on edge 8.

Only the rising edge of ``clk_tx_ref`` is used on the transmit side, because the input pad's falling edge lags by
0.55 to 2.26 ns with the board's edge rate. The forwarded ring clock is ``clk_tx_ref`` itself through
``drb_clock_forward``, and ``hout_clk`` comes from a flop that toggles on its rising edge. Data leave from output
registers on the same edge, with delay cells so that they change 1.0 to 5.5 ns after the forwarded edge at the pins.
The flow trims each chain to the middle of that window, and a Roseroot neighbor's receiver is timed for the whole
window with trace skew to spare (Roseroot-DRB interface, section Ring links).
``spi_miso`` changes on the falling edge of ``spi_sck``, and the 40 ns output delay leaves 50 - 40 = 10 ns from that
edge at the pin through the input pad, clock buffer, flop and output pad. That path is the tightest on the north edge.
The ``hin`` capture on the falling edge sees the same slow pad edge, so its data inputs need delay cells for hold.

Resets
------

Roseroot-DRB interface, section Resets, says what each reset does. Every domain gets its reset from its own
``drb_reset_sync``. The ``hold`` input of the synchronizer asserts the reset asynchronously, so a domain whose clock has
stopped (a dead link) is still reset, and release takes two edges of the domain clock. Each hold comes straight from one
core flop (the ``RESET`` bit or MBIST, combined before that flop), because it drives an asynchronous clear.

=================  ================================  =========================================================
Domain             Asserted by                       Far side while in reset
=================  ================================  =========================================================
``clk_core``       ``rst_n``                         none
``rxa``, ``rxb``   ``rst_n``, ``RESET.rxa/rxb``,     the same hold clears the core side of the FIFO in the core
                   MBIST                             domain and ends the open frame as bad
``tx``             ``rst_n``, ``RESET.tx``, MBIST    the core side pushes nothing into the transmit FIFO until
                                                     the released reset has been synchronized back
``hin``            ``rst_n``, ``RESET.hin``, MBIST   nothing is published, the credit byte reads 0
``hout``           ``rst_n``, ``RESET.hout``, MBIST  the core side accepts and discards deliveries
SPI shift logic    ``spi_cs_n`` high, directly       none
SPI toggles        ``rst_n`` through ``spi_sck``     none
=================  ================================  =========================================================

Modes and clock muxes
---------------------

=========  ===================================  ==============================================================
Mode       Setting                              Clocks
=========  ===================================  ==============================================================
``func``   ``test_mode`` 0, ``scan_en`` 0       as in the clock table
``mbist``  as ``func``, MBIST running           queue port A clocks moved to ``clk_core``, 135 MHz
``shift``  ``test_mode`` 1, ``scan_en`` 1       every domain clock muxed to ``clk_core``, 25 MHz
=========  ===================================  ==============================================================

``drb_clocks`` holds one ``drb_clock_mux`` for each of ``rxa_clk``, ``rxb_clk``, ``clk_tx_ref``, ``hin_clk`` and
``spi_sck``, selected by ``test_mode``. The host port holds two more, which move port A of both queues to ``clk_core``
while MBIST runs, because the kit Liberty times read data only from ``A_CLK``. These muxes are not glitch-free, so they
switch only while the domains behind them are held in reset and the macro enables are low.

MBIST
-----

One ``drb_mbist`` controller sits at each macro, drives its BIST port and compares its read data. Macros of one kind
start together and run the same march, so only two controllers run it: the ring A reorder controller for the four
single-port macros and the host-in controller for the three two-port macros. The other five follow them and keep only
their compare and fail registers. Every BIST input of a follower's macro, ``*_BIST_EN`` included, comes straight from
its leader's registers, and so does the address that its compare records, so the enable guard and the first failing
address are the leader's at every macro. These registers drive macros and compares across the core, and the paths
are timed in the ``mbist`` mode. The sequencer holds the datapath, both link
domains and both host domains in reset, waits 4 cycles and starts all seven. Each controller keeps the memory enables low
for one cycle on each side of a ``*_BIST_EN`` change. March C- takes 10 operations per address, so one background on one
port is 2,560 cycles, and two backgrounds make 5,120 cycles for a single-port macro and about 10,300 for a two-port macro
tested port by port. The run is bounded by the two-port macros, well inside 20,000 cycles. After the run the sequence
table is cleared again and every queue, FIFO, tag store and history starts empty. Both receivers fail while their
domains are held, so both sides wrap during MBIST and come up again by the usual rule.

Scan
----

Scan uses 8 chains, balanced to within 5% of each other and stitched after placement. With 10,500 to 16,700
flip-flops a chain holds 1,300 to 2,100 of them, so one shift load takes at most about 2,100 cycles of 40 ns, or 84 us.
``hin_data[7:0]`` carry ``scan_in`` and ``hout_data[7:0]`` carry ``scan_out``, both on the south edge, so the chains
start and end near the host port. A lockup latch is placed wherever a chain passes from one clock tree to another, and
no chain ends on the first stage of a synchronizer. In test mode every clock gate is forced open by ``scan_en`` and
every reset comes straight from ``rst_n``.

Idle power
----------

Idle means the rings carry only IDLE symbols and heartbeats with every clock running. We gate the core clock of every
unit and of every FIFO side through ``drb_clock_gate``, with the enable taken from a flop that looks one cycle ahead,
and the timers (age, heartbeat timeout, error window) count a tick of ``TICK_DIV`` cycles. What still toggles at idle is
the receive front end (input register, deframer, symbol decode), the transmit idle and heartbeat generator, the
host-out sender (it sends the credit byte whenever it has no frame), the monitors and the tick. That is about 800
flip-flops out of about 17,000, plus the clock trunks up to the gates.

The first routed layout (run 7) still had 4,645 flip-flops on free clocks and measured 56.9% of full load. The
duplicate filter's pipeline, the seven MBIST controllers, the event counters, the SPI register bank, the link sides'
classification and stage words, the receive and transmit CRC and word registers and the host paths were clocked on
every edge. Each of these now has a gate of its own (79 gates in all), which leaves 799 flip-flops free. Two gates
cost a cycle: the filter and the switch open one cycle after the first request that follows two or more idle cycles,
and a request waits for that. Every enable also holds its gate open during the domain's reset, so that registers
reset by value see the edges they need.

Two estimates for the gated RTL, neither from a routed layout yet: scaling run 7's power of each flip-flop and tree
buffer by how often its gate was open in the bench's idle and workload runs gives 10.4 of 71.0 mW, or 14.6%. OpenROAD's
power on a clock-tree database of the new RTL, with each gated tree at its measured fraction, gives about 14.1 of
72.7 mW, or 19.5%. Most of the difference is the free ``clk_core`` and ``clk_tx_ref`` trunks (6.4 and 4.5 mW), which
the tree builder makes of ``sg13g2_buf_16`` at about 3.5 flip-flops a buffer.

Run 19 still spent 3.36 mW of its 11.27 mW in registers on free clocks, so the link and host sides now gate those
too. The pointers of the FIFOs and of the host-out queue's core side, with their synchronizers, run only while a push
or pop is in flight, and the host-in rising-edge capture registers open on ``hin_valid``, with the registers behind
them on their own activity. That gate takes ``hin_valid`` straight from its pad, so its enable is an input path of
``hin_clk`` with the capture registers' budget and hold margin. The host-out sender samples the credit and commit pointers on one ``clk_tx_ref`` edge in
four, and each transmit port samples ``HB_PERIOD`` on one edge in 16 and its heartbeat count in the 8 edges before a
heartbeat. The nine falling-edge ``hin`` capture registers and the ``hout`` output registers stay free, because the
layout hangs them on leaves of their own (port clocks and forwarded clocks). The table gives the flip-flops clocked
on every edge in the bench's idle run, a gated one counted by the share of edges its gate passed, from the RTL
simulation and not from a layout.

========================================  ===================  ======  =====
Unit                                      Clock                Before  After
========================================  ===================  ======  =====
Each receive port                         ``rxa_clk``,         55      26
                                          ``rxb_clk``
Both transmit ports                       ``clk_tx_ref``       222     96
Host-out sender                           ``clk_tx_ref``       78      32
Host-in side                              ``hin_clk``          55      10
Receive FIFOs and host-out queue, core    ``clk_core``         149     97
========================================  ===================  ======  =====

At idle only the heartbeats and the periodic samplers have work for a gate. Each heartbeat crosses the receive FIFO
into the core, where the link monitor checks it and the history retires the frames it names, and the tick opens the
link monitor too. The transmit ports and the host-out sender open their sampling gates on a fixed phase. The table
lists every gate that may open in the idle window, with what it passed in the bench's idle run (20 us, 2,700
``clk_core`` and 2,000 ``clk_tx_ref`` or link clock edges, about 16 heartbeats each way, ``TICK_DIV`` 27 and
``HB_PERIOD`` 128).

==============================================  ===============  ============  ==========================================
Gate (on each side where there are two)         Clock            Edges passed  Opens for
==============================================  ===============  ============  ==========================================
receive port core side (``u_core_gate``)        ``clk_core``     32            two edges per heartbeat received
receive FIFO pointers                           link clock       112           seven edges per heartbeat received
receive FIFO stage and storage                  link clock       16 each       one edge per heartbeat received
receive FIFO read side                          ``clk_core``     32            two edges per heartbeat received
link monitor                                    ``clk_core``     132           every tick, two edges per heartbeat
transmit ``HB_PERIOD`` sample                   ``clk_tx_ref``   125           one edge in 16, at most 6.25%
transmit heartbeat count                        ``clk_tx_ref``   144           the 8 edges before a heartbeat and its own
history retire and engine                       ``clk_core``     16 each       one edge per heartbeat received
host-out credit and commit sample               ``clk_tx_ref``   500           one edge in 4, at most 25%
==============================================  ===============  ============  ==========================================

Every other gate must stay shut for the whole window. That covers the seven MBIST controllers and the MBIST sequencer,
because no MBIST runs, and the SPI register bank with its write, read and 15 counter gates, because nothing is
accessed or counted. It also covers the frame path (link side classification and stages, the receive frame gate, the
reorder engines, the switch, the duplicate filter and its table, the transmit core, word and CRC gates, the transmit
queues and FIFOs, the history word gate), the whole host-in side, the host-out write and read paths and the output
registers of both host queues, because no frame or host word moves. The assertion bench (testbench README) fails the
idle run when a shut gate passes an edge, or when one of the two sampling gates passes more than one edge in 16 or in 4
(one edge more is allowed for the ends of the window). The other shares scale with the heartbeat and tick rates and are
not checked.

Power grid and IR
-----------------

The static drop budget is 3% of 1.2 V, or 36 mV on VDD and 36 mV on VSS, all of it at this one level. The core ring
and mesh are on TopMetal1 (vertical) and TopMetal2 (horizontal), fed by 4 VDD and 4 VSS core pads, one pair per edge.
The mesh reaches the Metal1 rails through via stacks. Each macro's supply pins run vertically on Metal4, so Metal5
straps cross them and tie into the mesh, and this is also why no macro is rotated. Signals route on Metal1 to Metal5.
The first IR run sets the stripe width and pitch.

The ring is 10 um wide on each net with 3 um between, 15 um outside the core, and VDD is the outer ring. Every core
supply pad is strapped to it. On the west and east edges pdngen makes the straps itself, on TopMetal2 from the pad
cells' rails, about one a net every 80 um. The VDD pad itself gets a VSS strap there, so its current reaches the ring
through the VDD straps of its neighbors, the nearest 23 um past its edge, along its rails. On the north and south edges
pdngen makes none, since an upright strap there would be on TopMetal1 and meet the pad rails on their own layer, so the
flow adds one strap for each supply pad. The VDD pad carries a TopMetal2 copy of its rail that passes over the VSS rail,
so its strap is TopMetal2 across that copy (65 um) and meets the outer ring on its own layer. The VSS pad's rail is the
inner one and reaches only TopMetal1, so its strap is TopMetal1, passes under the VDD ring and lands on the VSS ring
through TopVia2 cuts. It keeps 3 um from the VDD mesh stripes that run out to the VDD ring, which leaves 43 um on the
north edge and 50 um on the south. TopMetal wider than 30 um needs slits, so each strap is split into pieces of at most
28 um with 6 um between them: three of 17.7 um for VDD, and two of 18.6 um (north) or 22.0 um (south) for VSS. Sign-off
feeds each net at one point on a strap at each of its four pads.

Pads
----

Three edges have 24 pads and the north edge 16. Each edge has one VDD, one VSS, one IOVDD and one IOVSS pad, 16 in all.
Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``, whose edges into 10 pF (about 2.5 ns at the slow
corner) stay within a neighbor's input slew limit. Their outside pins are listed under ``[[timing.macro_pin]]``,
because the pad Liberty rates them at 2.6 pF at most while its tables reach 30 pF. On the west and east edges the
supply pads face the lower macro shelves, the receive group sits above them with its clock near the middle band's
centre, and the transmit group fills the upper end. The pad order is in Roseroot-DRB integration notes.

Floorplan
---------

An edge holds 24 pads of 80 um (1,920 um) between two 180 um corners, and the bond pads and seal ring add 140 um on
each side, so the pads alone need a die of 1,920 + 2 x 180 + 2 x 140 = 2,560 um square. The plan expected 0.89 mm2 of
standard cells after scan next to 0.66 mm2 of macros (4 x 784.5 x 118.8 um plus 3 x 702.8 x 137.0 um), a core of
(0.89 + 0.66) / 0.53 = 2.92 mm2 or 1,710 um on a side, inside that pad ring.

The RTL came out larger (see Sizes). Run 3 gives 1.628 mm2 of standard cells with scan, so the core at 53% is
(1.628 + 0.662) / 0.53 = 4.32 mm2, or 2,078.7 um on a side. With a 107 um free ring for the core supply ring and the
pad routes, and the 320 um pad ring on each side, the die is 2,078.7 + 2 x 427 = 2,935 um square. The core now sets
the die, and the shelf heights below scale with it.

Each macro has all its signal pins on one long edge, and two single-port macros side by side take 1,569 um, so they
stand in shelves flush with the core's west and east edges with a 141 um channel between them. From south to north:

===========  ==========  ======================================================================================
Core y, um   Height, um  Content
===========  ==========  ======================================================================================
0-137        137         host-in queue (west) and host-out queue (east), pins north, 304 um gap between them
137-237      100         host port logic, pin channel of the queues
237-356      119         ring A reorder (west) and ring B reorder (east), pins north
356-1,206    850         middle band: west link side, switch, east link side
1,206-1,325  119         ring B retransmit (west) and ring A retransmit (east), pins south
1,325-1,573  248         duplicate filter, registers, MBIST sequencer, clocks, pin channel of the table
1,573-1,710  137         sequence table, pins south, flush east, beside more register logic
===========  ==========  ======================================================================================

::

                      north pads: clocks, reset, test, SPI, status
     +----------------------------------------------------------------------+
     |                 registers, clocks     [sequence table, pins S]       |
     |                             duplicate filter, MBIST sequencer        |
     | [ring B retransmit, pins S]    ::    [ring A retransmit, pins S]     |
     |                                                                      |
   W |  west link side            switch               east link side       | E
     |                                                                      |
     | [ring A reorder, pins N]       ::    [ring B reorder, pins N]        |
     |                  host port logic, queue pin channel                  |
     | [host-in queue, pins N]   host pads enter   [host-out queue, pins N] |
     +----------------------------------------------------------------------+
                      south pads: host port, scan in and out

The four ring buffers face the middle band, so each ring's reorder buffer sits at its receive edge and its history at
its transmit edge. The east half mirrors the west. The ``::`` channels carry the switch's connections to the host logic
and the filter. The sequence table is pushed to the east so that the ``clk_core`` pad, near the middle of the north
edge, reaches the core beside it, and the ``clk_core`` tree starts there. Each receive clock stays within its side, and
``clk_tx_ref`` has a trunk to both transmit sides and the host-out logic. Pin-edge channels are at least 40 um and carry
soft blockages.

The middle band is 850 um tall, so it faces only about ten pad slots. The receive group is placed as close to the band's
centre as 24 slots allow (``rxa_clk`` is 126 um below it), and the transmit pads beyond the band reach the core through
the free ring, with the data and clock routes matched.

Sizes
-----

The first synthesis (run 1) and the synthesis of the RTL as it stands (run 3) gave the figures below. Runs are
recorded in ``runs/``.

===========================  ==================  ==========================  ===========================
Figure                       Estimate            Run 1, ``OUTSTANDING`` 32   Run 3, ``OUTSTANDING`` 16
===========================  ==================  ==========================  ===========================
Cells                        31,000              98,655                      80,374
Flip-flops                   10,500              20,053                      17,009
Standard-cell area           0.89 mm2            1.960 mm2 with scan         1.628 mm2 with scan
Core side                    1,710 um            2,225 um                    2,079 um
Die side                     2,560 um            3,080 um                    2,935 um
===========================  ==================  ==========================  ===========================

A synthesis of the same RTL with its hierarchy kept (83,447 cells, no buffering) splits it by unit. The planned
size is corrected to it, unit by unit, because the estimate above counted the logic of each unit but not the
read multiplexers and write enables that its flip-flop storage needs. A flip-flop of a queue or FIFO costs about 5
cells with them, so the 16,700 storage flip-flops of the plan alone come to more than the whole estimate.

=============================  =========  ==========  =====================================================
Unit                           Estimate   Corrected   Reason
=============================  =========  ==========  =====================================================
Link side, each                9,000      33,700      transmit port 14,100 (transit and add queues of 32 words,
                                                      5,560 each), receive port 7,390 (its 32-entry FIFO
                                                      6,380), reorder 6,250, retransmit 4,070, link monitor
                                                      550 and two MBIST controllers 740: the storage of 7,200
                                                      flip-flops with its multiplexers
Duplicate filter               1,500      5,990       the three pipeline stages with the bypass of 8-bit keys,
                                                      the 12-bit window arithmetic and the 16-bit bitmap on
                                                      each, and the release FIFO (release sequencer 400)
Register file                  4,000      4,430       as planned (SPI slave 440)
Host port                      1,500      3,860       both queue controllers with their read buffers and two
                                                      MBIST controllers
Switch                         3,000      870         one bus register and its arbitration, smaller than
                                                      planned
MBIST sequencer and filter's   (2,500)    790         the March controllers sit at their macros and are
controller                                            counted in the units above
Wrap controller, clocks        600        110         as planned, smaller
Total                          31,000     83,450      flat synthesis with buffering removed gives 80,400 to
                                                      80,800
=============================  =========  ==========  =====================================================

The corrected plan is therefore about 81,000 cells at synthesis with ``OUTSTANDING`` at 16, the smallest value the
specification accepts. We also cut the transmit crossing FIFO from 16 to 8 words. Smaller queues would break the
transmit order's rules (an added frame is sent only once it is held whole), so we have kept them, and the core and not
the pads set the die. The idle-power share, the hold cells and the forwarded-data lag are measured after routing.

Open points
-----------

The points below are settled in the interface page and listed here for the record of how they were found:

* LINK_DOWN is sent only for a fault of the receiver's own, a received LINK_DOWN wraps the side without stopping its
  heartbeats, and an own fault ends when the neighbor is heard again, so two failed ends still come up.
* Two IDLEs follow every frame and the second is dropped under backlog, which absorbs the 1.3% offset.
* The credit rule counts back 400 ns from the arrival of the credit byte, which covers a credit byte held up behind a
  long host-out frame.
* ``HB_PERIOD`` is limited to 1,024 so that fewer than 128 frames pass between heartbeats.
* The pass-through bound holds from the receive FIFO to the transit queue, not to the transmit pins.

The last RTL round settled C3 (only frames that reach their CRC word are counted) and C4 (a receiver with a fault of
its own comes up only after its side has sent LINK_DOWN). The round of release 1.1 took up the rest: the two frame
counts of a link restart at different moments on its two ends (C5, whose RESTART rule passes the Murphi model and is now stated in the interface
page and carried by the RTL), a second copy of a resync frame that races frames still delivered directly and comes
after ``E`` has moved more than 16 past it (case 4 of the second review, a stated limit), and a replay that falls
behind under load (case 3, whose losses the interface page now states and the chip counts). All are listed in
Roseroot-DRB design review.
