Roseroot-DRB interface
======================

This page gives what is seen at the pins and through the registers of ``drb_chip``, in enough detail to build a
testbench from it. The plan explains why the design looks as it does. Where two requests can meet on one
address or resource, the outcome is stated, or the page says that the order is free.

Pins
----

All inputs use ``sg13g2_IOPadIn`` and all outputs ``sg13g2_IOPadOut30mA``. No pin is bidirectional.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge
     - Clock
     - Function
   * - ``rxa_clk``, ``rxa_ctl``, ``rxa_data[7:0]``
     - in
     - west
     - ``rxa_clk``
     - ring A receive from the west neighbor
   * - ``txb_clk``, ``txb_ctl``, ``txb_data[7:0]``
     - out
     - west
     - ``txb_clk``
     - ring B transmit to the west neighbor
   * - ``rxb_clk``, ``rxb_ctl``, ``rxb_data[7:0]``
     - in
     - east
     - ``rxb_clk``
     - ring B receive from the east neighbor
   * - ``txa_clk``, ``txa_ctl``, ``txa_data[7:0]``
     - out
     - east
     - ``txa_clk``
     - ring A transmit to the east neighbor
   * - ``hin_clk``, ``hin_valid``, ``hin_data[7:0]``
     - in
     - south
     - ``hin_clk``
     - host to chip, both edges; ``hin_data`` is ``scan_in[7:0]`` in test mode
   * - ``hout_clk``, ``hout_valid``, ``hout_data[7:0]``
     - out
     - south
     - ``hout_clk``
     - chip to host, both edges; ``hout_data`` is ``scan_out[7:0]`` in test mode
   * - ``clk_core``
     - in
     - north
     -
     - core clock, 135 MHz (25 MHz in scan shift)
   * - ``clk_tx_ref``
     - in
     - north
     -
     - transmit reference, 100 MHz
   * - ``rst_n``
     - in
     - north
     - async
     - chip reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - north
     - static
     - scan test controls, both 0 in operation
   * - ``fault_irq``
     - out
     - north
     - ``clk_core``
     - interrupt, active high, level
   * - ``wrap_west``, ``wrap_east``
     - out
     - north
     - ``clk_core``
     - 1 while that side is wrapped, one core cycle after the wrap state, so a ``CONFIG.force_wrap`` write shows
       within 11 core cycles of its last data bit
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - ``spi_sck``
     - SPI slave, mode 0
   * - ``spi_miso``
     - out
     - north
     - ``spi_sck``
     - SPI read data

Ring links
----------

A link carries one 9-bit symbol (``ctl``, ``data[7:0]``) on every rising edge of its clock, 100 MHz. The transmitter
changes ``ctl`` and ``data`` 1.0 to 5.5 ns after the rising edge of its forwarded clock at the pins, and the receiver
samples them on the next rising edge. The receiver is timed for data that arrive 0.5 to 6.0 ns after the rising edge of
the receive clock at its pins. A link between two Roseroot chips can therefore take up to 0.5 ns of skew between its
clock and data traces, either way.

Symbols
~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``ctl``
     - ``data``
     - Symbol
   * - 1
     - ``0x00``
     - IDLE
   * - 1
     - ``0x40`` to ``0x42``
     - SOF, wrap count in ``data[1:0]`` (0, 1 or 2)
   * - 1
     - ``0x20``
     - LINK_DOWN, sent in place of heartbeats while this side's receiver has failed for a fault of its own
   * - 1
     - ``0x80`` to ``0xff``
     - HEARTBEAT, ``data[6:0]`` is the count of frames received from this neighbor since its last RESTART
   * - 1
     - ``0x18``, ``0x1B``
     - RESTART, tag in ``data[0]``, marks the point where both frame counts of the link restart
   * - 1
     - ``0x06``, ``0x05``
     - RESTART_ACK, tag in ``data[0]``, answers the RESTART with the same tag
   * - 1
     - any other
     - invalid, counted as a link error
   * - 0
     - any
     - frame byte

Frames
~~~~~~

A frame is a SOF symbol followed by the header word, 0 to 16 payload words and the CRC word, each word sent most
significant byte first. A transmitter sends two IDLEs after every frame, one of which it may drop (see Transmit order),
so a receiver must accept frames separated by a single IDLE. Heartbeats, LINK_DOWN, RESTART and RESTART_ACK symbols are
sent only between frames, each after at least one IDLE.

A RESTART or RESTART_ACK that does not follow an IDLE, for example one inside a frame, is a link error and is not taken.
The codes differ from each other, from IDLE, from LINK_DOWN and from every SOF code in at least two bits, so one bit
error cannot turn one of these symbols into another.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:26]
     - destination node
   * - [25:20]
     - source node
   * - [19:18]
     - class (3 is broadcast, 0 to 2 unicast)
   * - [17:6]
     - sequence number
   * - [5:1]
     - payload length in words, 0 to 16
   * - [0]
     - resync flag

A header with a length above 16 ends the frame as bad after the header, counts one link error, and the frame's bytes
up to the next control symbol are dropped without further error. Such a frame is neither forwarded nor delivered. The
CRC is CRC-32/BZIP2 (polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection, final XOR
``0xFFFFFFFF``) over the header and payload bytes in the order sent. The wrap count in the SOF lies outside the CRC.

A receiver judges each frame as follows.

.. list-table::
   :header-rows: 1

   * - Received CRC word
     - Frame
     - Link error
   * - equal to the computed CRC
     - good
     - no
   * - equal to the bitwise inverse of the computed CRC
     - bad (marked bad upstream)
     - no
   * - any other value
     - bad
     - yes
   * - a control symbol before the CRC word ends
     - bad (truncated)
     - yes

