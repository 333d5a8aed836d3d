Run 14: the replay fix's RTL with a balanced, lighter clock tree
================================================================

Run 14 takes the RTL of the replay fix (2973c2e) through the flow from synthesis, first with the tree stage of
ce03f12 (the baseline) and then with the tree of 83427da and e7fd930, which is the run that goes on to routing.

How it ran
----------

A clean clone of ce03f12 with ``build`` linked to an empty folder: ``make scan THREADS=8``, then ``make
global-route THREADS=4`` (the baseline). The tree stage's new files were then copied into the clone while they
were written, and ``make global-route THREADS=8`` ran again from the floorplan (``flow/settings.tcl`` had
changed; floorplan, placement and scan came out as before, 304,577 um of scan wiring). The tree stage was started
twice with earlier versions of those files and stopped by hand, first without the gate move, then with each leaf's
chain ahead of its buffer, where nested chains added up; the third start used the final ones. The clone was then reset to
d8d554b, whose files are those the run used, and ``make gds THREADS=12`` continued from detailed routing.
Before that, three trials of the tree step ran by hand on the baseline's ``4_scan.odb`` (``openroad
flow/cts.tcl``): gate chains of buffers only, gate chains of delay cells and buffers, and those with the lighter
free trees.

What the baseline's tree does
-----------------------------

The clock arrival at every clk_core register after the tree, grouped by the clock gate above it (run 12's tree,
placement parasitics, slow corner), spans 2.31 to 5.58 ns around a mean of 3.91 ns. The tree builder builds each
gate's subtree on its own and hangs the gate on the clock's tree like a register, so a gate with a few dozen
registers delivers its edge 2.6 to 3.0 ns after the clock's root, and one with a thousand registers 4.1 to 4.6 ns.
The free registers directly on the tree come at 2.3 to 4.0 ns. The worst setup path at global route in run 12
(-0.58 ns) and in the baseline (-0.431 ns) runs from a filter event register at about 5.06 ns into an SPI event
counter behind a small gate at 2.26 ns: 2.8 ns of skew on a 7.4 ns period.

The same arrival figures give the idle power: in run 11's idle run (signoff's power report by instance, workload
``test=idle``) 9.16 of the 13.6 mW of standard-cell power are clock buffers, 7.55 mW of them the 271 ``sg13g2_buf_16`` of the
free trees of clk_core (155 buffers) and clk_tx (116), which switch in every cycle. The tree builder puts
``sg13g2_buf_16`` at every level.

The new tree stage
------------------

``flow/tree_size.tcl`` gives every buffer of a free tree but the first ``sg13g2_buf_4`` (up to 8 pins within 120 um)
or ``sg13g2_buf_8``; run 14 changed 199 and 179 buffers. ``flow/gate_balance.tcl`` then hangs each top-level gate
whose registers arrive more than 0.25 ns before their clock's mean behind a chain ahead of its clock pin, and each
leaf of a free tree the same way ahead of its registers. A chain is ``sg13g2_dlygate4sd3_1`` cells for the bulk
(about 0.6 ns each at the slow corner, for a third of a buffer's switching energy per ns) and ``sg13g2_buf_2`` for
the rest, sized from a first trial and the measured arrival. Run 14: 153 chains of 675 cells; clk_core's mean moved
from 4.16 to 4.45 ns, and after the tree stage 12,856 of its 13,114 registers (those reached through buffers,
delay cells and gates only) arrive between 3.85 and 5.72 ns. The filter's gated subtree (987
registers) is left late, at 4.31 to 5.72 ns.

The stage also moves each clock gate to the mean location of its loads before the tree (83427da). That step does
nothing useful: the placer had the filter's gate within 170 um of its loads' centre in both run 12 and run 14, and the
tree builder itself moves the gate afterwards (run 12: from 1540, 2272 to 1760, 1508 um; run 14: from the centre at
1577, 2262 to 1729, 1531 um). The comment in ``flow/cts.tcl`` that says the placer leaves the gate far away is
therefore wrong; it stays until the tree stage next changes, since any change there reruns the flow from the tree.

Results at global route
-----------------------

Flow timing at global route (slow corner setup, fast corner hold, placement-based port report)::

    baseline  6_global_route slow: setup WNS -0.431 ns TNS -3.5 ns, hold WNS -0.036 ns TNS -0.0 ns
    baseline  6_global_route slow: clk_core   13114 registers, mean arrival 3.779 ns;   5 port registers, farthest 1.201 ns from it (bar 0.50) at u_core/u_clocks/u_rst_core/stage1$_DFF_PN0_/CLK
    run 14    6_global_route slow: setup WNS -0.049 ns TNS -0.1 ns, hold WNS 0.000 ns TNS 0.0 ns
    run 14    6_global_route fast: setup WNS 0.000 ns TNS 0.0 ns, hold WNS 0.000 ns TNS 0.0 ns
    run 14    6_global_route slow: clk_core   13114 registers, mean arrival 4.286 ns;   5 port registers, farthest 0.215 ns from it (bar 0.50) at u_core/u_clocks/u_rst_core/stage1$_DFF_PN0_/CLK
    run 14    6_global_route slow: clk_tx_ref   532 registers, mean arrival 3.586 ns;  27 port registers, farthest 0.219 ns from it (bar 0.50) at txb_data_c2p[5]$_DFF_PN0_/CLK

