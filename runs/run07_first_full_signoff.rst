Run 7: the first complete sign-off
===================================

Run 7 is ``make signoff THREADS=8`` from a clean clone of commit 7583439 (the RTL frozen at 4af23ea, the flow of
db4398c). It is the first run that went from the RTL to the GDS and through every check of ``signoff`` in one go.
The flow took 1 h 53 min to the final database (detailed routing 37 min of it) and 30 min more for the GDS. The
stages repeated run 6's figures exactly up to global routing, as they should with the same inputs and eight
threads.

Flow
----

The flow's own lines::

    scan: 7 lockup latches, 312321 um of flop-to-flop distance   (8 chains of 2,126 and 2,127)
    6_global_route slow: setup WNS -0.255 ns TNS -0.3 ns, hold WNS 0.000 ns TNS 0.0 ns
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    final slow: setup WNS -0.001 ns TNS -0.0 ns, hold WNS -0.022 ns TNS -0.0 ns
    final fast: setup WNS 0.000 ns TNS 0.0 ns, hold WNS -0.016 ns TNS -0.0 ns
    final slow: hout_clk setup slack of the data at the pins -0.135 ns
    final fast: hout_clk hold slack of the data at the pins 0.146 ns

Two rounds of antenna repair (25 nets, then 3) left none. The standard cells take 2.014 mm2 after routing, or 61.9%
of the core with the macros.

Sign-off
--------

``signoff run signoff/drb_chip.toml`` on the routed database, its netlist and the GDS. Nine checks that had never
passed on a routed chip before pass now on their own figures, and fail only because their pending rows were stale:
structure, crossings (35 of 35 crossings), equiv, rtl, gatesim, parasitics, routing, power (222.8 mW on the workload
window) and ir. The tool's lines::

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  placement    3 of 3 items passed, 105 s
    PASS  bench        18 of 18 items passed, 108 s
    FAIL  structure    7 of 8 items passed, 109 s       (stale pending row only)
    PASS  antenna      1 of 1 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 335 s
    FAIL  equiv        6 of 7 items passed, 362 s       (stale pending row only)
    FAIL  crossings    35 of 36 items passed, 396 s     (stale pending row only)
    PASS  grid         11 of 11 items passed, 419 s
    PASS  macros       11 of 11 items passed, 499 s
    FAIL  parasitics   3 of 4 items passed, 562 s       (stale pending row only)
    OPEN  electrical   19 of 28 items passed, 572 s
    PASS  corners      15 of 15 items passed, 613 s
    OPEN  slack        48 of 57 items passed, 622 s
    FAIL  gatesim      20 of 21 items passed, 970 s     (stale pending row only)
    PASS  exceptions   3 of 3 items passed, 981 s
    OPEN  clocks       33 of 36 items passed, 986 s
    PASS  constrained  26 of 26 items passed, 987 s
    PASS  sdc          34 of 34 items passed, 988 s
    OPEN  mutants      1 of 2 items passed, 1201 s
    FAIL  routing      5 of 6 items passed, 1405 s      (stale pending row only)
    FAIL  power        8 of 9 items passed, 1420 s      (stale pending row only)
    FAIL  ir           2 of 3 items passed, 1752 s      (stale pending row only)
    FAIL  rtl          6 of 7 items passed, 1766 s      (stale pending row only)
    PASS  lvs          25 of 25 items passed, 3822 s
    drc: not finished when this record was written (see below)

Static IR drop is 0.98% on VDD and 0.90% on VSS, fed at the two straps from the west and east core supply pads
(``[power]`` sources). The north and south supply pads reach the core ring only through the pad ring's rails, so the
figure leaves out the drop along those rails. Mutants were 22 of 30 on run 7's bench (bar 26). LVS passed in
64 minutes.

The density deck found Metal2 under its 25% minimum in ten 800 um windows over the middle of the core
(``M2Fil.h``). Measured on run 7's GDS with a short KLayout script, Metal2 covered 22.2% to 23.7% there. The
strips of ``flow/gds_fill.py`` find too little room among the core's vertical wires, so the fill now also fills the
room left after them, cut into 4.8 um cells and opened to 1.0 um. On run 7's streamed layout this brought the same
windows to 30.0% to 31.9% (Metal2 over the die from 36.6% to 39.9%). ``signoff --only drc`` on that GDS,
from a second checkout, had by then finished its density deck with no marker and two of the six extra rule
files with none; the rest was still running.