A frame byte outside a frame and an invalid control symbol also count as link errors, one for each byte. A node that
forwards a frame that it found bad sends it at the length its header gives. The words it received are followed by zero
words up to that length and by the bitwise inverse of the CRC that it computes over what it sent, so that the next
node drops the frame without counting a link error. This holds for a passing or turned frame cut upstream before or
after its cut-through began, whether by a control symbol, loss of activity, a receive reset or a full receive FIFO.
The heartbeat count takes every frame that reaches its CRC word, whatever the CRC word's value, so a corrupted frame
and a frame marked bad upstream count like a good one. A frame cut short by a control symbol, or ended after a header
with a length above 16, does not count. A bit error that turns an IDLE into a SOF therefore adds a link error but no
frame, and the count never runs ahead of what the neighbor sent. A cut frame that this node forwards reaches its CRC
word at the next node, so it counts there and in this node's sent count toward it. The frame counters
(``CNT_RX_WEST``, ``CNT_RX_EAST``) still count every SOF.

The count takes a frame when the core reads its CRC word from the receive FIFO, and a frame that the receive port drops
whole for lack of room counts once the entries ahead of it have been read. The transmit port samples the count only in
the transmit clocks just before a heartbeat. A heartbeat can therefore lag behind the link by the frames still waiting
in that FIFO (32 entries) and by those counted since the last sample, so the first heartbeat after ``HB_PERIOD`` is
lowered can carry a count from before the change. The lag has no fixed bound in time, but the count is never ahead of
the frames that have arrived.

Forwarding
~~~~~~~~~~

Each frame that leaves a receive port is handled by the first rule that matches. A node is wrapped when either of its
sides is wrapped.

1. The source is this node and the wrap count is even, or this node is wrapped: strip (drop).
2. The source is this node (the wrap count is then 1): pass on the same ring with wrap count 2.
3. Class 3: copy (deliver locally and pass on).
4. The destination is this node: strip and deliver locally.
5. Otherwise pass on the same ring.

Rule 2 is for a frame that was turned and passes its own source on the way back. After the span from N1 to N2 fails, a
frame from N0 to N3 is turned at N1 and has to pass N0 to reach N3. With count 2 it is dropped at the next turn (N2, the
other end of the failed span) or stripped when it next comes home, so a broadcast that was turned just before the ring
healed makes one more lap at most. With a single break every node still gets each broadcast: the nodes between the
source and the first turn on its own ring, and all others on the way back before the second turn. The source's own
host never gets its frame.

A passing frame leaves on the other side of the chip. When that side is turning (see Link monitor and wrap), the frame
is turned onto the other ring, leaving on the side it came from with its wrap count increased by one, or it is dropped
if its count is already 2.
A passing frame is cut through. It starts on the transmit link once three of its words or its end are held, and it
reaches the transmit port's transit queue at most 5 core cycles after it leaves the receive FIFO.

Frames from the host leave on ring A (transmit on the east side), or on ring B when ``CONFIG.host_ring`` is 1. When that
side is turning they are turned as above with wrap count 1.

Transmit order
~~~~~~~~~~~~~~

Each transmit port has a transit queue (passing and turned frames) and an add queue (host frames and replays), and
each queue holds 31 words. The port sends whole frames. A passing frame is started once three of its words or its end
are held. The port chooses its next frame when it takes the last word of the frame before from its queue. Up to 9
header and payload words are then ahead of that word, 8 in the transmit FIFO and one being sent, and on the link each
frame among them also takes its SOF, its CRC word (made on the transmit side, not held in the FIFO) and its IDLEs. The
lead in time therefore grows with the number of short frames among them, up to about 1 us with header-only frames.
An added frame is chosen only if its end is held and the transit queue is empty at that moment. A passing frame that
has not reached the transit queue by then follows the added frame. It may still be arriving, or it may wait whole in
the other receive FIFO while a frame from that side is cut through, since the transit queue takes one frame at a time.
A passing stream that arrives back to back therefore holds added frames back only while a backlog waits in the
transit queue, as behind a neighbor that is faster than our link. For example, behind a neighbor at our own rate
that sends passing frames with two IDLEs after each, the port can catch up with the stream, so that the transit
queue is empty when it chooses, and a host frame then leaves between two frames of the stream. Two IDLEs follow
every frame, passing, host or replayed alike. While the transit backlog is above ``WATERMARK``
words, the second one is dropped. An added frame also drops it while a replay onto this link has further frames due
that have not yet left (see Link monitor and wrap). The port cannot tell a host frame from a replayed one in its add
queue, so this holds for both.

A frame of 18 words takes 75 symbols with both IDLEs and 74 with one, so dropping one absorbs a clock offset of up to
1.3% between neighbors. This holds when both neighbors use the same ``HB_PERIOD``, because a heartbeat then takes one
symbol from the frames on both links alike. Behind a neighbor with a longer period the absorbed offset is smaller, for
example about 0.66% for 1024 there against 128 here. ``WATERMARK`` must be at most 14, so that a frame of 17 words
still fits above it in the transit queue. A transit queue that is full holds back the receive FIFO behind it, and once
that FIFO is full too, the receiver ends the open frame as bad, counts a link error for that side and drops the rest
of the frame.

A heartbeat is sent every ``HB_PERIOD`` transmit clocks, after the frame in progress. While this side's receiver has
failed for a fault of its own (the chip reset, loss of activity, link errors or heartbeat timeout), LINK_DOWN is sent in
its place. A received LINK_DOWN wraps that side but does not stop its heartbeats, so the neighbor that sent it still
gets the heartbeats it needs to come up. A fault of its own ends when a heartbeat or LINK_DOWN arrives with activity
after at least one LINK_DOWN has gone out for it, so two ends that both failed and both send LINK_DOWN return to
heartbeats once the link is mended.

Link monitor and wrap
~~~~~~~~~~~~~~~~~~~~~

Each side's receiver fails on the first of:

