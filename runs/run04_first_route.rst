Run 4: first routed chip and a partial sign-off
===============================================

Run 3's placement (RTL at freeze) went through scan stitching, clock trees, global and detailed routing. Scan gives 8
chains of 2,126 and 2,127 flip-flops with 7 lockup latches. The trees hang the receive FIFO storage and the port
registers so that the port registers sit near their clock's mean arrival, and the forwarded clocks are trimmed per
port. Global routing ended with no overflow at -0.273 ns setup (slow) and no hold miss. Detailed routing converged in
five iterations, and three rounds of antenna repair left nothing::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    route: standard cells 1994129 um2, macros 661522 um2, core 4321992 um2, utilization 61.4%

The flow's own timing of the routed database gave -0.688 ns setup (slow) and -0.058 ns hold (fast). ``signoff`` was
then run on ``final.odb`` in three parts. What it said:

================  =======  ==============================================================================
Check             Result   Cause
================  =======  ==============================================================================
placement         pass     3 of 3
grid, macros      pass     11 of 11 each
antenna           pass
corners           pass     15 of 15
sdc, constrained  pass     34 of 34, 26 of 26, 3 of 3
exceptions
clocks            fail     receive port registers 0.94 ns (rxa) and 0.85 ns (rxb) from their clock's mean at
                           the slow corner against 0.5; host-in capture 0.65 ns against 0.6; clock-pin slew
                           247 ps against 150 on 18 pins
size              pass     80,351 cells
slack             fail     setup -1.02 ns in func and mbist (filter ``s2_pick_older`` to ``vd_verdict``, 11
                           endpoints); hold -0.046 ns at three SRAM data inputs; ``hout_valid`` output hold
                           -0.064 ns; shift-mode hold down to -1.24 ns on 178 to 260 endpoints, where the
                           synchronizers' first stages meet launches from another clock tree
parasitics        fail     208 nets without parasitics, among them ``clk_hin_root`` and the other clock roots
electrical        fail     43 slew misses at the slow corner (3.69 ns against 2.51), SRAM read data driving
                           103 fF against 64, ``hin_data[4]`` pad output 536 fF against 512
structure,        error    the netlist written from the database names a cell and a net ``clk_hin_root``,
crossings                  which Yosys refuses
================  =======  ==============================================================================

The clock-root name clash is a fault of the tree script: each clock mux's root buffer takes its net's name. It breaks
every check that reads the netlist (structure, crossings, equivalence, gate simulation, power) and probably the
parasitics of those nets. Next: name the root buffers apart, repair hold with the shift constraints loaded, put a
buffer behind each SRAM read pin and each heavily loaded pad output, and cut the filter's verdict path (it was
-0.027 ns at placement). The receive port registers were already moved nearer their mean by a script (``flow/port_clocks.tcl``) that
this run did not yet include. Not run on this database: drc, lvs, power, ir, gatesim, equiv, rtl, and the project's scan-shift and
idle-power checks.
