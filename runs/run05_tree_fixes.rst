Run 5: tree fixes through global route, and the decks on run 4
===============================================================

Run 5 took run 4's stitched placement through the clock-tree and global-route stages with the tree fixes that run 4
called for, from the working tree just before commit db4398c (that commit adds the SRAM read-data and scan-in
buffers, which run 5 did not have). It stopped at the start of detailed routing.

The root buffer behind each clock mux now has a name of its own, apart from its net's. Run 4's tree stage had left
238 cells that shared their name with a net, which is what stopped every check that reads the netlist back. Run 5's
tree database has none. ``flow/port_clocks.tcl`` joined the tree stage and moves the receive port registers near
their clock's mean, and ``flow/shift_hold.tcl`` repairs hold once more with the shift constraints::

    worst slack min -1.90        (shift mode, before)
    worst slack min 0.05         (after)
    6_global_route slow: setup WNS -0.412 ns TNS -0.5 ns, hold WNS 0.000 ns TNS 0.0 ns
    6_global_route fast: setup WNS 0.000 ns TNS 0.0 ns, hold WNS -0.020 ns TNS -0.0 ns

=======================================  ============  ============
Figure (flow's own timing, slow corner)  Run 4 (GRT)   Run 5 (GRT)
=======================================  ============  ============
rxa port registers from clock mean       0.94 ns [1]   0.116 ns
rxb port registers from clock mean       0.85 ns [1]   0.050 ns
hin capture from clock mean              0.65 ns [1]   0.329 ns
setup WNS                                -0.273 ns     -0.412 ns
utilization after global route           61.4% [2]     61.9%
=======================================  ============  ============

[1] ``signoff`` on run 4's final database. [2] After detailed routing.

The worst setup path (west receive FIFO read pointer to ``rx_word``) loses 1.16 ns to clock skew between two
branches of the ``clk_core`` tree, and a weak gate drives a long wire with a 2.1 ns edge on the way. Neither was
repaired before the run stopped.

DRC and LVS of run 4's GDS
--------------------------

``signoff --only drc,lvs`` on run 4's GDS finished LVS after 4,899 s. Every LVS item passed; the only failing item
was the stale pending row for lvs itself. The DRC run stopped with the session before it printed a verdict. Its
marker files by then held the kit's bond-pad exit rule (Pad.fR, which ``signoff`` notes and does not count) and the
density rules below; the front-end, back-end and extra rule files were empty.

=========  =======================================================
Rule       Markers
=========  =======================================================
M2Fil.h    17 windows under the minimum Metal2 density
M3Fil.h    16
M4Fil.h    15
M5Fil.h    15
M2.j       1 (global Metal2 density)
=========  =======================================================

``flow/gds_fill.py`` now adds 1.0 um metal strips between the wires after the kit's metal fill. It has not yet been
streamed into a GDS that the decks read.

Run 4's ``routing`` check also failed ``top_layer`` on the 72 signal ports, whose pins lie on TopMetal2 at the bond
pads. ``flow/final.tcl`` now moves each of them to Metal5 at the same place, where the bond pad has metal too. Not
yet run.

Run 6
-----

Run 6 is ``make signoff`` from a clean checkout of commit db4398c, which adds the SRAM read-data buffers (94 pins)
and the scan-in buffers. It reached detailed routing; the session's runs stopped before the routed database, the GDS
and the sign-off report existed. At global route::

    place: 94 SRAM read-data pins get a buffer at the pin
    scan: 7 lockup latches, 312321 um of flop-to-flop distance   (8 chains of 2,126 and 2,127)
    cts: 11 clock pins with slow edges get a buffer of their own
    6_global_route slow: setup WNS -0.255 ns TNS -0.3 ns, hold WNS 0.000 ns TNS 0.0 ns
    6_global_route fast: setup WNS 0.000 ns TNS 0.0 ns, hold WNS 0.000 ns TNS 0.0 ns
    6_global_route slow: rxa_clk 9 port registers, farthest 0.113 ns from it (bar 0.50)
    6_global_route slow: hin_clk 18 port registers, farthest 0.311 ns from it (bar 0.60)