* loss of activity: no receive clock edge reaches the core for 64 core cycles, or the receive domain is held in reset;
* ``ERR_THRESH.count`` link errors within one of the consecutive windows of ``ERR_THRESH.window`` ticks that start
  when the receiver comes up;
* no heartbeat for ``HB_TIMEOUT`` ticks, where from coming up until the answer to its RESTART only that answer
  counts (see below);
* LINK_DOWN received from the neighbor (this wraps the side but is not a fault of its own).

After the chip reset every receiver starts failed for a fault of its own. A tick is ``TICK_DIV`` core cycles. A side is
wrapped while its receiver has failed or ``CONFIG.force_wrap`` for that side is set, so both sides are wrapped from the
chip reset on, while ``rst_n`` is low as well. A failed receiver comes up again after two heartbeats in a row with
activity and no link error between them, and no LINK_DOWN. A receiver that failed for a fault of its own also waits
until its side has sent LINK_DOWN at least once since the fault began, and the fault of its own lasts until then, so the
neighbor always learns of it and replays. For example, with ``HB_PERIOD`` at 1024, an outage of 100 core cycles ends
long before the next heartbeat slot. The receiver then stays failed and sends LINK_DOWN in that slot, and it comes up
after the next two heartbeats.

The fault from the chip reset ends in the same way, and the quiet time until the first receive clock edges is part of
it. Each side therefore sends LINK_DOWN in every heartbeat slot and no heartbeat until a heartbeat or LINK_DOWN arrives
with activity after its first LINK_DOWN has gone out. A neighbor whose receiver stayed up through our reset gets
LINK_DOWN in our first heartbeat slot, ``HB_PERIOD`` transmit clocks after the release and after any frame in progress,
before any heartbeat of ours. It wraps that side and replays its unretired frames. Its receiver applies no heartbeat
while failed, and once up it retires nothing until its own RESTART has been answered, so no heartbeat whose count our
reset restarted is ever matched against its old sent count. Two chips reset together both send LINK_DOWN, each ends
its fault on the other's LINK_DOWN, and both come up after two heartbeats. The first change of a wrap pin after the
chip reset is a receiver coming up, so the reset itself sets no ``IRQ`` bit and ``fault_irq`` stays 0.

A chip reset loses for good only the frames that our heartbeats had already retired at the neighbor and that were
still inside the chip, in a queue or partly sent. A neighbor whose RESTART exchange our reset interrupts comes up
again and sends a new RESTART with the other tag, so the answer to the old one cannot end its wait. Our own first
RESTART after the reset carries tag 0, which an answer to a RESTART from before the reset may carry too. That answer
arrives before our receiver comes up, and so is ignored, as long as ``HB_PERIOD`` on both ends is longer than twice
the cable delay.

Each side keeps two frame counts: the frames received from its neighbor, which its heartbeats carry, and the frames
sent to that neighbor, against which the neighbor's heartbeats are matched. Both take only frames that reach their CRC
word (see Frames). A frame cut upstream still leaves at its header length, so only a transmit reset (``RESET.tx`` or
MBIST) or the chip reset ends a frame short on the link, and such a frame counts on neither end. A frame cut before its
header word has arrived whole is dropped at the receiver and never leaves.

The two counts of a link restart at one point of its symbol stream, which the sending side marks with RESTART and the
far end confirms with RESTART_ACK:

1. When a side's receiver comes up, its transmit port sends one RESTART. Only frames that the port had already begun to
   move toward the link can go ahead of it, and every later frame follows it. RESTART leaves at most 2 us after the
   receiver came up, and at most 300 ns after it when nothing is ahead of it. The side's wrap pin shows the coming up by
   falling, unless the wrap is forced.
2. The side's sent count restarts at zero at RESTART, so the first frame after it is the first one counted.
3. The far end restarts its received count at zero when RESTART arrives and answers with RESTART_ACK, which carries the
   tag of that RESTART. The answer goes in the same way ahead of every frame that its port has not yet begun to move. It
   leaves at most 2 us after RESTART reached the receive pins, and at most 400 ns after when nothing is ahead of it.
   Every heartbeat sent after the answer carries the count restarted at that RESTART. A RESTART is answered whether the
   far end's receiver is up or failed. If a second RESTART arrives before the answer to the first has left, only the
   second is answered, so the far end sends exactly one RESTART_ACK, with the tag of the latest RESTART. A RESTART
   that reaches the receive pins less than 150 ns before the earlier answer leaves can no longer withdraw it, and
   then both are answered, the earlier one with the tag that the sender now ignores.
4. From coming up until RESTART_ACK with the tag of its latest RESTART arrives, the side retires nothing, whatever
   count the heartbeats carry. The history is still overwritten when full. After the answer, each heartbeat retires
   the entries up to its count, counted from RESTART. A RESTART_ACK with the other tag, or one that arrives while no
   answer is awaited, is ignored.
5. Entries from before RESTART are never retired by a count. When a replay is still running at RESTART, it goes on
   through them and ends with the last frame sent before RESTART, since the frames after it are covered by the new
   counts. When no replay is running they leave the history at RESTART, because the replay of the last wrap has already
   sent them. In that case no frame can go ahead of RESTART either, since the side has turned every frame from the end
   of that replay until it came up, and a frame that the switch routes to it after that reaches the port only once
   RESTART is waiting there.

A RESTART or RESTART_ACK goes ahead of a heartbeat or LINK_DOWN due in the same gap, and it is sent even while the side
sends LINK_DOWN in place of heartbeats. When an answer and the side's own RESTART are both due, the answer goes first,
and each follows one IDLE (IDLE, RESTART_ACK, IDLE, RESTART). The tag is 0 in the first RESTART after the chip reset and
changes with every coming up.

