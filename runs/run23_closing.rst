Run 23: the closing make signoff
================================

Run 23 is the closing run of the RTL round (92db564) with the flow of 4411912: a clean clone, an empty build folder and
``make gds THREADS=12`` at 40a0d1a, then ``make signoff THREADS=12`` at c5f189e in the same folder. The commits in
between changed only the bench, the sign-off configuration, documents and scripts outside the flow, so every flow stage
was found up to date by the checksums of its inputs and none ran again. ``make results RUN='run 23'`` followed on the
same folder and wrote doc/results.rst.

Port groups on clk_tx_ref
-------------------------

Run 22 failed sign-off's clocks check on the port registers of ``clk_tx_ref``: the host-out data registers sat
0.63 ns after the mean over all 570 registers of that clock, against 0.5 ns. Our own report gave the cause. The
three port roots of flow/forward.tcl tap the tree beside their first register's leaf, and the tree is deep there::

    final slow: clk_tx_ref   570 registers, mean arrival 4.001 ns;  27 port registers, farthest 0.680 ns from it (bar 0.50)
      txa_data_c2p[0..7] 4.20 to 4.26, txb_data_c2p[0..7] 4.44 to 4.50, hout_data_func[0..7] 4.62 to 4.68

The tree stage now moves each port root's tap up the tree a buffer level at a time while its group is more than
0.1 ns after the mean, and gives a group that is early a buffer chain, so that clock and data of a group move
together. In run 23::

    port clocks: txa port registers at 4.294 ns, mean of clk_tx_ref 4.118 ns, 1 levels up, 0 buffers ahead, then 4.186 ns
    port clocks: txb port registers at 4.550 ns, mean of clk_tx_ref 4.118 ns, 3 levels up, 0 buffers ahead, then 4.130 ns
    port clocks: hout port registers at 4.609 ns, mean of clk_tx_ref 4.118 ns, 3 levels up, 0 buffers ahead, then 4.148 ns
    final slow: clk_tx_ref   570 registers, mean arrival 3.967 ns;  27 port registers, farthest 0.139 ns from it (bar 0.50)

The falling-edge host-in capture registers hang two tree levels up instead of three, which took them from 0.459 to
0.322 ns before their clock's mean in our report, and in shift from 1.209 ns against 1.2 (sign-off, run 22).

Flow figures
------------

::

    floorplan: standard cells 1673980 um2, macros 661522 um2, core 4321992 um2, utilization 54.0%
    6_global_route slow: setup WNS -0.200 ns TNS -7.4 ns, hold WNS -0.043 ns TNS -0.0 ns
    7_route func slow: setup WNS -0.352 ns TNS -2.685 ns at 24 endpoints, hold WNS -0.215 ns TNS -0.710 ns at 10 endpoints
    7_1_eco repaired slow: setup WNS 0.000 ns TNS 0.000 ns, hold WNS 0.000 ns TNS 0.000 ns
    7_2_eco extracted slow: setup WNS -0.028 ns TNS -0.043 ns, hold WNS 0.000 ns TNS 0.000 ns
    7_2_eco repaired slow: setup WNS -0.163 ns TNS -1.464 ns, hold WNS 0.000 ns TNS 0.000 ns
    7_eco func slow: setup WNS -0.201 ns TNS -1.839 ns at 23 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints
    7_eco shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.111 ns TNS -0.111 ns at 1 endpoints

The step from global route to routed is 0.152 ns (run 22: 0.232). The slow-corner hold misses after routing come from
the west transmit port, whose registers now take their clock three levels higher, and the first ECO round repairs
them. The MBIST round makes setup worse, as in run 22: it starts from -0.028 ns on extracted parasitics, and its
weak-driver step puts two ``sg13g2_buf_16`` (``eco_drive52441``, ``eco_drive52442``) on the fan-out of
``u_core/mbist_active``, which then reads -0.201 ns at ``u_core/u_east/u_reorder/slot_state[2]`` once extracted.
The launching register's clock arrives 1.0 ns after the capturing one's there.

Sign-off
--------

``make signoff`` rebuilt nothing of the flow and ran ``signoff``, the own checks and the views. The sign-off run was
stopped by the kernel's out-of-memory killer after 1,147 s, while its DRC and LVS decks ran, because we had started
the slow- and fast-corner power runs, seven netlist MBIST simulations and a trial ECO beside it (12 GB resident in
the sign-off process, 47 GB on the machine). Every check that had ended by then had printed its verdict::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 108 s
    PASS  bench        20 of 20 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  grid         11 of 11 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 287 s
    PASS  parasitics   3 of 3 items passed, 404 s
    PASS  electrical   28 of 28 items passed, 407 s
    PASS  corners      15 of 15 items passed, 461 s
    FAIL  slack        58 of 60 items passed, 465 s
          fail setup/func/slow_1p08V_125C: -0.02618 ns (at least 0), u_core/mbist_active$_DFFE_PN0P_/Q to u_core/u_east/u_reorder/slot_state[2]$_DFF_PN0_/D; 3 of 36226 endpoints miss, by 0.03808 ns in all
          fail setup/mbist/slow_1p08V_125C: -0.02618 ns (at least 0), (the same path)
    PASS  crossings    38 of 38 items passed, 466 s
    PASS  macros       11 of 11 items passed, 524 s
    PASS  gatesim      24 of 24 items passed, 683 s
    PASS  exceptions   3 of 3 items passed, 771 s
    PASS  clocks       39 of 39 items passed, 776 s
    PASS  sdc          34 of 34 items passed, 783 s
    PASS  constrained  26 of 26 items passed, 784 s
    PASS  routing      5 of 5 items passed, 880 s
    PASS  power        8 of 8 items passed, 919 s
    PASS  rtl          6 of 6 items passed, 1028 s
    OPEN  mutants      1 of 2 items passed, 1035 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  ir           2 of 2 items passed, 1147 s

