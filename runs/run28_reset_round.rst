Run 28: the reset and replay round laid out
===========================================

Run 28 is one ``make gds THREADS=8`` of the reset and replay round's RTL as it stood before the park order and the
shared MBIST march (RTL of 58eeea2, constraints with the wider ring receive window and the SPI inputs from the falling
edge), on the floorplan and power grid with the pieced supply straps. Sign-off then ran on its database with
``--only`` every layout and timing check, DRC and LVS included, but not the function checks (bench, coverage,
mutants, gate simulation, equivalence, crossings), from a clone of 58eeea2 with the bench of fd7fe2b.

Flow
----

Synthesis gave 84,338 cells, and the floorplan 54.6% of the core::

    floorplan: standard cells 1699935 um2, macros 661522 um2, core 4321992 um2, utilization 54.6%

Global route had no overflow and closed at -0.229 ns (run 26: -0.030 ns), on a ``CNT_SKIP`` counter bit and on the
``rst_n`` fan-out to the transmit FIFO. The router ended with no violation. The ECO rounds took the extracted setup
from -0.281 ns to -0.004 ns (one endpoint, ``add_e_word[29]``), but the shift round left 8 endpoints short of hold::

    7_eco: 8 shift-mode hold endpoints left short
      u_core\/u_east\/u_tx_port\/answer_wait\[2\]$_DFFE_PN0P_/D -0.297
    7_eco shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.262 ns TNS -0.954 ns at 11 endpoints

The endpoints are transmit-port registers fed from core-side registers. In shift both run on ``clk_core`` through
different trees, and the capture clock comes 2.6 ns after the launch at the slow corner. Seven endpoints needed five
or six delay cells where the round allows four, and five others were short only at the slow corner, which the round
did not select. flow/eco.tcl now selects at both corners, allows eight cells and steps with ``sg13g2_buf_1`` where a
delay cell would overrun the setup room (fed82e7). Rerun as a scripted stage from run 28's ``7_2_eco.odb``, the round
left nothing short: shift hold +0.042 ns slow and +0.044 ns fast, func setup unchanged at -0.004 ns. That database
has not been through the final stage or sign-off.

Sign-off
--------

=========================  ===============================================================================
Check                      Result
=========================  ===============================================================================
slack                      fail: hold, shift, slow, -0.132 ns at 2 of 36,638 endpoints (``answer_wait[2]``)
worst setup                +0.070 ns func and mbist at the slow corner, +0.584 ns shift
worst hold                 +0.062 ns func and mbist at the fast corner, +0.097 ns func slow
sdc, constrained           pass, with the ring receive window of 0.5 to 6.0 ns and SPI from the falling edge
ir                         pass: 0.37% on VDD, 0.36% on VSS, all eight core supply pads feeding
lvs                        pass
drc                        pass, 7,894 s (the pieced straps pass the slit rule)
=========================  ===============================================================================

The other checks that ran (size, structure, placement, macros, grid, routing, antenna, parasitics, corners, clocks,
electrical, exceptions, power) pass, and the verdict is ``SIGNOFF FAIL drb_chip (not signed off): 18 passed; failed:
slack``. The pieced straps therefore route and hold the drop well inside 3%.

Run 29: the final RTL to global route
-------------------------------------

Run 29 is ``make global-route THREADS=8`` of 3179a0a, with the park order and the shared MBIST march. The floorplan
is at 54.5% and the tree stage closed (setup and hold 0.000 ns at both corners in the flow's report), but global
route stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first global route had no overflow (22.4% of the routing resources used). The repair after it began at -5.297 ns
setup on the east transmit CRC and ended at -0.818 ns with 177 endpoints, added 415 hold buffers, and the incremental
route after that ended congested, with no congestion report written. A timing session on the tree stage's database
with placement parasitics shows the cause of the setup miss::

    Startpoint: u_core/u_east/u_tx_port/u_fifo/storage[231]$_DFFE_PN0P_ (clk_core)
    Endpoint: u_core/u_east/u_tx_port/crc[11]$_DFFE_PN1P_ (clk_tx_ref)
         1    0.004    0.063    0.649    1.030 ^ hold53753/X (sg13g2_dlygate4sd3_1)
         ...
                                    -4.621   slack (VIOLATED)

The crossing from the transmit FIFO's storage to the CRC is bounded by a 7.407 ns ``set_max_delay`` in the functional
modes, and the tree stage's shift-mode hold repair (flow/shift_hold.tcl) put fourteen ``dlygate4sd3`` cells, about
9 ns, on the shared part of that path. That is the hazard that the ECO shift round already avoids by putting delay
cells on each endpoint's own pin within its setup room. flow/shift_hold.tcl does not yet do the same, so the next run
needs that change before it can close; it has not been made or tried.