We wait for the answer because the far end restarts its count only when RESTART arrives, later than the sender. A
heartbeat that the far end sent in between still counts from the earlier restart, while every heartbeat sent after the
answer counts exactly the frames after RESTART. For example, N1 has counted one frame from N0 since the last restart
when N0's east receiver comes up. N0 sends RESTART with tag 1 and then frame A, the first frame of the new count. A
heartbeat with count 1 that N1 sent before RESTART reached it arrives at N0 after A has left. It would retire A, which
may still be on the link, but it arrives before the answer and retires nothing. N1 restarts its count at RESTART and
answers with tag 1, and its first heartbeat after A has arrived carries 1 and retires A.

A RESTART or RESTART_ACK can be lost in a link fault or a domain reset, or turned by a bit error into an invalid symbol,
a heartbeat or a frame byte. The side then waits for an answer that never comes. Because heartbeats do not restart the
heartbeat timeout while the answer is awaited, its receiver fails by heartbeat timeout ``HB_TIMEOUT`` ticks after it
came up. This is a fault of its own, so the side wraps, replays the frames sent since RESTART that its history still
holds (none of them was retired), sends LINK_DOWN, and sends a new RESTART when it comes up again. RESTART_ACK restarts
the timeout as a heartbeat would.

``HB_TIMEOUT`` must therefore cover the answer's round trip as well as the gap between heartbeats. ``HB_TIMEOUT`` times
``TICK_DIV`` core cycles must be at least the longer of 5 us plus twice the cable delay, and ``HB_PERIOD`` transmit
clocks plus 750 ns (one frame that delays a heartbeat). The 5 us take the 2 us for RESTART, the 2 us for the answer and
the receive path into the core. For example, with ``TICK_DIV`` at 27 (200 ns ticks), ``HB_PERIOD`` at 128 and 100 ns of
cable each way, ``HB_TIMEOUT`` must be at least 26 ticks. The reset values give 40 us against 10.99 us.

A receiver that fails and comes up again before its answer has arrived sends a new RESTART with the other tag and waits
for that answer alone. The sent count restarts again at the new RESTART, and rule 5 applies to the entries sent before
it. The answer to the RESTART before the last carries the current tag again, but it has always arrived by the time the
receiver comes up twice more, because the far end sends it ahead of its next heartbeat and each coming up takes two
heartbeats.

Domain resets act through the cases above. A RESTART or RESTART_ACK that has not gone out when the transmit domain is
reset is either sent after the reset ends or lost, depending on how far it had gone, and a testbench must accept both.
One that has not reached the core when the receive domain is reset is lost, and the receiver fails by loss of activity
anyway. The received count is kept in the core, so a receive or transmit reset leaves both counts as they are. The chip
reset empties the history, restarts both counts and sets the tag back to 0. MBIST empties the history too. In both cases
every receiver starts failed or fails, and it sends a new RESTART when it comes up.

Heartbeats carry no check, so a bit error in a heartbeat's count can retire entries too early. A heartbeat whose bit 7
is cleared can also turn into RESTART or RESTART_ACK (counts 24, 27, 5 and 6), as it can turn into LINK_DOWN. A false
RESTART makes the far end restart its count alone, and later heartbeats then count from a point that the sender does not
know, until the side comes up again. A false RESTART_ACK with the awaited tag ends the wait early. Both are further
cases of that limit, which this page does not guard against.

When a side wraps, the unretired frames in the history of the ring that leaves on that side are replayed onto the other
ring, oldest first, with their wrap count increased by one. A heartbeat retires every history entry up to the count it
carries. The history holds the last 16 frames sent and is overwritten when full, because sending never waits for it.

A wrapped side turns frames only after its replay has caught up. Until then, passing and host frames bound for it still
leave on it and enter its history, and the replay takes each of them as soon as the history holds it whole. The other
ring therefore carries the recovered frames and the later ones in the order in which they first left. The side starts
to turn once the replay has sent every frame in the history and its transmit port and the other side's add queue have
been empty for 8 core cycles in a row. The transmit port counts as empty only once the last CRC byte of its frame has
left the link. Header-only frames bound for the wrapped side that reach the receive pins with at most 8 IDLEs between
them therefore keep the side from turning for as long as they arrive, and every one of them leaves on the wrapped side
and is replayed. A frame routed to the side in the few cycles before the turn starts is replayed once the port has been
idle for another 8 cycles, and the replay then ends. Turned frames can go ahead of such a
frame, at most as many as arrive while one long frame is sent. A frame with wrap count 2 is dropped when the replay
reaches it, and counted both in ``CNT_REPLAY`` and in ``CNT_TURN_DROP``. When the wrap lifts while the replay runs, frames leave on that
side as usual. After a forced wrap the replay goes on through the frames that were already whole in the history when
``CONFIG.force_wrap`` was cleared and ends with the last of them, since every later frame leaves on the side and
reaches its neighbor. After a receiver that came up it ends as rule 5 of the count restart states. A frame keeps the route that the switch gave its header until its last
word, so a turn that starts or ends while a frame passes never splits it, and the frame leaves whole on one side.

The replay keeps pace only while the other ring's link has room for it and the replay reads frames out of the history
as fast as they enter it. Passing frames keep their priority on that link, so behind a backlog of passing frames in
the transit queue the replay sends nothing (see Transmit order), while the frames bound for the wrapped side still leave on it and
enter its history. Reading a frame of 16 payload words takes about 102 core cycles (755 ns), and longer when the
side's own history writes or passing words on the switch take a cycle. That is more than such a frame takes on a link
with one IDLE (740 ns), so a back-to-back stream of long frames through the wrapped side outruns the replay even when
the other ring is idle.

A side that wraps again while its replay is still running extends that replay. The replay goes on from the frame it is
reading, in send order, through every frame sent since, and the side turns only once it has caught up again. A replay
takes the frames it reads out of the history, so a later replay starts with the first frame after the last one retired
or replayed, whichever is later, and no frame is replayed twice. The frames due to a replay are those still held when
its side wraps and those sent on that side before its RESTART, or, for a forced wrap, before it was lifted.

