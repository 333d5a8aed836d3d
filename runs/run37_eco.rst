Runs 37 and 38: the ECO stage on run 36's routing
=================================================

Run 36 (ed622f0, runs/run34_closing.rst) routed clean, and sign-off's layout and timing checks on its final database
failed two items: shift-mode hold at the slow corner on the west transmit port's ``hb_base`` (-0.104 ns at three
endpoints) and the slew of one net at the slow corner (2.78 ns against 2.51 ns). Both come from the ECO stage, so
runs 37 and 38 are ``make signoff THREADS=12`` of a new ECO stage in a copy of run 36's build folder. Every stage up to
detailed routing has the same inputs as in run 36, so make kept run 36's databases up to ``7_route.odb`` and reran
the ECO stage and everything after it.

Run 37 (0f2c424)
----------------

The shift-mode paths into ``hb_base`` run from the transmit FIFO's storage, written on ``clk_core``, to registers on
the ``clk_tx_ref`` tree. In shift mode both trees hang on ``clk_core``, and the ``clk_tx_ref`` tree behind its mux
reaches ``hb_base[2]`` 3.65 ns after the storage register's clock at the slow corner (8.77 ns against 5.12 ns), while
the data path is 3.2 ns. The ECO stage's shift round gave each short endpoint delay cells on its own pin, as far as
the functional setup slack of that pin allowed, and that room was gone: in the functional mode the same pin is the end
of the FIFO read, bounded at 7.407 ns, with 0.065 ns left after the round. The first gates behind the storage
registers had 1.4 to 3.2 ns of setup slack (``_070476_/A_N`` 1.445 ns, ``_095721_/B1`` 3.180 ns), and each short path
passes its own one. The setup rounds now record the slack of every gate input that a register output drives, and the
shift round puts the delay of a path that its endpoint cannot take on that first gate.

The slew miss was a ``sg13g2_buf_1`` (``fanout56556``) that the flow round's ``repair_design`` added, which the same
round's detailed routing then loaded with 23 antenna diodes. The MBIST and shift rounds saw it over the limit, but
they sized only drivers of up to 100 fF. They now size a driver of more than 100 fF to drive 8 (it became
``sg13g2_buf_8``).

The shift round left one endpoint short by the flow's timing, and the stage ended at::

    7_eco: 1 shift-mode hold endpoints left short
      u_core\/u_west\/u_tx_port\/hb_base\[2\]$_DFFE_PN0P_/D -0.140
    7_eco func slow: setup WNS -0.140 ns TNS -0.355 ns at 9 endpoints, hold WNS -0.050 ns TNS -0.050 ns at 1 endpoints, 6 electrical misses (68 more at output pads)
    7_eco shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.145 ns TNS -0.145 ns at 1 endpoints, 6 electrical misses (68 more at output pads)

The remaining path starts at ``storage[233]``, whose first gate was not short when the round chose its branches.
``signoff run --only lock,design,corners,parasitics,slack,electrical`` on its final database (``--out`` of its own)
gave::

    PASS  slack        60 of 60 items passed, 343 s
    FAIL  electrical   25 of 28 items passed, 340 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _084365_/A_N 2.608 ns (at most 2.507), _084364_/Y 2.606 ns (at most 2.507)
    figures: period_ns=7.407 setup_slack_ns=0.063477 hold_slack_ns=0.00875

So hold and setup pass in every mode and corner, and one other net breaks the slew limit: an ``sg13g2_o21ai_1``
driving 154 fF (the same net and load as in run 36, where its slew was under the limit). The kit has no larger
``o21ai``, so neither later round could size it, and only the flow round adds buffers. A slew or capacitance miss
whose driver has no larger cell now gets a buffer in every round (a389fa1).

