Run 19: leaf chains ahead of the leaf buffers, fine steps in sg13g2_buf_1
=========================================================================

Run 19 takes run 17's synthesis (RTL of 2973c2e, SDC of c048edc) through the flow of b02e1da: a pure leaf's
balancing chain goes ahead of the leaf's own tree buffer, with no end buffer (b750b43), the chains' fine steps are
``sg13g2_buf_1`` (43063ab), and the receive capture root hangs above a leaf's chain (b02e1da). The aim was idle
power: run 17 read 15.8%, and its 119 chain end buffers took 0.94 mW in idle.

How it ran
----------

A clean clone over a copy of run 17's build folder: ``make gds THREADS=10`` reran from the floorplan, since
``flow/settings.tcl`` had changed. The first start (43063ab) was stopped after global route began: its tree stage
hung the rxb capture root on the end of a leaf's chain, the capture registers came 0.38 ns after rxb_clk's mean,
and hold from ``rxb_data[3]`` failed by 0.61 ns at the slow corner after the tree stage's repair (read with
``report_checks`` on its ``5_1_cts.odb``). b02e1da fixed the root's source, and the second start ran to GDS. Then
``signoff run --only structure,placement,antenna,equiv,grid,macros,crossings,parasitics,electrical,corners,slack,
gatesim,exceptions,clocks,sdc,constrained,power,routing,rtl,ir --record`` and ``make check-idle-power`` on its
layout, and ``signoff run --only lvs`` on its GDS. DRC was not run on run 19's GDS (about 1 h 45 min; the session
would have ended first), nor design, bench, coverage and mutants, whose inputs are run 16's.

The flow
--------

::

    gate balance: 151 gates and leaves, 858 cells
    port clocks: 9 rxa capture registers at 1.981 ns, mean of rxa_clk 3.355 ns, 10 buffers of 0.135 ns
    port clocks: 9 rxb capture registers at 2.460 ns, mean of rxb_clk 3.451 ns, 8 buffers of 0.131 ns
    6_global_route slow: setup WNS -0.033 ns TNS -0.0 ns, hold WNS -0.046 ns TNS -0.0 ns
    6_global_route fast: setup WNS 0.000 ns TNS 0.0 ns, hold WNS -0.009 ns TNS -0.0 ns
    7_route func slow: setup WNS -1.158 ns TNS -11.024 ns at 44 endpoints, hold WNS -0.191 ns TNS -1.844 ns at 34 endpoints, 24 electrical misses (68 more at output pads)
    7_1_eco: 202 cells added, 47 resized, 5 removed
    7_2_eco: 13 cells added, 14 resized, 0 removed
    7_eco: 46 cells added, 0 resized, 0 removed
    7_eco: standard cells 2034603 um2, macros 661522 um2, core 4321992 um2, utilization 62.4%
    7_eco func slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints, 3 electrical misses (68 more at output pads)
    7_eco shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints, 3 electrical misses (68 more at output pads)

The chains have 858 cells against run 17's 735: without the end buffer each leaf chain needs about two more fine
steps. The routed database starts at -1.158 ns (run 17: -0.732 ns), and the ECO stage again closes every mode.

Sign-off on the layout
----------------------

Every one of the 20 checks passed::

    PASS  electrical   28 of 28 items passed, 256 s
    PASS  slack        57 of 57 items passed, 259 s
    PASS  gatesim      24 of 24 items passed, 324 s
    PASS  power        8 of 8 items passed, 407 s
    PASS  ir           2 of 2 items passed, 589 s
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    output_setup/func/slow_1p08V_125C 0.11075 ns (at least 0), u_core/hout_data_func[1]$_DFF_PN0_/Q to hout_data[1]
    hold/func/fast_1p32V_m40C 0.059331 ns (at least 0), u_core/u_east/u_retransmit/ram_din[18]$_DFFE_PN0P_/Q to u_core/u_east/u_retransmit/u_ram/u_macro/A_DIN[50]
    drop/VDD 0.6405 % (at most 3), 7.69 mV

Worst setup +0.111 ns (func and mbist; shift +0.694 ns), hold +0.059 ns, IR 0.64% on VDD and 0.58% on VSS,
188.6 mW in the workload run. ``runs/signoff.csv`` is this run's record. LVS on its GDS::

    PASS  lvs          25 of 25 items passed, 2485 s
    pass top/drb_chip | compared 283985 instances, 108314 nets and 76 ports

Idle power
----------

::

    test=idle        build/signoff/power_idle/report.json: 51.21 mW in all, macros 0.00127, pads 39.93, cells 11.27 mW over 20000 ns (mode func, corner typ_1p20V_25C)
    test=workload    build/signoff/power_workload/report.json: 188.6 mW in all, macros 1.415, pads 114.7, cells 72.47 mW over 40000 ns (mode func, corner typ_1p20V_25C)
    FAIL  idle standard-cell power is 15.6% of full load (11.27 of 72.47 mW, at most 15%)

The estimate was about 14.7%; the run gained 0.21 mW of the 0.94 hoped for. By instance: the chains now take
1.83 mW in idle (run 17: 2.29), of which 627 ``sg13g2_buf_1`` take 0.95 mW, 1.5 uW each against 1.75 uW for run 17's
``sg13g2_buf_2``: most of a fine step's power is its nets and pins, not the cell's internal energy that the
choice was made on, and the chains need more of them. 77 chains still end in an ``sg13g2_buf_4`` (0.30 mW), on
leaves that also drive buffers or gates. The free trees (179 ``sg13g2_buf_8`` 3.53 mW, 202 ``sg13g2_buf_4``
1.25 mW, roots 0.46 mW) and the registers on free clocks (3.36 mW) are the rest. The chain route is near its end:
the next cut has to come from the free trees' upper levels or from clocks that stop in idle.

The layout picture ``runs/drb_chip_final.png`` is run 19's GDS.