The history has 16 places, which the frames sent on its side take in turn. A frame takes its place when its header
enters the transmit FIFO, with up to 8 header and payload words ahead of it, 7 in the FIFO and one being sent. On the
link each frame among them also takes its SOF, CRC word and IDLEs, so the place is taken up to about 1 us before the
SOF leaves when they are header-only frames. The frame that held the place is then gone. A frame cut short holds its place only until the next frame takes it again. The replay reads each frame out
of the history a word at a time, about 6 core cycles a word, into the other side's add queue, and waits while that
queue is full. A frame due for the replay whose place is taken before the replay has read its last word is lost. A
place taken in the cycle in which the replay reads the last word from the history comes too late, and that frame
counts as read whole. A lost frame is handled as follows:

* a frame that the replay has not started is skipped;
* a frame that it has partly read is ended as bad in the add queue and dropped there, so none of it reaches the link.

The replay then skips the oldest frame that the history still holds as well, which is lost too, and goes on with the
frame after it. That frame's place is taken two frames later rather than one, which gives the replay time to read it
whole. The lost frames are therefore always the oldest ones that the replay had still to read, and every frame that is
not lost, a frame read whole that still waits in the add queue included, is replayed exactly once and in the order
sent. A frame that left bad is never replayed and does not count as lost.

The history also overwrites unretired frames before a wrap, for example while a neighbor's receiver is held in reset
and its LINK_DOWN waits for the next heartbeat slot. When the side wraps, the frames sent after the last one retired
or replayed and before the oldest one that the history still holds are counted as lost as well. They are only possibly
lost, because the neighbor may have received some of them. A heartbeat that retires such frames before the wrap takes
them out of this count.

Each lost frame adds one to ``CNT_LOST_WEST`` or ``CNT_LOST_EAST``, after the side whose history held it, and sets
``IRQ.replay_lost``. The counter steps by one a core cycle, from at most 4 core cycles after the place is taken, or
for the frames counted at a wrap, 8 core cycles after the wrap pin rises. ``CNT_REPLAY`` counts only the frames read
whole. Over the replays of both sides together, ``CNT_REPLAY``, ``CNT_LOST_WEST`` and ``CNT_LOST_EAST`` therefore rise
by exactly the number of good frames due plus the frames counted at the wraps. The chip reports only how many frames
were lost, which is what a wrap needs. Telling which ones, and sending them again, is left to the hosts' own
end-to-end protocol. A frame cut by ``RESET.tx`` is lost without a count, as the host that writes ``RESET.tx`` knows
that frames in progress are lost.

For example, the west side wraps on LINK_DOWN with 4 frames unretired (frames 0 to 3). The west neighbor goes on
sending ring A passing frames of 16 payload words back to back, and ring B frames bound west go on leaving on ``txb``.
A frame of 18 words takes 73 symbols and its IDLEs. A neighbor 1.3% fast with our ``HB_PERIOD`` sends one every 75 of
its symbols, or every 740.4 ns. ``txa`` needs 74 symbols (740 ns) for each with its second IDLE dropped, which it does
while the backlog is above ``WATERMARK`` (8), so the backlog settles near 8 words, the transit queue never empties and no
replayed frame starts. The replay reads frame 0 whole and part of frame 1 into the east add queue and waits. Frame 16
takes the place of frame 0, which is safe in the add queue. Frame 17 takes the place of frame 1, which is cut, and the
replay skips frame 2 and waits on frame 3. Frame 19 takes the place of frame 3, which is lost with frame 4, and so on,
two frames for every second frame on ``txb``. After 20 frames on ``txb`` (frames 4 to 23), frames 1 to 8 are lost and
``CNT_LOST_WEST`` has risen by 8. When the stream pauses, ``txa`` sends frame 0 and then frames 9 to 23, oldest first,
and ``CNT_REPLAY`` rises by 16.

In the second example ring A is idle, and the ring B frames bound west come back to back from an east neighbor 1.3%
fast, so ``txb`` sends one every 740 ns. Each enters the west history, and ``txa`` carries only the replay. With its
second IDLE dropped while more frames are due, a replayed frame of 18 words takes 74 symbols (740 ns) as well, and the
link keeps pace. Were both IDLEs kept, the link alone would fall 10 ns behind with every frame. The reading does not keep
pace. At 755 ns a frame it loses 15 ns a frame, so after each loss it reads about 49 frames whole before the next one
is cut, and about 2 frames in 51 (4%) are lost. Each core cycle lost to another access while a frame is read adds
7.4 ns, and at 6.5 cycles a word (808 ns a frame) about 2 frames in 13 are lost.

Where the passing stream pauses, the replay gets the time of the pauses. Take a west neighbor at our own rate that sends
bursts of four long frames back to back with 100 IDLEs after each burst. ``txa`` then has about 100 symbols free in
every 400 (4 us), so the replay moves at most 1.35 frames in that time with one IDLE, or 1.33 with both, about 338,000
or 333,000 frames a second. With ring B frames bound west at 400,000 a second, the replay falls behind by at least
62,000 or 67,000 frames a second, and from a history with nothing unretired it is 16 frames behind within about 260 us
or 240 us. It gets less than this bound, because a replayed frame starts only once the transit queue has emptied.

The replay does not wait for a frame that the failed side is still sending, which enters the history once it has
left and is replayed in its turn. Take a header-only frame oldest in the history and a healthy side whose transmit
link is otherwise idle. Its SOF then leaves the healthy side 108 to 127 ns after the failed side's wrap pin rises,
the spread coming from the phases of the core and transmit clocks. Link symbols are timed here at the forwarded clock edge
that launches them. A heartbeat that falls due at that moment goes first and moves the SOF one symbol later. A longer
first frame starts later by the time its payload takes to come out of the history, about 6 core cycles a word.