The checks that had not ended (drc, lvs, goals and record) were run again on the same build folder, each in a run of
its own with nothing else beside it: ``signoff run --only bench,drc,lvs,goals --out build/signoff/full_decks``, and
``signoff run --only bench,size,structure,placement,routing,power,slack,clocks,ir --record`` (which renewed
``runs/signoff.csv``; its slack and clocks repeat the figures above).

The decks pass on run 23's GDS::

    PASS  bench        20 of 20 items passed, 126 s
    PASS  lvs          25 of 25 items passed, 2740 s
    PASS  drc          3 of 3 items passed, 7606 s
          note: not counted: 1108 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    ERROR goals        2 of 3 items passed, 0 s
          error die_area_um2: this run measured no figure die_area_um2

The goals check of that run passed the line rate (100%) and the MBIST cycles (10,248), and could not judge
``die_area_um2``, because the placement check that measures it was not in the run. The record run above measured
``die_area_um2=8.6142e+06`` (8,614,225 um2), within the locked goal of 8,614,300, but no single run judged all three
goals together.

The own checks of ``make signoff`` all passed on the final database, and ``make views`` wrote its 13 files::

    PASS  pinout table of 88 pads matches the 88 placed pads (0 rows differ)
    PASS  reset x check on the rtl
    PASS  reset x check on the netlist
    PASS  scan shift through all 8 chains
    PASS  idle standard-cell power is 12.9% of full load (9.158 of 70.96 mW, at most 15%)
    views: 13 files in build/views

The parts of ``make results`` ran by hand with the same commands while the decks ran: the power runs at the slow and
fast corners, the six sessions of flow/port_margins.tcl, and check-mbist-fault on the RTL and, seven macros side by
side, on the final netlist (all 14 pass). scripts/results.py then wrote doc/results.rst from the second report above.

Before and after
----------------

=================================  ==================  ==================
Sign-off figure                    Run 22 (92db564)    Run 23 (c5f189e)
=================================  ==================  ==================
worst setup, slow corner           +0.011 ns           -0.026 ns
worst hold, every corner           +0.047 ns           +0.007 ns (shift, slow)
clk_tx_ref port skew, slow         0.631 ns (fail)     0.136 ns
clk_core port skew in shift, slow  1.209 ns (fail)     1.177 ns
hin_clk port skew, slow            0.515 ns            0.388 ns
idle / full load, typical          12.9%               12.9%
IR drop VDD / VSS                  0.63% / 0.56%       0.64% / 0.56%
=================================  ==================  ==================

ECO trial
---------

The MBIST round's buffers cause the setup miss, so we repeated run 23's last two ECO rounds from its
``7_1_eco`` database with buffers left to the flow round (the weak-driver step then only sizes cells), in a copy
of the build folder::

    7_2_eco: 36 weak drivers, 0 sized up, 0 buffered
    7_2_eco repaired slow: setup WNS 0.000 ns TNS 0.000 ns, hold WNS 0.000 ns TNS 0.000 ns
    7_eco func slow: setup WNS -0.005 ns TNS -0.005 ns at 1 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints
    final slow: setup WNS -0.005 ns TNS -0.0 ns, hold WNS 0.000 ns TNS 0.0 ns

``signoff run --only slack,clocks,electrical`` on that trial's final database::

    PASS  electrical   28 of 28 items passed, 240 s
    PASS  slack        60 of 60 items passed, 241 s
    PASS  clocks       39 of 39 items passed, 437 s
    figures: period_ns=7.407 setup_slack_ns=0.070758 hold_slack_ns=0.007409

The trial was not taken to GDS, DRC or LVS. The change (flow/eco.tcl) lands after the release commit, and the next
``make signoff`` from a clean clone will carry it.

Not run or not passed
---------------------

* slack fails by 0.026 ns at 3 endpoints, listed in signoff/pending with its cause and attempts.
* mutants stay at 24 of 30 (bar 26), listed in signoff/pending, with each survivor's reason in the testbench README.
* The sign-off run of ``make signoff`` did not reach its own verdict line, so run 23 has no single SIGNOFF line. Its
  checks were completed in the two later runs named above, on the same files.