Of run 7's own DRC, the front-end, wells, back-end and five of the six extra rule files had finished with no
marker besides the kit's bond-pad exit rule (``Pad.fR``, 1,108 markers, which ``signoff`` notes and does not
count). The sixth extra rule file (the wells and implant rules of the kit's full set, run flat) was still
running after 2 h 40 min, as it was when run 4's check stopped, so the drc check has no verdict yet.

What failed, by cause
---------------------

**Weak gates on long routed wires.** The worst setup path in ``func`` runs from the west receive FIFO's read pointer
to ``rx_word[9]`` and misses by 0.241 ns. One ``sg13g2_a221oi_1`` drives 120 fF on the way with a 2.36 ns edge and
takes 1.97 ns. The ``mbist`` path from the host-out queue's read data to ``mb_fail_addr[51]`` (-0.584 ns) has a
``sg13g2_nand2_1`` on 265 fF (1.96 ns) behind three hold delay cells. The slew misses in the electrical check are
the same kind: ``_078253_/B`` at 4.05 ns against 2.51 is a ``sg13g2_o21ai_1`` on a long net, and the east reorder
buffer's ``A_DIN[6]`` and ``A_DIN[38]`` reach 0.89 ns against 0.60. The flow repairs slew and capacitance at
global route, where these wires were estimated shorter than the extraction finds them. A repair on the routed
database with extracted parasitics is the fix, as a scripted ECO stage.

**Forwarded host data.** ``hout_data`` misses its setup at the pins by up to 0.146 ns at the slow corner on seven
bits, while the same bits keep 0.146 ns of hold at the fast corner. The delay chains were trimmed at the tree stage
against a routing shift that this run exceeded, so one fine delay cell too many stands in those chains. A trim
after routing, from the extracted slack, fixes it without touching the window's other edge.

**Hold.** One SRAM data input (west history ``A_DIN[60]``) misses by 8 ps at the fast corner in ``func`` and
``mbist``, and in ``shift`` four endpoints into the west transmit port's ``link_state`` miss by up to 0.095 ns.
The tree stage's shift-mode repair saw them met with estimated wires.

**Clock-pin slew.** Eleven register clock pins reach 248 ps at the typical corner against 150, the worst on the
host-in queue's read address registers. A level-7 ``clk_core`` buffer drives them over a long wire with no leaf
buffer. The tree stage's slow-edge buffers (11 pins) were placed from estimated wires and missed these.

Own checks
----------

``make signoff`` runs the project's own checks after ``signoff``. They were also run on run 7's files from a
second checkout while the decks ran, with the results below.

=========================  ============================================================================
Check                      Result on run 7
=========================  ============================================================================
check-floorplan            all passed: 8 chains of 2,126 and 2,127 flip-flops, no signal above Metal5
check-scan-shift           ``PASS  scan shift through all 8 chains`` of the routed netlist
check-reset-x              RTL passes; the routed netlist did not compile in Icarus (no model for the
                           bond pads). With an empty bond-pad module added (commit 33a3764) it passes:
                           no x or z on any output after 5,000 ns
check-idle-power           ``FAIL  idle standard-cell power is 56.9% of full load (60.74 of 106.7 mW,
                           at most 15%)``. At idle the clock network takes 36.3 mW and the flip-flops
                           24.3 mW
=========================  ============================================================================

The idle-power check refused its first pair of reports, because ``signoff``'s power check had failed them on the
stale pending row. It read them once the row was removed.

After the run
-------------

The post-route ECO stage (commit 58e04d9) was written from these paths and run on a copy of run 7's ``7_route.odb``.
By the flow's own extracted timing, each mode and corner in a session of its own:

==========  ============  ===============================  ===============================
Mode        Corner        7_route setup / hold (ns)        7_eco setup / hold (ns)
==========  ============  ===============================  ===============================
func        slow          -0.001 / -0.022                  0 / 0
func        fast          0 / -0.016                       0 / 0
mbist       slow          -0.239 / -0.022                  0 / 0
shift       fast          0 / -0.173 (4 endpoints)         0 / 0
==========  ============  ===============================  ===============================

It added 123 cells and resized 4, and left 13 slew and fanout misses at the slow corner (from 35), among them the
4.05 ns net (3.63 ns after) and eight ``A_DIN`` pins of the east reorder buffer. The router ended with 0 violations
and 0 antenna violations, after 2 h 55 min at four threads. The stage's timing reads less than ``signoff`` does on
the same database (func setup -0.001 against -0.241 ns), mostly because ``signoff`` scales the extracted
capacitance by 1.12 at the slow corner. The stage does not allow for that yet, and it has not been through the
final stage, the GDS or ``signoff``.

Not done in this run
--------------------

The run is on commit 7583439. The replay fix, the resync fix and the new bench checks that landed after it (commits
41e4e27, 5413256 and d2ff966), the ECO stage and the new metal fill have not been through a whole ``make signoff``.