Delivery to the host
~~~~~~~~~~~~~~~~~~~~

A local frame (stripped or copied) with a good CRC is judged by the duplicate filter, which keeps for each key (source,
class) the next expected sequence number ``E`` and a bitmap of the 16 numbers after it. With ``d = (seq - E) mod 4096``:

.. list-table::
   :header-rows: 1

   * - Case
     - Verdict
     - New window
   * - key not seen since the table was cleared, or any other frame with the resync flag set
     - deliver the parked frames of the key in order, then this one
     - ``E = seq + 1``, bitmap empty
   * - ``d = 0``
     - deliver this frame, then the parked frames that follow it without a gap
     - ``E`` moves past them
   * - ``1 <= d <= 16``, not yet held
     - park
     - bit ``d - 1`` set
   * - ``1 <= d <= 16``, already held
     - drop as duplicate
     - unchanged
   * - resync flag set, and ``seq = R`` while the filter keeps ``R`` (a second copy, see below)
     - drop as duplicate
     - unchanged
   * - ``d >= 2048``
     - drop as behind the window
     - unchanged
   * - ``17 <= d < 2048``
     - deliver the parked frames in order, then this one
     - ``E = seq + 1``, bitmap empty

Frames are delivered one at a time, in the order of these decisions, so the host sees each key in sequence with no
duplicate, whichever ring each frame came by, except after a late copy of a resync frame (see below). A frame
parked for more than ``AGE_LIMIT`` ticks makes the filter skip the
gap: ``E`` moves to the first parked number after ``E``, which is delivered with the run after it. A frame that is
still parked after that skip asks again at each later step boundary. The age is counted in steps of
``Q`` ticks, a quarter of ``AGE_LIMIT`` rounded up, and the skip is requested at the fifth step boundary after the
frame was parked, so between ``4Q`` and ``5Q`` ticks later (100 to 125 ticks with the reset value). With no other
frame moving through the chip, the ``hout_clk`` edge that launches the first byte of the frame skipped to comes
between ``4Q`` ticks plus 340 ns and ``5Q`` ticks plus 390 ns after the last byte of its CRC word reached the receive
pins. The upper end grows by 26 ns for each payload word of that frame. For example, with ``AGE_LIMIT`` 4 and
``TICK_DIV`` 27, ``Q`` is one tick of 200 ns, and for a frame with two payload words that edge comes 1,140 to
1,442 ns after the CRC. Each ring's reorder
buffer holds 16 frames. While more than 12 of them are parked, the oldest parked frame is treated as aged at once, so
reception always has free slots. Parked frames here are those that wait for a gap. A frame stops waiting as soon as
the filter decides its release (its gap closed, skipped or given up by a restart), even while that release still
waits behind others, and a frame that arrives in order while releases of its key are pending is queued behind them
and never parked. The oldest parked frame is taken even if an earlier skip of its own key left it parked behind a new
gap. For example, key K parks 104 and then 102 with ``E`` at 101. A skip for the park limit delivers 102, and 104
stays parked behind 103. When the count next passes 12, 104 is still the oldest, so the skip moves ``E`` to 104.
Such a skip counts as pending until a release of its key is sent or the next step
boundary passes, so each frame parked above 12 causes one skip while the host takes its frames. Bad frames never reach the filter.

A replay after a wrap or a frame turned onto the other ring can bring a resync frame a second time. ``R`` is the number
of the resync frame that last restarted the key's window. The filter keeps ``R`` until ``E`` moves more than 16 past
it, a frame is parked at ``d = 16``, or a frame without the resync flag restarts the window. While ``R`` is kept, a
resync frame with that number is dropped as a duplicate and counted in ``CNT_DUPLICATE``.

These limits cover every copy that a replay brings across a failed link. The copy comes from the history of the port
whose link failed, where ``R`` was still unretired when the side wrapped. Every frame of the key that reached the
filter between ``R`` and its copy left that port after ``R`` and before the failure, so it is one of the 15 frames
that the 16-frame history holds behind ``R``. With consecutive numbers these frames are ``R + 1`` to ``R + 15`` at
most. They move ``E`` to ``R + 16`` at most, and none of them lies 16 ahead of ``E``, which is at least ``R + 17``.
Frames that the wrapped side turns reach the filter after the copy, or pass only a frame that the failed link lost.
For example, resync frame 700 restarts the window and frames 701 to 715 are delivered, so ``E = 716``. The link that
carried them then fails before a heartbeat has retired them, and the replay brings 700 to 715 again by the other
ring. The copy of 700 comes with ``E - R = 16`` and is dropped, 701 to 715 are dropped as behind the window, and 716
is the next frame delivered.

A copy can come later only in the cases below.

* Each number of the key lost before the failed port (a CRC error upstream, or a host frame dropped for want of
  credit) lets the frames behind ``R`` reach one number further.
* A side whose link still carries frames while its replay goes round the other ring (a wrap forced by
  ``CONFIG.force_wrap``, a receiver that failed in the other direction only, a link that failed on link errors but
  still passes good frames, or a link that comes up again before the replay has caught up) delivers the later frames
  directly, ahead of the replayed copy. A replay held back behind passing frames lets the copy trail further.
* A broadcast turned at a wrapped side passes again the nodes that copied it on its way out.

In the last two cases the copy trails the direct frames by the time that the longer way takes, so it is dropped only
if fewer than 16 frames of the key are delivered in that time after ``R``.

A late copy restarts the window like any resync frame, and this is a known limit of the chip. The copy is delivered
again, the replayed copies of the frames after it follow as frames in order and are delivered again too, and the next
frame of the key that comes directly lies far ahead and restarts the window once more. The host then sees these
frames twice and out of sequence, and the chip reports nothing of it. The filter cannot do better, because at the filter such
a copy looks the same as a source that restarts its numbering behind the window.