Run 37's ``make signoff`` went on with the whole sign-off on that database and ended::

    PASS  lvs          25 of 25 items passed, 4003 s
    PASS  drc          3 of 3 items passed, 9646 s
    FAIL  record       19 of 23 items passed, 0 s
            fail cell_area_um2: 2.1426e+06, recorded as 2.0737e+06 (within 4.15e+04)
            fail excepted_endpoints: 37874, recorded as 37228 (within 0.02)
            fail synth_cells: 86204, recorded as 82821 (within 1.66e+03)
            fail wire_length_um: 6.7458e+06, recorded as 6.5829e+06 (within 1.32e+05)
    SIGNOFF FAIL drb_chip (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

Every check but electrical and record passed, DRC and LVS among them. The record check compares with
``runs/signoff.csv``, which still held run 24's figures (release 1.0.1), and this RTL has 4% more cells. The own checks
did not run, because the ``make`` around the sign-off had been stopped while the sign-off went on, and ``make
check-idle-power`` on its final database, run alone, gave::

    PASS  idle standard-cell power is 14.2% of full load (10.4 of 73.16 mW, at most 15%)

Run 38 (a389fa1)
----------------

The same ECO stage with the buffer for slew misses in every round. The first MBIST round buffered the ``o21ai_1`` and
ended at -0.023 ns by the flow's timing (run 37: 0.000 ns), and the stage ended at::

    7_eco func slow: setup WNS -0.188 ns TNS -1.951 ns at 22 endpoints, hold WNS -0.052 ns TNS -0.052 ns at 1 endpoints, 4 electrical misses (68 more at output pads)
    7_eco shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.108 ns TNS -0.108 ns at 1 endpoints, 4 electrical misses (68 more at output pads)

Sign-off's ``--only lock,design,corners,parasitics,slack,electrical`` on its final database::

    PASS  electrical   28 of 28 items passed, 303 s
    FAIL  slack        58 of 60 items passed, 306 s
            fail setup/func/slow_1p08V_125C: -0.029905 ns (at least 0), u_core/u_west/u_retransmit/in_retire_count[0]$_DFF_PN0_/Q to u_core/u_west/u_retransmit/acked[4]$_DFFE_PN0P_/D; 4 of 36482 endpoints miss, by 0.07195 ns in all
    figures: period_ns=7.407 setup_slack_ns=-0.029905 hold_slack_ns=0.019358

Against run 37 the path lost 0.18 ns by the flow's timing in two places: the output of ``in_retire_count[0]``
carried 163 fF instead of 127 fF after the shift round's routing, and ``eco_drive56381``, which the first MBIST round
had sized to ``sg13g2_buf_16`` in run 37, stayed ``sg13g2_buf_8``. No round after the shift round repaired setup,
so the ECO stage now ends with a second MBIST round on the shift round's extracted database (c1ebd6e); the shift
round writes ``7_3_eco``.

Run 39 (c1ebd6e) and run 40 (01ca7bd)
-------------------------------------

Neither commit changes what the first three rounds do, so both runs start from run 38's shift-round database, copied
to ``7_3_eco.odb`` in run 38's build folder, and run the rest of the ECO stage by hand with the stage's own commands
(extraction, the last round, then ``make`` for the rest, with the stamp of flow/eco.tcl renewed). Run 39's last round
sized 6 cells and ended at -0.163 ns by the flow's timing, and sign-off read::

    FAIL  slack        58 of 60 items passed, 314 s
            fail setup/func/slow_1p08V_125C: -0.001836 ns (at least 0), u_core/u_west/u_retransmit/in_retire_count[0]$_DFF_PN0_/Q to u_core/u_west/u_retransmit/acked[3]$_DFFE_PN0P_/D; 1 of 36482 endpoints miss, by 0.001836 ns in all
    figures: period_ns=7.407 setup_slack_ns=-0.001836 hold_slack_ns=0.019368

with electrical passing. A flip-flop cannot be sized, so the last round now buffers weak drivers on short paths as
the flow round does (01ca7bd). In run 40 it added 7 buffers, and the west retransmit paths came clear, but two of the
buffers went behind ``sg13g2_buf_8`` drivers on the east reorder engine's ``header_slot`` paths, where they only add
their delay::

    7_eco: 41 weak drivers, 0 sized up, 7 buffered
    7_eco func slow: setup WNS -0.254 ns TNS -1.725 ns at 14 endpoints, hold WNS -0.052 ns TNS -0.052 ns at 1 endpoints, 4 electrical misses (68 more at output pads)

Run 40 was stopped before sign-off. The last round now buffers no driver that is a buffer itself (6dfdc6f), and run
41 ended the stage at::

    7_eco: 41 weak drivers, 0 sized up, 2 buffered
    7_eco: 2 cells added, 10 resized, 0 removed
    7_eco func slow: setup WNS -0.097 ns TNS -0.608 ns at 11 endpoints, hold WNS -0.052 ns TNS -0.052 ns at 1 endpoints, 4 electrical misses (68 more at output pads)
    7_eco shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.108 ns TNS -0.108 ns at 1 endpoints, 4 electrical misses (68 more at output pads)

and sign-off's timing and electrical checks on its final database passed::

    PASS  electrical   28 of 28 items passed, 311 s
    PASS  slack        60 of 60 items passed, 314 s
    figures: period_ns=7.407 setup_slack_ns=0.063785 hold_slack_ns=0.019357

============================  ==============  ==============  ================  ==========================
Final database                setup (ns)      hold (ns)       slew misses       by
============================  ==============  ==============  ================  ==========================
run 36 (ed622f0)              +0.063          -0.104          34 pins, 1 net    ``signoff --only``
run 37 (0f2c424)              +0.063          +0.009          2 pins, 1 net     ``signoff --only``
run 38 (a389fa1)              -0.030          +0.019          none              ``signoff --only``
run 39 (c1ebd6e)              -0.002          +0.019          none              ``signoff --only``
run 40 (01ca7bd)              -0.254          -0.102          none              the flow's timing
run 41 (6dfdc6f)              +0.064          +0.019          none              ``signoff --only``
============================  ==============  ==============  ================  ==========================

The flow's timing of the ECO stage reads 0.16 to 0.20 ns worse for setup than sign-off (run 37: -0.140 against
+0.063 ns, run 41: -0.097 against +0.064 ns) and 0.13 to 0.15 ns worse for shift hold (run 37: -0.145 against
+0.009 ns, run 38: -0.108 against +0.019 ns).

