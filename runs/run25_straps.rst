Run 25: every core supply pad strapped to the core ring
=======================================================

The package feeds all eight core supply pads, a ``VDD`` and a ``VSS`` pad on each edge. Up to run 24 only the west
and east pads had straps to the core ring. pdngen's ``-connect_to_pads`` makes none on the north and south edges,
where an upright strap would be on TopMetal1 and meet the pad rails on their own layer, so those four pads reached the
core only along the pad ring's rails. The IR check was fed at the west and east straps alone.

Change
------

flow/pdn.tcl (c9359a1) now adds one strap for each north and south supply pad after pdngen, finding the pad's inner
supply shape, the ring segment of its net and the other net's mesh stripes by query. The ``VDD`` strap runs on
TopMetal2 from the pad's TopMetal2 rail, across the ``VSS`` rail, to the outer ring. The ``VSS`` pad has no TopMetal2
rail, so its strap runs on TopMetal1 from the inner rail, under the ``VDD`` ring, and lands on the ``VSS`` ring through
TopVia2 cuts, 3 um clear of the ``VDD`` mesh stripes. Each strap was one piece in this run, which the DRC check
rejected (section Fix). The floorplan log gives::

    pad strap: u_pad_vdd_north VDD TopMetal2 1945.50 2534.14 2010.50 2653.50, 0 cuts
    pad strap: u_pad_vdd_south VDD TopMetal2 2285.50 281.50 2350.50 399.14, 0 cuts
    pad strap: u_pad_vss_north VSS TopMetal1 2028.00 2521.14 2071.16 2635.00, 90 cuts
    pad strap: u_pad_vss_south VSS TopMetal1 2381.16 300.00 2431.16 412.14, 110 cuts

``[power] sources`` (fb3b1d0) has four points a net, one on a strap at each pad, as scripts/supply_sources.tcl prints
them from the database. The west and east points are run 24's. On those edges pdngen puts a ``VSS`` strap across the
``VDD`` pad itself, so the ``VDD`` point is on the next ``VDD`` strap, 23 um past the pad's edge.

How it ran
----------

The branch's clone at c9359a1 with an empty build folder: ``make synth``, ``make floorplan place THREADS=6``, then
``make gds THREADS=6``, from synthesis to GDS between 08:37 and 11:38 UTC with other simulations on the machine. The
RTL, constraints and the rest of the flow are run 24's. Then ``signoff run signoff/drb_chip.toml --only
power,ir,grid,routing`` at fb3b1d0, and ``--only drc`` on the same GDS.

``check_power_grid`` on the floorplan found both nets connected. ``make check-floorplan`` after placement failed only
the rule that reads the scan chain list, which the scan stage writes. Its two commands, run by hand once scan had run,
passed every rule.

Results
-------

The sign-off run's lines::

    PASS  grid         11 of 11 items passed, 157 s
    PASS  power        8 of 8 items passed, 432 s
    PASS  routing      5 of 5 items passed, 457 s
    PASS  ir           2 of 2 items passed, 663 s
            note: static, with ideal supplies: VDD at the 4 points of power.sources; VSS at the 4 points of power.sources
    figures: wire_length_um=6.5829e+06 power_mw=185.2

The drop nearly halved on both nets, and the worst cell is the same one on ``VDD``:

====  =========================  =========================  ===================================================
Rail  Run 24 (west, east)        Run 25 (all eight pads)    Worst cell in run 25
====  =========================  =========================  ===================================================
VDD   0.63708% (7.64 mV)         0.3495% (4.19 mV)          ``clkbuf_3_3_0_u_core/u_west/u_retransmit/...``
VSS   0.56417% (6.77 mV)         0.32258% (3.87 mV)         ``clkbuf_3_2_0_u_core/u_west/u_retransmit/...``
====  =========================  =========================  ===================================================

scripts/pad_current.py sums the current on the IR segments that leave each feed point's box. The solver joins the
shapes of a pad's own pin without a segment, and at the north and south pads the box covers that pin, so some current
goes from the feed point straight into the pad's rails on the other layers. The script prints that part for each net
(load less the sum), and we split it by hand from the rail segments at each pad's pin. Both nets draw 60.25 mA.