A source that restarts its numbering must start at a number other than that of its last resync frame. Otherwise its
new resync frame may look exactly like a copy and be dropped, and its next frames are then dropped as behind the window
up to ``E - 1``. A restart at any other number, behind or ahead, restarts the window as before.

The table is cleared after reset and after MBIST, in 256 core cycles, and local frames wait until the clear is done.

Host port
---------

Host to chip
~~~~~~~~~~~~

``hin_clk`` runs at 50 MHz. The chip samples ``hin_valid`` and ``hin_data`` on both edges, with data 1.0 to 4.0 ns after
the edge at the pins. Each edge at which ``hin_valid`` is 1 carries one byte. A frame is the header word followed by its
payload words, most significant byte first, with no CRC. The header length field gives the end of the frame, and the
next byte with ``hin_valid`` at 1 starts the next frame. The host may pause between any two bytes.

The host numbers unicast frames per destination and class and broadcasts per source. The chip adds the CRC on
transmission and does not change the header.

The host-in queue holds 256 words. A credit byte is at most 400 ns old when it reaches the pins, and it may be held up
behind a long host-out frame. The host must start a frame only when the last credit byte it received, times 8, is at
least the frame's length in words (header and payload) plus every word it has sent since 400 ns before that credit byte arrived. A frame
sent without credit is
dropped whole, counted in ``CNT_HIN_DROP`` and reported by ``IRQ.hin_drop``.

Chip to host
~~~~~~~~~~~~

``hout_clk`` is ``clk_tx_ref`` divided by 2 and forwarded. The chip changes ``hout_valid`` and ``hout_data`` 1.0 to
5.5 ns
after each edge of ``hout_clk`` at the pins, and the host samples them on the next edge. Each byte with ``hout_valid``
at
1 belongs to a frame delivered to the host: the header word and payload words, most significant byte first, exactly as
received. Frames of one source and class are delivered in sequence order with no duplicate, except after a late
copy of a resync frame (section Delivery to the host).

While ``hout_valid`` is 0, ``hout_data`` carries the credit byte, the free space of the host-in queue in units of 8
words
(0 to 32). At least one byte with ``hout_valid`` at 0 separates two frames. The credit byte reads 0 while the host-in
domain is in reset.

SPI
---

The SPI slave works in mode 0 at up to 10 MHz, most significant bit first. ``spi_cs_n`` high resets the shift logic
directly, so each transfer starts cleanly, even the first after reset. The master changes ``spi_mosi`` and
``spi_cs_n`` on the falling edge of its clock, which idles low, so ``spi_cs_n`` falls half a period before the first
rising edge. The chip samples ``spi_mosi`` on the rising edge of ``spi_sck``, and ``spi_miso`` changes on the falling
edge.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bytes on ``spi_mosi``
     - Bytes on ``spi_miso``
   * - write
     - ``{0, address[6:0]}``, data[31:24], data[23:16], data[15:8], data[7:0]
     - zeros
   * - read
     - ``{1, address[6:0]}``, turnaround byte, then four bytes of any value
     - zeros for two bytes, then data[31:24] to data[7:0]

A write takes effect in the core within 10 core cycles of the last data bit. A read returns the register as it was
between 2 and 10 core cycles after the last address bit, so the turnaround byte gives the core 800 ns to answer. Bytes
after the fifth are ignored. A read of an unused address returns 0, and a write to it does nothing.

Registers
---------

All registers are 32 bits wide. Fields not listed read 0. RW1C bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - ``0xD4B0_0001``
     - chip identifier
   * - 0x01
     - ``CONFIG``
     - RW
     - 0
     - [5:0] ``node_id``; [6] ``host_ring``; [8] ``force_wrap_west``; [9] ``force_wrap_east``
   * - 0x02
     - ``RESET``
     - RW
     - 0
     - 1 holds a domain in reset: [0] ``rxa``; [1] ``rxb``; [2] ``tx`` (both transmit ports); [3] ``hin``; [4] ``hout``
   * - 0x03
     - ``STATUS``
     - RO
     -
     - [0] ``wrap_west``; [1] ``wrap_east``; [2] ``up_west``; [3] ``up_east``; [4] ``clear_busy``; [5] ``mbist_busy``;
       [6] ``mbist_done``; [7] ``mbist_pass``; [8] ``replay_west``; [9] ``replay_east``
   * - 0x04
     - ``IRQ``
     - RW1C
     - 0
     - [0] ``wrap_west`` changed; [1] ``wrap_east`` changed; [2] ``link_error_west``; [3] ``link_error_east``;
       [4] ``mbist_done``; [5] ``hin_drop``; [6] ``skip`` (a gap skipped by age or by the park limit);
       [7] ``replay_lost``
   * - 0x05
     - ``IRQ_MASK``
     - RW
     - 0
     - as ``IRQ``; a 1 masks that bit, and ``fault_irq`` is 1 while any ``IRQ`` bit with a 0 here is 1
   * - 0x06
     - ``HB_PERIOD``
     - RW
     - 1024
     - [15:0] heartbeat period in transmit clocks, 128 to 1024, so that fewer than 128 frames pass between two
       heartbeats. A write while heartbeats run may give one heartbeat gap a value whose bits mix the old and new
       values, and a mix of 0 or 1 can send one more heartbeat right after that gap.
   * - 0x07
     - ``TICK_DIV``
     - RW
     - 135
     - [15:0] core cycles per tick
   * - 0x08
     - ``HB_TIMEOUT``
     - RW
     - 40
     - [15:0] ticks without a heartbeat before the receiver fails
   * - 0x09
     - ``ERR_THRESH``
     - RW
     - ``0x03E8_0008``
     - [7:0] ``count``; [31:16] ``window`` in ticks
   * - 0x0A
     - ``AGE_LIMIT``
     - RW
     - 100
     - [15:0] ticks a frame may stay parked before the filter skips the gap
   * - 0x0B
     - ``WATERMARK``
     - RW
     - 8
     - [5:0] transit backlog in words above which trailing IDLEs are dropped, at most 14
   * - 0x0C
     - ``MBIST_CTRL``
     - RW
     - 0
     - [0] ``start``, write 1 to start, reads 0
   * - 0x0D
     - ``MBIST_RESULT``
     - RO
     - 0
     - [6:0] fail flag of each macro; [31:16] cycles of the last run
   * - 0x10 to 0x16
     - ``MBIST_ADDR0`` to ``MBIST_ADDR6``
     - RO
     - 0
     - [7:0] first failing address; [8] failed; [9] port B failed first
   * - 0x20 to 0x2F
     - counters
     - RO
     - 0
     - see below

