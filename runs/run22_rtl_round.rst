Runs 21 and 22: the last RTL round in layout
============================================

The RTL round of 92db564 closes the second review's cases 3 and 5, narrows case 4, fixes the reuse of numbers after
a resync, and closes the model's C3 and C4 in the RTL; C5 is closed in the model only. It adds clock gates for idle
power on the free link and host clocks. Runs 21 and 22 take it to layout with the flow of run 20 and two fixes of
that run's misses (bb8022d). The bench passes in all 12 runs on the landing commit, and its synthesis gives 82,844
cells, within the corrected plan of about 81,000 and under the locked 93,000.

Run 21: stopped at global route
-------------------------------

Run 21 (bb8022d, clean clone, empty build folder, ``make gds THREADS=10``) was stopped at global route, because its
tree stage showed two faults that routing would not mend::

    5_1_cts slow: setup WNS -0.279 ns TNS -4.7 ns, hold WNS 0.000 ns TNS 0.0 ns
    5_cts slow: hin_clk      227 registers, mean arrival 2.611 ns;  18 port registers, farthest 0.635 ns from it (bar 0.60)
    cts: u_core\/u_host\/u_hin_queue\/u_macro/B_CLK on clknet_leaf_80_clk_core_p2c_regs, 468 um from its driver

The host-in queue's port B clock hung on the nearest free-tree leaf with room, 468 um away, and arrived 1.3 ns after
the registers that take its read data. The new host-in gate put the rising-edge capture registers behind a gate, so
the falling-edge ones, four levels up, came 0.635 ns ahead of the tree's mean. 92db564 gives an SRAM clock pin whose
nearest leaf with room is over 150 um away a buffer of its own beside the macro, at that leaf's level, and hangs the
falling-edge capture registers three levels up.

Run 22: to GDS
--------------

Run 22 (92db564, ``make gds THREADS=12`` over a copy of run 21's build, from the floorplan)::

    floorplan: standard cells 1673980 um2, macros 661522 um2, core 4321992 um2, utilization 54.0%
    tree size: 304 free tree buffers sized: sg13g2_buf_2 266 sg13g2_buf_4 15 sg13g2_buf_8 9 sg13g2_buf_16 14
    5_1_cts slow: setup WNS 0.000 ns TNS 0.0 ns, hold WNS 0.000 ns TNS 0.0 ns
    5_cts slow: hin_clk      227 registers, mean arrival 2.485 ns;  18 port registers, farthest 0.441 ns from it (bar 0.60)
    6_global_route slow: setup WNS -0.231 ns TNS -7.4 ns, hold WNS -0.001 ns TNS -0.0 ns
    7_route func slow: setup WNS -0.463 ns TNS -2.263 ns at 14 endpoints, hold WNS -0.103 ns TNS -0.235 ns at 5 endpoints
    7_1_eco repaired slow: setup WNS -0.019 ns TNS -0.019 ns, hold WNS 0.000 ns TNS 0.000 ns
    7_2_eco repaired slow: setup WNS -0.100 ns TNS -0.660 ns, hold WNS 0.000 ns TNS 0.000 ns
    7_eco func slow: setup WNS -0.109 ns TNS -0.868 ns at 12 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints
    7_eco shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.014 ns TNS -0.014 ns at 1 endpoints

Both tree-stage faults are gone. The step from global route to routed is 0.232 ns (run 20: 0.370, run 19: 1.125).
The new RTL is slower at global route (-0.231 ns against run 20's -0.062 ns). The ECO stage does not close it: its
mbist round takes the worst setup from -0.083 to -0.100 ns, and the last round repairs only shift. The twelve
misses left all start at ``u_core/mbist_active`` and end at ``u_core/u_east/u_reorder/slot_state``, a register that
fans out across the die. The one shift hold miss (-0.014 ns) is ``u_core/u_west/u_tx_port/u_fifo/storage[36]`` to
``link_state[1]``, a crossing that is synchronous only in shift.

Sign-off on the layout and idle power
--------------------------------------

``signoff run --only slack,clocks,electrical`` on run 22's final database, and ``make check-idle-power``::

    PASS  electrical   28 of 28 items passed, 239 s
    PASS  slack        60 of 60 items passed, 240 s
    FAIL  clocks       36 of 39 items passed, 437 s
          fail port_skew/func/slow_1p08V_125C/clk_tx_ref: 0.63058 ns (at most 0.5), u_core/hout_data_func[5]$_DFF_PN0_/CLK at 4.41, mean 3.779; 9 of 27 port registers over
          fail port_skew/mbist/slow_1p08V_125C/clk_tx_ref: 0.64076 ns (at most 0.5), u_core/hout_data_func[5]$_DFF_PN0_/CLK at 4.41, mean 3.769; 9 of 27 port registers over
          fail port_skew/shift/slow_1p08V_125C/clk_core: 1.2089 ns (at most 1.2), u_core/u_host/u_host_in/fall_data[5]$_DFF_NN0_/CLK at 4.175, mean 5.384; 3 of 31 port registers over
    figures: period_ns=7.407 setup_slack_ns=0.011492 hold_slack_ns=0.046974
    PASS  idle standard-cell power is 12.9% of full load (9.184 of 70.99 mW, at most 15%)

Sign-off's own extraction passes setup (+0.011 ns) and hold (+0.047 ns) in every mode, where the flow's extraction of
the same database read -0.109 ns. Idle power is 12.9% (run 20: 14.3%, run 19: 15.6%) with the round's clock gates.
The clocks check fails on port skew: the host-out data registers sit 0.63 ns after the mean of ``clk_tx_ref`` now
that the host-out side's gates changed that tree, and in shift the falling-edge host-in capture registers are 1.209
ns ahead of ``clk_core``'s mean against 1.2.


Not run on run 22: DRC, LVS, and the sign-off checks other than those named above; mutants and coverage ran on the
RTL of this round with the landing commit's bench (23 of 30 and 14 of 20, coverage passes), and are listed in
signoff/pending. Next: the port skew of the host-out data registers and of the host-in capture registers in shift, the margin on
the ``mbist_active`` fan-out, and then the closing ``make signoff``.