The baseline's reset synchronizer registers sat behind a buffer that placement repair put after the reset pad, so
the port-register step did not see them; e7fd930 follows buffers from the pad. In run 14 two endpoints miss setup
at global route: an SPI event counter bit (-0.049 ns, launched at 4.00 ns by ``u_core/ev_tx_east``, captured at
3.63 ns) and a transmit word register (-0.01 ns). Standard cells take 2.031 mm2 at global route (62.3% of the core
with the macros).

Routing and the ECO stage
-------------------------

Detailed routing took 25 minutes on 12 threads and ended with no violation. The flow's extraction of the routed
database then reads (worst of each mode, slow corner setup and hold)::

    7_route func slow: setup WNS -0.514 ns TNS -6.061 ns at 54 endpoints, hold WNS -0.215 ns TNS -2.948 ns at 28 endpoints, 44 electrical misses (68 more at output pads)
    7_route shift fast: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.076 ns TNS -0.793 ns at 28 endpoints, 24 electrical misses (68 more at output pads)

Run 11 had -0.826 ns at 78 endpoints at the same point. The worst paths now are weak drivers on long routed nets
(a ``sg13g2_a21oi_2`` driving 0.25 pF with a 1.62 ns edge on the way from ``mbist_active`` into ``rpl_w_word``),
not skew. The three ECO rounds of d8d554b then give::

    7_1_eco: 289 cells added, 51 resized, 5 removed
    7_2_eco: 0 buffers of rebuffer chains removed
    7_2_eco: 46 weak drivers, 3 sized up, 9 buffered
    7_eco func slow: setup WNS -0.081 ns TNS -1.017 ns at 20 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints, 8 electrical misses (68 more at output pads)
    7_eco shift slow: setup WNS -0.410 ns TNS -0.789 ns at 2 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints, 8 electrical misses (68 more at output pads)
    7_eco fast: clk_core   13114 registers, mean arrival 1.797 ns;   5 port registers, farthest 0.138 ns from it (bar 0.50) at u_core/u_switch/wrap_west$_DFF_PN0_/CLK

The MBIST round, now sizing only, strung no chain. The 20 func endpoints left are the filter's skip key and
sequence registers (``sk_key_a``, ``sk_seq_a``, -0.08 ns). The two shift endpoints are the forwarded clock outputs
``txa_clk`` and ``txb_clk``: in shift the SDC bounds every output at 10 ns from its source with the clock latency
counted as data, and the clock now reaches those pads 10.38 and 10.41 ns after ``clk_core``'s pad. Run 11 missed the
same bound by 0.56 ns. The balanced tree added latency, so the bound needs a second look (the forwarded clocks carry
no scan data in shift).

Sign-off on the layout
----------------------

The final database and GDS came from the same ``make gds`` (``final slow: setup WNS -0.081 ns``, the flow's own
figure). ``signoff run --only`` then ran every check but coverage, mutants, DRC, LVS and record on it (folder
``build/signoff/r14``), and the project's own checks ran by their make targets::

    PASS  structure    7 of 7 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  corners      15 of 15 items passed, 497 s
    OPEN  slack        56 of 57 items passed, 499 s
    FAIL  electrical   19 of 28 items passed, 484 s
    PASS  power        8 of 8 items passed, 793 s
    PASS  routing      5 of 5 items passed, 1329 s
    fail output_setup/shift/slow_1p08V_125C: -0.37756 ns (at least 0), clk_core to txb_clk; 2 of 34 endpoints miss, by 0.7248 ns in all
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_core/u_east/u_mbist_history/gclk/X 16 (at most 8), clkbuf_0_u_core/u_west/u_mbist_history/gclk/X 16 (at most 8)
    pass drop/VDD | 0.65142 % (at most 3), 7.82 mV

Gatesim, rtl, crossings, parasitics, clocks and ir failed only on their pending rows, which said these checks had
never run on a gated layout: every item of their own passed (0 of 108,251 nets without parasitics, port skew
0.519 ns within the bars of each clock). Sign-off's timing is better than the flow's: +0.081 ns setup in func and
mbist, +0.071 ns hold. The fanout misses are the tree builder's: under each MBIST history gate it drives 16 level-4
buffers straight from the subtree's root.

The own checks: ``check-floorplan``, ``check-scan-shift`` (8 chains of 2,133 flops) and ``check-reset-x`` on the RTL
and on ``final.v`` pass. ``check-idle-power`` fails::

    FAIL  idle standard-cell power is 17.1% of full load (12.63 of 73.65 mW, at most 15%)

By instance, in idle the free trees' buffers take 5.0 mW (run 11: 7.6 mW), and the balancing chains 3.35 mW
(``sg13g2_buf_2`` 1.42, ``sg13g2_dlygate4sd3_1`` 0.97, the ``sg13g2_buf_4`` that end the leaf chains 0.95). A chain
ahead of a gate switches in every cycle. Placed between the gate and its subtree it would stop with the gate, which
is the next change to the tree stage.

``signoff --only lvs`` on the same GDS afterwards::

    PASS  lvs          25 of 25 items passed, 3512 s
    pass top/drb_chip: compared 283820 instances, 108327 nets and 76 ports

Not run: DRC (3 h on this die), coverage and mutants on this layout. The layout picture
``runs/drb_chip_final.png`` was run 14's GDS (run 19's now).
