Run 24: the closing make signoff of release 1.0.1
=================================================

Run 24 is one ``make signoff THREADS=12`` from a clean clone of 072b7dc with an empty build folder, with nothing else
running on the machine. The RTL (92db564), the constraints and the flow are those of 4c53951, which carries the ECO
change that followed release 1.0. The commits since add bench cases, the assertion bench, the pending list and
``runs/signoff.csv``, none of them an input of a flow stage.

Before it, a build of the same layout (a clean clone of 4c53951, ``make gds THREADS=12``, run 24a) gave the figures
that ``runs/signoff.csv`` now holds, from ``signoff run ... --only bench,size,structure,placement,routing,power,slack,
clocks,ir,constrained,exceptions,sdc --record`` on checkout 7938615. Run 24 rebuilt that layout from scratch.

Flow figures
------------

The flow reports match run 24a line for line::

    floorplan: standard cells 1673980 um2, macros 661522 um2, core 4321992 um2, utilization 54.0%
    6_global_route slow: setup WNS -0.200 ns TNS -7.4 ns, hold WNS -0.043 ns TNS -0.0 ns
    7_route func slow: setup WNS -0.352 ns TNS -2.685 ns at 24 endpoints, hold WNS -0.215 ns TNS -0.710 ns at 10 endpoints
    7_2_eco extracted slow: setup WNS -0.028 ns TNS -0.043 ns, hold WNS 0.000 ns TNS 0.000 ns
    7_2_eco: 36 weak drivers, 0 sized up, 0 buffered
    7_eco func slow: setup WNS -0.005 ns TNS -0.005 ns at 1 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints
    7_eco shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.111 ns TNS -0.111 ns at 1 endpoints

Up to the second ECO round these are run 23's figures. Its weak-driver step no longer buffers (0 buffered, against two
``sg13g2_buf_16`` on the ``mbist_active`` fan-out in run 23), so the MBIST round leaves setup at -0.005 ns in our own
report instead of -0.201 ns, as in the ECO trial of run 23.

Sign-off
--------

``make signoff`` took 13,843 s (3 h 51 min): the flow to GDS in about 2 h, the sign-off run, the own checks and
the views. The sign-off run's own lines, notes left out::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  placement    3 of 3 items passed, 76 s
    PASS  antenna      1 of 1 items passed, 87 s
    PASS  bench        20 of 20 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  crossings    38 of 38 items passed, 178 s
    PASS  grid         11 of 11 items passed, 224 s
    PASS  macros       11 of 11 items passed, 301 s
    PASS  parasitics   3 of 3 items passed, 308 s
    PASS  electrical   28 of 28 items passed, 309 s
    PASS  corners      15 of 15 items passed, 329 s
    PASS  slack        60 of 60 items passed, 330 s
    PASS  coverage     3 of 3 items passed, 338 s
    PASS  gatesim      24 of 24 items passed, 500 s
    PASS  exceptions   3 of 3 items passed, 522 s
    PASS  clocks       39 of 39 items passed, 524 s
    PASS  constrained  26 of 26 items passed, 526 s
    PASS  sdc          34 of 34 items passed, 527 s
    PASS  power        8 of 8 items passed, 639 s
    PASS  routing      5 of 5 items passed, 673 s
    PASS  rtl          6 of 6 items passed, 722 s
    PASS  mutants      2 of 2 items passed, 800 s
          note: all: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 831 s
    PASS  lvs          25 of 25 items passed, 2593 s
    PASS  drc          3 of 3 items passed, 6122 s
          note: not counted: 1108 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS drb_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The mutant check caught 27 of 30 over all modules and 18 of 20 in control logic, with the assertion bench. Its note
says what a release would count: 24 of 30 with the pin-level bench alone, under the bar of 26. Worst figures from
the report:

=====================================  ==========================================================================
Figure                                 Run 24
=====================================  ==========================================================================
setup, slow, func and mbist            +0.071 ns, ``u_core/hout_data_func[2]`` to ``hout_data[2]``
setup inside the core, slow            +0.165 ns
hold, every mode and corner            +0.007 ns (shift, slow), +0.050 ns at the fast corner
``clk_tx_ref`` port skew, slow         0.136 ns (mbist), 0.119 ns (func), bar 0.5
``clk_core`` port skew in shift, slow  1.177 ns, bar 1.2
IR drop VDD / VSS                      0.637% / 0.564%
DRC markers outside black boxes        0
=====================================  ==========================================================================

Figures that moved since run 23
-------------------------------

The record check compares a run with ``runs/signoff.csv``. Against run 23's file, five figures moved:

=========================  ==================  ==================  =============================================
Figure                     Run 23 record       Run 24a record      Why
=========================  ==================  ==================  =============================================
setup slack                -0.026 ns           +0.071 ns           no buffers on the ``mbist_active`` fan-out
hold slack                 +0.0074 ns          +0.0074 ns          unchanged path (shift, slow)
cell area                  2,073,910 um2       2,073,710 um2       two ``sg13g2_buf_16`` fewer
timed endpoints            156,420             159,752             stale since run 19, see below
excepted endpoints         36,478              37,228              stale since run 19, see below
=========================  ==================  ==================  =============================================

Power (185.2 mW) and wire length (6.583 m) moved by less than 0.01%.

The two endpoint figures did not move between run 23 and this layout. They come from sign-off's constrained and
exceptions checks, and the record run of run 23 (``--only bench,size,structure,placement,routing,power,slack,clocks,
ir --record``) did not include those checks, so the file kept the values recorded with run 19 (21add34). Between
run 19 and run 23 the RTL round (92db564) added 365 registers, from 17,064 to 17,429 in the synthesized netlists of
the two runs:

=============================================  =========  ==================================================
Unit                                           Registers  What
=============================================  =========  ==================================================
reorder engines, west and east                 +207       release entry of each slot, fence bits
receive FIFOs, west and east                   +66        one more entry of 33 bits on each side
west transmit port                             +37        ``HB_PERIOD`` sample, its synchronizer, link-down
duplicate filter and release sequencer         +19        release entry numbers
retransmit, link monitors, wrap and the rest   +36        holding and length registers, wrap hold
=============================================  =========  ==================================================

That is about three timed endpoints per new register in each of the three modes (3,332 over 365 registers). We
did not break the 750 more excepted endpoints down by exception. The record run before run 24 included the
constrained and exceptions checks, so every figure in the file is now of this layout.

Own checks and views
--------------------

All own checks of ``make signoff`` passed, and ``make views`` wrote its 13 files::

    PASS  utilization at the floorplan 54.0% (53% +/- 2)
    PASS  chain lengths 2178 to 2179 within 5%
    PASS  pinout table of 88 pads matches the 88 placed pads (0 rows differ)
    PASS  reset x check on the rtl
    PASS  reset x check on the netlist
    PASS  scan shift through all 8 chains
    PASS  idle standard-cell power is 12.9% of full load (9.158 of 70.95 mW, at most 15%)
    views: 13 files in build/views

The layout picture (runs/drb_chip_final.png) is of run 24's GDS.

Not run or not passed
---------------------

* ``signoff run --release`` was not run. Three protocol cases stay open in signoff/pending for the next release
  (C5, and the second review's cases 3 and 4), and at a release the pin-level bench alone counts for mutants.
* ``make results RUN='run 24'`` ran on run 24's build folder after the run, with nothing beside it, and wrote
  doc/results.rst: power at the slow and fast corners, the interface margins, and check-mbist-fault on the RTL and,
  seven macros side by side, on the final netlist (all 14 pass).
