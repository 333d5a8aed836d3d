Run 16: one make signoff from a clean checkout
==============================================

Run 16 is ``make signoff THREADS=12`` in a clean clone of d08f065 (RTL of 2973c2e, flow files of d8d554b), with
``build`` linked to an empty folder. It rebuilt every result from the committed files, ran the whole sign-off
(``signoff run signoff/drb_chip.toml``, every check in every mode) and then the project's own checks, in one
command. Its flow files are those of run 14, and every stage figure came out as in run 14 (same tree, 153 chains of
675 cells, the same ECO rounds, global route -0.049 ns, final -0.081 ns in the flow's extraction), so the layout
is run 14's, now with DRC, coverage and mutants judged as well.

Times (wall clock, 15-core machine): synthesis to GDS 1 h 31 min (detailed routing 25 min, the three ECO rounds
25 min), sign-off 1 h 50 min (its longest check, DRC, 6,579 s; LVS 3,107 s, in parallel), own checks 12 min: 3 h 33 min
in all.

The tool's lines
----------------

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  placement    3 of 3 items passed, 123 s
    PASS  antenna      1 of 1 items passed, 142 s
    PASS  bench        20 of 20 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  grid         11 of 11 items passed, 288 s
    PASS  coverage     3 of 3 items passed, 293 s
    PASS  macros       11 of 11 items passed, 385 s
    PASS  crossings    37 of 37 items passed, 395 s
    PASS  parasitics   3 of 3 items passed, 406 s
    OPEN  electrical   19 of 28 items passed, 407 s
    PASS  corners      15 of 15 items passed, 411 s
    OPEN  slack        56 of 57 items passed, 467 s
    PASS  gatesim      24 of 24 items passed, 599 s
    PASS  exceptions   3 of 3 items passed, 791 s
    PASS  clocks       36 of 36 items passed, 822 s
    PASS  sdc          34 of 34 items passed, 825 s
    PASS  constrained  26 of 26 items passed, 826 s
    PASS  power        8 of 8 items passed, 833 s
    PASS  routing      5 of 5 items passed, 896 s
    OPEN  mutants      1 of 2 items passed, 964 s
    PASS  rtl          6 of 6 items passed, 997 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  lvs          25 of 25 items passed, 3107 s
    FAIL  drc          3 of 4 items passed, 6579 s
            fail pending/*: nothing fails under the pending row drb_chip:drc: remove the row
            note: not counted: 1108 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for drb_chip: run once with --record, and commit it
    SIGNOFF FAIL drb_chip (not signed off): 24 passed; failed: drc, record; open: mutants, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The items that fail::

    fail output_setup/shift/slow_1p08V_125C: -0.37756 ns (at least 0), clk_core to txb_clk; 2 of 34 endpoints miss, by 0.7248 ns in all
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_core/u_east/u_mbist_history/gclk/X 16 (at most 8), clkbuf_0_u_core/u_west/u_mbist_history/gclk/X 16 (at most 8)
    fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

and a selection of the items that pass::

    pass lines | 98.896 % (at least 90), 2150 of 2174 covered
    pass branches | 96.929 % (at least 90), 789 of 814 covered
    pass control | 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    pass drop/VDD | 0.65142 % (at most 3), 7.82 mV
    pass drop/VSS | 0.5865 % (at most 3), 7.04 mV
    pass total | 189.7 mW on the run test=workload, mode func, corner typ_1p20V_25C
    pass deck | ran 863 KLayout rules, density
    pass top/drb_chip | compared 283820 instances, 108327 nets and 76 ports
    pass registers | 17069 of 17069 registers' next states proved equal to the synthesised netlist

Figures of the run (report.json): setup slack +0.0809 ns in func and mbist at the slow corner, -0.3776 ns in shift
(the forwarded clock outputs), hold +0.0707 ns (fast corner, worst of all modes), 80,813 cells at synthesis,
108,130 placed cells, 2.037 mm2 of standard cells, 62.4% of the core with the macros, 6.35 m of wire, 838,133 vias,
0 router violations, 0 DRC markers counted, port skew 0.519 ns.

Diagnosis
---------

- DRC: the first verdict of the decks on a layout of the gated RTL, and it is clean; the row that said none had run
  is what failed. The row goes.
- record: sign-off 1.6d compares the main figures with ``runs/signoff.csv``, which did not exist. A second
  ``signoff run --only bench,size,structure,placement,routing,power,slack --record`` on the same build wrote its
  17 figures; that file is committed with this record.
- slack: in shift, the forwarded clock pins ``txa_clk`` and ``txb_clk`` carry clk_core's edge through the test
  clock muxes and the balanced tree, and reach their pads 10.38 and 10.41 ns after the clk_core pin, while the SDC
  bounds every output in shift at 10 ns. Every other setup and hold item passes.
- electrical: the tree builder drives 16 level-4 buffers from the root of each MBIST history subtree, against
  Liberty's fanout limit of 8.
- mutants: 24 of 30, as on the RTL since 2973c2e; the design review (section Gaps in the testbench) has the analysis
  of the six survivors.

The project's own checks
------------------------

``make -k check-floorplan check-reset-x check-scan-shift check-idle-power RESET_X_NETLIST=build/drb_chip/final.v``,
run by the same ``make signoff``::

    PASS  utilization at the floorplan 53.2% (53% +/- 2)
    PASS  core 2078.88 x 2079.00 um is square to within a row
    PASS  chain lengths 2133 to 2133 within 5%
    PASS  reset x check on the rtl
    PASS  reset x check on the netlist
    PASS  scan shift through all 8 chains
    FAIL  idle standard-cell power is 17.1% of full load (12.63 of 73.65 mW, at most 15%)

The idle figure is run 14's, for the same cause: the free trees and the balancing chains ahead of the clock gates
switch in every cycle.

The layout picture ``runs/drb_chip_final.png`` made by this run's GDS step was byte for byte the one of run 14 (run 19's now).