Run 41's whole sign-off
-----------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` then went on in run 41's build folder (final stage, GDS, the
whole ``signoff`` run, own checks and views). Every check that ended passed::

    PASS  slack        60 of 60 items passed, 494 s
    PASS  gatesim      24 of 24 items passed, 903 s
    PASS  power        8 of 8 items passed, 1019 s
    PASS  mutants      2 of 2 items passed, 1149 s
    PASS  ir           2 of 2 items passed, 1260 s
    PASS  lvs          25 of 25 items passed, 3623 s

with lock, design, size, placement, structure, antenna, bench, equiv, coverage, grid, crossings, macros,
parasitics, electrical, corners, exceptions, clocks, sdc, constrained, routing and rtl, 27 checks in all. With the
last DRC deck still running, the ``signoff`` process was killed by the kernel for want of memory (11.9 GB resident),
at a moment when we had started the steps of ``make results`` (seven gate-level MBIST runs and four power runs) and
the own checks beside it. So DRC, goals and record were not judged on run 41, there is no verdict, and run 41 is not
a sign-off. The own checks, run beside it and again by the ``make`` (where ``check-idle-power`` met the first one's
output folder and stopped), passed::

    PASS  utilization at the floorplan 54.9% (53% +/- 2)
    PASS  chain lengths 2194 to 2195 within 5%
    PASS  reset x check on the netlist
    PASS  scan shift through all 8 chains
    PASS  idle standard-cell power is 14.2% of full load (10.39 of 73.15 mW, at most 15%)

and ``make views`` wrote its 13 files. The GDS picture of run 41 is ``run41_final.png``. Run 37's layout, which
differs from run 41's in the ECO cells alone, passed DRC (3 of 3 items, 9,646 s).

``runs/signoff.csv`` was then renewed on run 41's build folder with ``signoff run ... --only bench,size,structure,
placement,routing,power,slack,clocks,ir,constrained,exceptions,sdc --record`` (12 checks passed, 21 figures written):
cell area 2,142,680 um2 (run 24: 2,073,710), 86,204 cells at synthesis (82,821), wire 6.746 m (6.583 m), power
187.41 mW (185.2 mW), setup +0.064 ns and hold +0.019 ns, 160,891 timed and 37,874 excepted endpoints.

A clean clone with an empty build folder (make signoff of a389fa1, stopped in global route and started
again on 01ca7bd, with the checkout moved to 6dfdc6f before its ECO stage) reproduced run 41's ECO stage exactly (83
cells added by the shift round, 2 buffered and 10 resized by the last round, 2,142,683 um2 of standard cells). Its
sign-off had not started when these lines were written.