Macros are numbered 0 ring A reorder, 1 ring B retransmit, 2 ring B reorder, 3 ring A retransmit, 4 sequence table,
5 host-in queue, 6 host-out queue.

.. list-table:: Counters (32 bits, wrapping, cleared by the chip reset only)
   :header-rows: 1

   * - Addr
     - Name
     - Counts
   * - 0x20, 0x21
     - ``CNT_RX_WEST``, ``CNT_RX_EAST``
     - frames received (every SOF)
   * - 0x22, 0x23
     - ``CNT_ERR_WEST``, ``CNT_ERR_EAST``
     - link errors
   * - 0x24, 0x25
     - ``CNT_TX_WEST``, ``CNT_TX_EAST``
     - frames sent, replays and frames cut short included
   * - 0x26
     - ``CNT_HOST_OUT``
     - frames delivered to the host
   * - 0x27
     - ``CNT_HOST_IN``
     - frames accepted from the host, each counted once its last byte is in the host-in queue, also one that
       ``RESET.hin`` empties later
   * - 0x28
     - ``CNT_HIN_DROP``
     - host frames dropped for lack of credit
   * - 0x29
     - ``CNT_DUPLICATE``
     - local frames dropped as duplicate or behind the window
   * - 0x2A
     - ``CNT_SKIP``
     - gaps skipped by age or by the park limit
   * - 0x2B
     - ``CNT_REPLAY``
     - frames replayed, each read whole from the history
   * - 0x2C
     - ``CNT_TURN_DROP``
     - frames dropped at a turn with wrap count 2
   * - 0x2D, 0x2E
     - ``CNT_LOST_WEST``, ``CNT_LOST_EAST``
     - frames of that side's history lost to its replay (see Link monitor and wrap)

MBIST
-----

Writing 1 to ``MBIST_CTRL.start`` holds the datapath, both link domains and both host domains in reset and tests all
seven macros at once. The run takes at most 20,000 core cycles. ``STATUS.mbist_busy`` is 1 during the run,
``STATUS.mbist_done`` and ``IRQ.mbist_done`` are set at its end, and ``STATUS.mbist_pass`` is 1 when no macro failed.
The register file, the counters and the MBIST results keep their values. After the run the sequence table is cleared
again, every queue, FIFO, tag store and history starts empty, and traffic resumes. A start while a run is busy is
ignored.

Each macro is tested with March C- on port A and then, for a two-port macro, on port B, each time with a solid
background and then a checkerboard. The six elements are up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0) and up (r0), where up runs from address 0 to 255, down from 255 to 0, and 0 stands for the background
and 1 for its inverse. The solid background is all zeros. In the checkerboard, bit i of the word at address a is 1
when i + a is odd. ``MBIST_ADDRn`` keeps the first read that did not match, in this order, and later mismatches do
not change it. For example, a macro whose bit 0 reads 1 at address 0xB4 and 0 at address 0x21 reports 0x1B4: the
first element that reads zeros finds 0xB4, and 0x21 fails only in the element after it.

Resets
------

``rst_n`` resets every domain. Each domain can also be reset alone, as below. No port accepts a transfer while the
logic behind it is in reset: its far side reports not ready until the reset ends.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset by
     - While in reset, and after
   * - ``rxa_clk``, ``rxb_clk``
     - ``RESET.rxa``, ``RESET.rxb``, MBIST
     - Symbols are ignored. The core ends the open frame as bad and empties the receive FIFO without the receive clock.
       The receiver fails by loss of activity and that side wraps. After release the receiver waits for a SOF, and each
       frame byte before it counts as a link error.
   * - ``clk_tx_ref`` (transmit ports)
     - ``RESET.tx``, MBIST
     - Both links send IDLE. A frame cut short reaches the neighbor truncated. Queued frames wait in the core and are
       sent after the reset ends.
   * - ``hin_clk``
     - ``RESET.hin``, MBIST
     - Bytes are ignored, and the host-in queue is emptied, whole frames waiting in it included. A frame being read
       out toward a ring is ended as bad and dropped there. The credit byte reads 0. After release the next byte with
       ``hin_valid`` at 1 starts a frame.
   * - host-out (``clk_tx_ref``)
     - ``RESET.hout``, MBIST
     - ``hout_clk`` stops low, and ``hout_valid`` and ``hout_data`` are 0. A frame being delivered is dropped and
       counted as delivered, so later frames are not held up. After release delivery resumes with the next whole
       frame.
   * - ``spi_sck``
     - ``spi_cs_n`` high
     - The transfer in progress is discarded.
   * - ``clk_core``
     - ``rst_n`` only
     - Every register returns to its reset value. The sequence table is cleared in 256 cycles after release, and no
       lookup is accepted until it is done.

Test
----

With ``test_mode`` at 1, every clock domain runs from ``clk_core``, resets come straight from ``rst_n``,
``hin_data[7:0]``
are the scan inputs and ``hout_data[7:0]`` the scan outputs of eight chains, shifted while ``scan_en`` is 1. Clock gates
are forced open by ``scan_en``.
