Run 26: the protocol round through global route
===============================================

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
run fails on all three in the same way, on a replay count that the bench then expected wrongly (fixed in the bench
before 864e6b3, on which every run passes)::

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

Merged round through global route
---------------------------------

The merged round (864e6b3: count restart, replay loss rule, resync encoding, the entry field above, the bound fix in
the retransmit engine and the wrap of the dropped-frame count) was synthesized and placed from an empty build folder
with ``make global-route THREADS=8``, beside other jobs. ``make check-floorplan`` after the scan stage passed every
rule, with 17,626 scan flops on 8 chains of 2,203 to 2,204. Global routing has no overflow, and the flow's reports
read::

    6_global_route slow: setup WNS -0.030 ns TNS -0.1 ns, hold WNS 0.000 ns TNS 0.0 ns
    6_global_route fast: setup WNS 0.000 ns TNS 0.0 ns, hold WNS 0.000 ns TNS 0.0 ns
    6_global_route slow: hout_clk setup slack of the data at the pins -0.387 ns

Run 24 read -0.200 ns inside the core at the same stage, and -0.399 ns at ``hout`` in the resync-only build of this
round, and its ECO stage and extraction then met both, so the round leaves the timing where release 1.0.1 closed.
The worst path now ends in a reorder slot's state, not in the filter's update, whose new distance field adds a 4-bit
compare and a 6-bit sum. Detailed routing, the ECO stage and sign-off were not run.

Function checks of the merged round
-----------------------------------

``signoff run signoff/drb_chip.toml --only lock,design,bench,coverage,mutants`` on 864e6b3::

    PASS  bench        20 of 20 items passed, 185 s
    PASS  coverage     3 of 3 items passed, 189 s
            note: lines: 98.2% by the design's own bench alone, which is what binds at a release
            note: branches: 95.9% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 734 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release

With the assertion bench the draw catches 27 of 30 over all modules and 17 of 20 in control logic. The new survivor
in control logic (the transmit port's LINK_DOWN edge flag held at 1) then got a case in the wrap run, and the same
check on 6bd807b caught 27 of 30 and 18 of 20 (pin-level bench alone: 80% and 80%). Over all modules
the pin-level bench misses the same six mutants as in release 1.0.1, and a release counts it alone, against a bar of
85%. Three of them (a host-in buffer bit on a hold path that is only taken while the queue is cleared, the release
sequencer's repeated broadcast and the SPI address bit that flips back before it is used) change nothing at any
output, as tb/README.rst explains. The other three are a clock gate's enable during reset, a clock gate's scan
enable held at 1, and the host-out queue's room at 253 words, which change only which clock edges pass and how full
the queue gets, and which the assertion bench catches with monitors inside the design.

One more attempt was made to let the tool settle the first three itself. Its proof gives each mutant about a minute
and drops it as proved when no output can change. A scratch run with ``patience = 30`` in place of 3, on the RTL of
c7fb876, gave the same three survivors, and each proof was still run under ``prlimit --cpu=20``, so patience does not
reach the proof. The release bars will therefore fail on mutants in the closing run unless the draw changes.

Models
------

``make -j3 model THREADS=3`` on 864e6b3's models passed every run within five minutes of check time (model/README.rst,
Results): ``ring`` 26 s, ``ring_faults`` 184 s, ``ring_turn`` 288 s, ``ring_broadcast`` 243 s, ``seqtable`` 92 s.

