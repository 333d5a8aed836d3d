Run 20: free trees sized by their edges, estimates on our own layer RC
======================================================================

Run 20 takes run 19's synthesis (RTL of 2973c2e) through the flow of a8d67c2 (main), which changes two things at
their cause. The free clock trees' buffers take the smallest size whose slow-corner edge stays within 0.18 ns on
placement parasitics, in place of ``sg13g2_buf_4`` or ``sg13g2_buf_8`` by pin count (835d96e). Estimates on global
routes take layer and cut RC fitted to our own extraction (293e45b), in place of the platform's figures. It also
carries the shift mode's tester timing on the scan pins (351023b).

How it ran
----------

A clean clone over a copy of run 19's build folder: ``make gds THREADS=6`` reran from the floorplan. Then
``make check-idle-power`` and ``signoff run --only slack,clocks,electrical`` on its layout. DRC, LVS and the other
checks were not run on run 20, because its RTL is not the round's final RTL.

Idle power
----------

Run 19's idle run had 185 active ``sg13g2_buf_8`` in the free trees (3.7 mW), each sized by pin count and spread. A
what-if on run 19's extracted layout, swapping each active free-tree buffer for the smallest size whose edge at the
typical corner stays within 120 ps, gave 9.76 of 11.27 mW. The flow now sizes by the edge at the tree stage. The
tree-stage estimate (``flow/power_estimate.tcl`` with run 19's activity) gave 15.2% before and 13.6% after, and the
routed layout reads 14.3% (``make check-idle-power``)::

    tree size: 378 free tree buffers sized: sg13g2_buf_2 356 sg13g2_buf_8 6 sg13g2_buf_4 9 sg13g2_buf_16 7
    PASS  idle standard-cell power is 14.3% of full load (10.06 of 70.15 mW, at most 15%)

Power by group, ``flow/power_estimate.tcl`` on each final database with its own sign-off activity (typical corner,
placement parasitics, so the totals differ a little from the check's):

=====================  ==============  ==============  ==============  ==============
Group (mW)             Run 19 idle     Run 20 idle     Run 19 load     Run 20 load
=====================  ==============  ==============  ==============  ==============
free tree, clk_core    2.678           1.966           2.738           2.026
free tree, clk_tx_ref  1.600           1.090           1.600           1.090
free trees, rxa, rxb   0.341           0.231           0.341           0.231
registers, clk_core    1.606           1.597           20.750          20.711
registers, clk_tx_ref  1.178           1.175
balancing chains       1.785           1.717
trees behind gates     0.297           0.301           32.110          30.909
standard cells         11.060          9.784           72.872          70.508
=====================  ==============  ==============  ==============  ==============

The ECO stage gave 62 clock pins with slow routed edges a buffer of their own, which took back part of the gain:
the placement estimate of a free tree net is shorter than its route.

Global route against routed
---------------------------

Run 19 went from -0.033 ns at global route to -1.158 ns routed. Its worst routed paths ran through nets of 870 to
1,050 um, mostly on Metal4 and Metal5, whose extracted capacitance was about twice the estimate (``_024583_``:
0.107 pF estimated, 0.225 pF extracted at the slow corner, 959 um routed). A least-squares fit over the 30,742
routed nets longer than 50 um (``flow/layer_rc_fit.py`` on run 19's DEF and SPEF) gave 0.150 to 0.159 fF/um on
Metal2 to Metal5, 0.44 ohm/um and 20 ohm a cut, against the platform's 0.086 fF/um on Metal5, 0.63 to 2.5 ohm/um and
2 ohm a cut. With the fitted figures (slow corner scaled by 1.12, fast by 0.88, as extracted), global route sees
those nets as they are::

    6_global_route slow: setup WNS -0.062 ns TNS -0.1 ns, hold WNS 0.000 ns TNS 0.0 ns
    7_route func slow: setup WNS -0.432 ns TNS -1.486 ns at 28 endpoints, hold WNS -0.178 ns TNS -1.852 ns at 31 endpoints, 17 electrical misses (68 more at output pads)
    7_eco func slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints, 1 electrical misses (68 more at output pads)
    7_eco shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.062 ns TNS -0.142 ns at 3 endpoints, 1 electrical misses (68 more at output pads)

The step from global route to routed fell from 1.125 ns to 0.370 ns. The next worst routed path is -0.112 ns; the
worst (-0.432 ns, ``u_core/rel_valid`` to ``u_core/u_east/u_reorder/gate_on``) launches 1.56 ns late on its clock
behind a gate, so the rest of the step is the routed clock tree, not the signal estimate. The issue's aim of 0.2 ns
is not reached yet.

Sign-off on the layout
----------------------

::

    PASS  electrical   28 of 28 items passed, 242 s
    FAIL  slack        59 of 60 items passed, 243 s
          fail hold/shift/slow_1p08V_125C: -0.013785 ns (at least 0), hin_data[2] to u_core/u_east/u_reorder/slot_header[2]$_DFFE_PN0P_/SCD; 1 of 35448 endpoints miss, by 0.01379 ns in all
    FAIL  clocks       38 of 39 items passed, 403 s
          fail port_skew/func/slow_1p08V_125C/hin_clk: 0.63027 ns (at most 0.6), u_core/u_host/u_host_in/fall_data[5]$_DFF_NN0_/CLK at 1.83, mean 2.461; 9 of 18 port registers over
    figures: period_ns=7.407 setup_slack_ns=0.028047 hold_slack_ns=-0.013785

Both misses came from this run's own changes. The scan inputs changed from 4 ns after the edge, and a chain head
whose clock arrives late at the slow corner missed hold, so the tester window is now 8 to 14 ns (bb8022d). The
host-in tree was sized by its edges like the others, which moved its falling-edge capture registers, hung a fixed
number of levels up, 0.63 ns ahead of the tree's mean. That tree now keeps the tree builder's sizes (bb8022d); its
buffers take 0.07 mW in idle.
