Run 26: floorplan utilization of the protocol round
===================================================

The protocol round (count restart with RESTART and RESTART_ACK, replay loss counting, the resync copy encoding) took
the floorplan out of the band that ``make check-floorplan`` holds it to (53% of the core within 2 points). Run 24
measured 54.0% on the RTL of release 1.0.1, and the round's RTL at dd4f325 gave::

    floorplan: standard cells 1726884 um2, macros 661522 um2, core 4321992 um2, utilization 55.3%

That is 2,388,406 um2 on 4,321,992 um2, or 55.26%. Most of the growth is flip-flops. The receive FIFO entry grew
from 43 to 46 bits for three new event kinds (RESTART, RESTART_ACK and the count of frames dropped whole), and each
receive port holds 33 such words, 32 entries and the staging register of its crossing FIFO.

Receive FIFO entry
------------------

An entry carried seven one-hot event bits (SOF, heartbeat, LINK_DOWN, frame done, RESTART, RESTART_ACK, dropped).
No two of them are ever set in one entry. SOF, heartbeat, LINK_DOWN, RESTART and RESTART_ACK all come from the
decode of one control symbol, frame done only from a CRC word, which has ctl low, and a dropped count is pushed only
in a cycle in which nothing else is. The seven bits are now one 3-bit kind field, so the entry is 42 bits wide. The
word and error bits stay as they are, because they do meet an event in one entry: a SOF that arrives inside a frame
ends it with a bad word and counts an error in the same entry. This removes 4 x 33 x 2 = 264 flip-flops and 4 of
the 46 read multiplexers of each FIFO.

Count base in the transmit port
-------------------------------

The transmit port kept the base of the last RESTART_ACK it had sent (``count_base``) for the markers that follow,
beside the base of the pending answer (``answer_pending_base``). The pending base changes only with a new answer
request, which also sets ``answer_pending``, and the sent base was copied from it when that answer left. Whenever no
answer is pending the two are therefore equal, so the markers now take ``answer_pending_base`` in every case and
``count_base`` is gone (7 flip-flops on each side).

Figures
-------

Synthesis and floorplan by ``make floorplan THREADS=2``. Placement was not run, so ``make check-floorplan`` was not
either. The utilization below is the check's own figure, taken with a short OpenROAD script over
build/drb_chip/2_floorplan.odb that sums the area of every core and block master and divides it by the core area.

==========================  ===========  ===========  ===================  ====================  ===========
RTL                         Flip-flops   Cells        Standard cells, um2  With macros, um2      Utilization
==========================  ===========  ===========  ===================  ====================  ===========
dd4f325, protocol round     17,904       85,922       1,726,884            2,388,406             55.26%
ba86c9a, entry kind field   17,640       84,852       1,703,114            2,364,636             54.71%
101b4ba, no ``count_base``  17,626       84,315       1,699,118            2,360,640             54.62%
==========================  ===========  ===========  ===================  ====================  ===========

The cell count is the synthesis report's, pads and macros included. Of the 27,766 um2 saved, the entry field gives
23,770 um2. The ``count_base`` step removes only 14 flip-flops but 3,996 um2, part of which is the random spread of
two syntheses rather than the change.

Bench
-----

The full bench (``signoff run signoff/drb_chip.toml --only lock,design,bench``) on each commit against the same
bench on dd4f325. Every run's log is the same line for line on both, apart from Verilator's wall-time lines. The wrap
run fails on all three in the same way, on the replay count of the retransmit engine, which is still open::

    fail run/test=wrap: BENCH FAIL 328953 ns: CNT_REPLAY is 102 (0x66), expected 91 (0x5b), after: east failed 20038 ns after its last heartbeat

Neither change alters what is seen at a port, so no bench case can fail without it. The equal logs are the evidence
that the behavior is unchanged on the bench's stimulus. To see which of the new kinds that stimulus reaches, a
scratch copy of 101b4ba printed every RESTART, RESTART_ACK and dropped-count entry pushed into a receive FIFO (a
``$display`` in the receive port, not committed). Every run pushes RESTART and RESTART_ACK entries, from 2 of each in
test=workload to 55 in test=replay_mid_frame, and test=resets pushes 11 dropped-count entries (6 west, 5 east),
carrying 1 to 7 frames::

    KINDPUSH drb_chip_tb.dut.u_core.u_east.u_rx_port kind 7 value 7
    KINDPUSH drb_chip_tb.dut.u_core.u_west.u_rx_port kind 7 value 5

Not run: placement and ``make check-floorplan``, timing, gate-level simulation, coverage, mutants, and a formal
equivalence check between the two RTL versions.