===================  ===========  ================  ================  ===========
Pad                  Run 24 (mA)  Run 25 box (mA)   Run 25 pin (mA)   Run 25 (mA)
===================  ===========  ================  ================  ===========
``u_pad_vdd_west``   29.88        16.30             0                 16.30
``u_pad_vdd_east``   30.41        11.79             0                 11.79
``u_pad_vdd_north``  not fed      15.16             4.88              20.04
``u_pad_vdd_south``  not fed      9.93              2.21              12.14
``u_pad_vss_west``   29.97        18.35             0                 18.35
``u_pad_vss_east``   30.32        13.98             0                 13.98
``u_pad_vss_north``  not fed      15.73             1.72              17.45
``u_pad_vss_south``  not fed      9.50              1.00              10.50
===================  ===========  ================  ================  ===========

The largest pad current fell from 30.4 to 20.0 mA. The new straps are far inside the technology LEF's DC limits
(16 mA per um on TopMetal2, 15 on TopMetal1, 10 mA a TopVia2 cut), which sign-off does not judge.

Timing and routing
------------------

Nothing got worse. Every stage's summary line equals run 24's, and so do the wire lengths, via counts and violation
counts of each detailed-routing pass, because the straps are on TopMetal1 and TopMetal2, which carry no signal. The
final netlist and the final setup, hold and port reports are byte for byte run 24's. The one difference is 0.1 ps in
the routed measurement of ``hout_data[7]`` before the ECO stage (-0.2028 against -0.2027 ns at the slow corner), whose
pad is the neighbor of ``u_pad_vdd_south``. We take it for the strap's coupling in extraction. It changed no cell.

==========================  ==================  ==================
Figure                      Run 24              Run 25
==========================  ==================  ==================
final slow setup / hold     -0.005 / 0.000 ns   -0.005 / 0.000 ns
``7_eco`` shift slow hold   -0.111 ns           -0.111 ns
router violations           0                   0
wire length                 6,582,866 um        6,582,866 um
vias                        860,133             860,133
==========================  ==================  ==================

DRC
---

``signoff run ... --only drc`` on run 25's GDS (11:51 to 13:45 UTC) fails on exactly the four new straps. The 1,108
markers where bond pads meet their cells, which the check does not count, are run 24's number::

    FAIL  drc          3 of 5 items passed, 6806 s
            fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (2406.16, 356.07) in drb_chip, (2049.58, 2578.07) in drb_chip
            fail rule/Slt.c.TM2: 2 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (2318.00, 340.32) in drb_chip, (1978.00, 2593.82) in drb_chip
            note: not counted: 1108 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    SIGNOFF FAIL drb_chip (not signed off): 0 passed; failed: drc; not run: ...

The kit wants slits in TopMetal1 and TopMetal2 wider than 30 um (Slt.c), and the straps are 65, 50 and 43 um wide.
We missed this because the router's checker and pdngen know no slit rule, and the west and east straps are at most
20 um wide.

Fix
---

Each strap is now split into pieces of at most 28 um with 6 um between them (3627169), which also keeps TM2.bR's
5 um between wide TopMetal2 lines. The trial floorplan gives::

    pad strap: u_pad_vdd_north VDD TopMetal2 1945.50 2534.14 2010.50 2653.50, 3 pieces 17.665 um wide, 0 cuts
    pad strap: u_pad_vdd_south VDD TopMetal2 2285.50 281.50 2350.50 399.14, 3 pieces 17.665 um wide, 0 cuts
    pad strap: u_pad_vss_north VSS TopMetal1 2028.00 2521.14 2071.16 2635.00, 2 pieces 18.580 um wide, 75 cuts
    pad strap: u_pad_vss_south VSS TopMetal1 2381.16 300.00 2431.16 412.14, 2 pieces 22.000 um wide, 95 cuts

The sources moved onto the pieces (7cad11a). To see what the pieces cost in drop, we swapped the four straps of run
25's final database for the pieces, by a script that removes the old strap wires and runs the new strap code, and ran
sign-off's power, ir and grid checks on that copy (grid passes, both nets connected):

====  ====================  ============================
Rail  Run 25 single straps  Run 25 database with pieces
====  ====================  ============================
VDD   0.3495% (4.19 mV)     0.359% (4.31 mV)
VSS   0.32258% (3.87 mV)    0.32792% (3.94 mV)
====  ====================  ============================

The pieces were not run through the flow, and there is no DRC of them. The next flow run should take them through
``make gds`` and the DRC check.

Not run
-------

Sign-off's slack, LVS, antenna and the remaining checks were not run on run 25, nor the own checks other than
``make check-floorplan``, the views or ``make results``. The layout picture (runs/drb_chip_final.png) stays run 24's.
