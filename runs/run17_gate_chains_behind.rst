Run 17: balancing chains behind the clock gates, split tree roots, shift bound on the forwarded clocks
======================================================================================================

Run 17 takes the RTL of 2973c2e through the flow from synthesis with the tree stage and SDC of c048edc:

- each early top-level clock gate's chain of delay cells and buffers now sits behind the gate, between its output
  and its subtree, and ends in an ``sg13g2_buf_4`` that drives the subtree (``flow/gate_balance.tcl``); in run 14
  and run 16 the chains sat ahead of the gates' clock pins and switched in every cycle;
- a clock tree net driven by a tree buffer with more loads than the cluster size (8) is split, in order of x, into
  groups behind ``sg13g2_buf_8`` buffers named ``clkbuf_split_N`` (``flow/cts.tcl``, after the SRAM clock pins
  are hung on the tree); run 16 failed the fanout limit on the roots of the two MBIST history subtrees (16 each);
- the step that moved each clock gate to the centre of its loads before the tree is gone (the tree builder moves
  the gate itself, run 14);
- in shift, the SDC bounds ``txa_clk`` and ``txb_clk`` at 20 ns, half the shift period, in place of the 10 ns of the
  data pins: in shift they carry clk_core's own edge through the test clock muxes and no chain data.

How it ran
----------

A clean clone whose RTL, constraints and flow files are those of c048edc, with ``build`` linked to an empty folder: ``make gds THREADS=4`` (the SDC is an input of
synthesis, so everything was rebuilt), 3 h 3 min to GDS beside run 16 on the same machine. Then on its layout
``signoff run --only structure,placement,antenna,equiv,grid,macros,crossings,parasitics,electrical,corners,slack,
gatesim,exceptions,clocks,sdc,constrained,power,routing,rtl,ir`` (folder ``build/signoff/r17``), ``signoff run
--only drc,lvs`` (folder ``build/signoff/r17dl``) and ``make check-idle-power``. The RTL and bench are those of
run 16, so design, bench, coverage and mutants were not run again.

The tree stage and global route
-------------------------------

::

    tree size: 203 free tree buffers to sg13g2_buf_4, 175 to sg13g2_buf_8, 13 tree roots kept
    cts: clknet_0_u_core\/u_west\/u_mbist_history\/gclk drove 16 loads, now 2 split buffers
    cts: clknet_0_u_core\/u_east\/u_mbist_history\/gclk drove 16 loads, now 2 split buffers
    gate balance: clk_core mean 4.163 ns before, 4.409 ns after
    gate balance: 151 gates and leaves, 735 cells
    6_global_route slow: setup WNS -0.032 ns TNS -0.0 ns, hold WNS -0.036 ns TNS -0.0 ns
    6_global_route fast: setup WNS 0.000 ns TNS 0.0 ns, hold WNS 0.000 ns TNS 0.0 ns

Run 16 had -0.049 ns at global route. With the chain behind a gate, the gate's own clock pin stays early, so the
paths into its enable get less time; none of them binds.

Routing and the ECO stage
-------------------------

::

    7_route func slow: setup WNS -0.732 ns TNS -7.158 ns at 56 endpoints, hold WNS -0.356 ns TNS -8.102 ns at 45 endpoints, 34 electrical misses (68 more at output pads)
    7_route shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.356 ns TNS -8.041 ns at 43 endpoints, 34 electrical misses (68 more at output pads)
    7_1_eco: 226 cells added, 56 resized, 6 removed
    7_2_eco: 1 cells added, 0 resized, 0 removed
    7_eco: 53 cells added, 0 resized, 0 removed
    7_eco: standard cells 2035242 um2, macros 661522 um2, core 4321992 um2, utilization 62.4%
    7_eco func slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints, 4 electrical misses (68 more at output pads)
    7_eco shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints, 4 electrical misses (68 more at output pads)

The routed database starts worse than run 16's (-0.732 against -0.514 ns), and the ECO stage closes it: every mode
meets setup and hold in the flow's extraction, where run 16 kept -0.081 ns at 20 endpoints.

Sign-off on the layout
----------------------

::

    PASS  equiv        6 of 6 items passed, 107 s
    PASS  crossings    37 of 37 items passed, 131 s
    FAIL  electrical   28 of 29 items passed, 235 s
            fail pending/*: nothing fails under the pending row drb_chip:electrical: remove the row
    FAIL  slack        57 of 58 items passed, 240 s
            fail pending/*: nothing fails under the pending row drb_chip:slack: remove the row
    PASS  gatesim      24 of 24 items passed, 283 s
    PASS  power        8 of 8 items passed, 364 s
    PASS  clocks       36 of 36 items passed, 384 s
    PASS  routing      5 of 5 items passed, 458 s
    PASS  ir           2 of 2 items passed, 508 s
    pass output_setup/func/slow_1p08V_125C | 0.10584 ns (at least 0), u_core/hout_data_func[1]$_DFF_PN0_/Q to hout_data[1]
    pass output_setup/shift/slow_1p08V_125C | 0.68899 ns (at least 0), hout_valid_c2p$_DFF_PN0_/Q to hout_valid
    pass hold/func/fast_1p32V_m40C | 0.05782 ns (at least 0), u_core/u_east/u_reorder/ram_bm[32]$_DFFE_PN0P_/Q to u_core/u_east/u_reorder/u_buffer/u_macro/A_BM[47]
    pass fanout/func/slow_1p08V_125C | 0 pins over; worst clkbuf_leaf_10_clk_core_p2c/X 7 (at most 8), eco_drive50777/X 3 (at most 8)
    pass drop/VDD | 0.64483 % (at most 3), 7.74 mV

``signoff run --only drc,lvs`` on its GDS (the clone's pending list still had run 16's DRC row, which is why
DRC reads FAIL: every deck passed)::

    PASS  lvs          25 of 25 items passed, 2336 s
    FAIL  drc          3 of 4 items passed, 6198 s
            fail pending/*: nothing fails under the pending row drb_chip:drc: remove the row
    pass deck | ran 863 KLayout rules, density
    pass top/drb_chip | compared 283783 instances, 108207 nets and 76 ports

Every other check of the list passed (structure, placement, antenna, grid, macros, parasitics, corners, exceptions,
sdc, constrained, rtl). Setup and hold now pass in all three modes and corners: worst setup +0.106 ns (func and
mbist, an output), hold +0.058 ns, and the fanout limit holds on every pin. Both pending rows go.

Idle power
----------

``make check-idle-power``::

    test=workload    build/signoff/power_workload/report.json: 188.8 mW in all, macros 1.415, pads 114.7, cells 72.75 mW over 40000 ns (mode func, corner typ_1p20V_25C)
    FAIL  idle standard-cell power is 15.8% of full load (11.48 of 72.75 mW, at most 15%)

Run 16 had 17.1% (12.63 of 73.65 mW). By instance (the power check's ``instances.tsv`` of both runs), the 32 chains
behind clock gates now take nothing in idle, but the 119 chains on free-tree leaves still take 2.29 mW, 0.94 mW of
it in the ``sg13g2_buf_4`` that ends each of them. The rest of the idle power is the free trees (175
``sg13g2_buf_8`` 3.50 mW, 214 ``sg13g2_buf_4`` 1.12 mW, the ``sg13g2_buf_16`` roots 0.46 mW) and the registers on
free clocks (3.35 mW, most of it the transmit and receive ports, whose clocks run in idle). Removing the 0.94 mW of
end buffers would give about 14.7%: the next tree stage (b750b43) puts a leaf's chain ahead of the leaf's own tree
buffer, where the leaf drives registers only, so that no end buffer is needed.
