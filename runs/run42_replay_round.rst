Runs 42 and 43: the layout of the two replay mends
==================================================

Run 42 is ``make signoff THREADS=12`` of main from an empty build folder, started at e3771e0, which mends the two
retransmit cases of the replay round (design review, section Second wrap after a lift, and the last word). Its
checkout took in the bench and documents of 17bb09b and a5e6527 before the sign-off step, and no flow input of
either changed a stage that had run.

Global route stopped by the router
----------------------------------

The first attempt stopped in global route's setup repair, 638 iterations in::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (196, 108) usage=65514 limit=3400
    Error: global_route.tcl, 36 GRT-0228

A usage of 65514 is a count gone 22 below zero. The line before it shows the repair undoing a pass that had removed
buffers (removed buffers 34, then 30), with WNS stuck at -0.668 ns for the last hundred iterations. Buffer removal is
the only move of ``repair_timing`` that deletes nets, and its undo makes them again under the incremental router.
Run 35 stopped in the same place with GRT-0229 (usage 65535), which is why the rebuffer chains of the tree stage are
left to the ECO stage (flow/rebuffer_chains.tcl). Global route's setup repair now skips buffer removal (52212c6), and
make restarted at global route with the tree stage kept.

The routed database
-------------------

Without buffer removal, global route's repair stalled at -1.09 ns on a chain of 46 ``rebuffer`` cells that the tree
stage's second setup repair had strung from ``u_west/u_reorder/slot_state[26]`` toward ``free_slot``, 5.5 ns of
buffers on a path that met timing at the tree stage with placement parasitics. The route was clean, and the ECO
stage's flow round took out 102 buffers of such chains::

    6_global_route slow: setup WNS -1.173 ns TNS -92.5 ns, hold WNS -0.009 ns TNS -0.0 ns
    7_route func slow: setup WNS -0.953 ns TNS -33.657 ns at 160 endpoints, hold WNS -0.203 ns TNS -0.885 ns at 12 endpoints
    7_1_eco: 102 buffers of rebuffer chains removed
    7_1_eco repaired slow: setup WNS -0.284 ns TNS -1.980 ns, hold WNS 0.000 ns TNS 0.000 ns
    7_eco func slow: setup WNS -0.469 ns TNS -3.334 ns at 14 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints

What is left after the ECO stage is logic depth. ``pick_slot`` and ``header_slot`` of the west reorder engine sit 45
gates behind ``slot_state`` (6.7 ns of cells and wire at the slow corner), and the east engine's copies of the same
paths end within 0.09 ns of zero by the flow's timing. Sign-off's own extraction and timing of the final database
(``signoff run --only lock,design,corners,parasitics,slack,electrical``, ``--out`` of its own) gave::

    PASS  electrical   28 of 28 items passed, 288 s
    FAIL  slack        56 of 60 items passed, 291 s
            fail setup/func/slow_1p08V_125C: -0.22074 ns (at least 0), u_core/u_west/u_reorder/slot_state[26]$_DFF_PN0_/Q to u_core/u_west/u_reorder/pick_slot[3]$_DFFE_PN0N_/D; 8 of 36479 endpoints miss, by 1.23 ns in all
            fail output_setup/func/slow_1p08V_125C: -0.015891 ns (at least 0), u_core/hout_data_func[3]$_DFF_PN0_/Q to hout_data[3]; 1 of 31 endpoints miss, by 0.01589 ns in all
    figures: period_ns=7.407 setup_slack_ns=-0.22074 hold_slack_ns=0.062672

The mbist mode fails on the same two paths. Hold (+0.063 ns), shift-mode setup (+0.142 ns) and every slew,
capacitance and fanout limit pass. Run 42 was stopped while it wrote the GDS, so DRC, LVS, IR, power, gate-level
simulation, equivalence and the own checks were not run on its layout.

The eight registers that miss have room on both sides: the paths they launch have 0.98 ns of setup or more, and their
inputs 0.30 ns of hold or more at the fast corner (flow timing of the final database). The ECO stage's flow round now
gives such a register a delay cell of its own on its clock pin before its repairs (flow/eco.tcl, Useful skew).

Run 43: useful skew in the ECO stage
------------------------------------

Run 43 is the ECO stage of 25360a6 and the final stage on run 42's routed database, in a copy of its build folder
(``make eco final THREADS=12``). The first two tries stopped inside OpenSTA (signals 6 and 11 in
``sta::Properties::getProperty`` on a path end): a path found after the round had changed cells pointed at removed
timing arcs, and a slack query inside the loop freed the paths found before it. The registers are now named before any
change and their slacks read after the search. The flow round then gave 102 registers an ``sg13g2_dlygate4sd1_1``
on the clock pin, which moved the required time at ``pick_slot[3]`` from 12.07 to 12.29 ns::

    7_1_eco: 102 registers short of setup take their clock through sg13g2_dlygate4sd1_1
    7_1_eco repaired slow: setup WNS -0.093 ns TNS -0.505 ns, hold WNS 0.000 ns TNS 0.000 ns
    7_eco func slow: setup WNS -0.234 ns TNS -1.257 ns at 8 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints

Sign-off's slack and electrical checks on its final database::

    PASS  electrical   28 of 28 items passed, 339 s
    FAIL  slack        58 of 60 items passed, 342 s
            fail output_setup/func/slow_1p08V_125C: -0.010475 ns (at least 0), u_core/hout_data_func[3]$_DFF_PN0_/Q to hout_data[3]; 1 of 31 endpoints miss, by 0.01047 ns in all
            fail output_setup/mbist/slow_1p08V_125C: -0.010475 ns (at least 0), u_core/hout_data_func[3]$_DFF_PN0_/Q to hout_data[3]; 1 of 31 endpoints miss, by 0.01047 ns in all
    figures: period_ns=7.407 setup_slack_ns=-0.010475 hold_slack_ns=0.06265

Every register-to-register path now meets setup and hold in every mode and corner. What is left is the setup of one
host output against its forwarded clock, 10 ps (run 42: -0.016 ns at the same pin). The other sign-off checks were
not run on run 43.

The routed stage measured 0.148 ns of setup and 0.078 ns of hold at ``hout_data[3]``, and the trim left its chain as
it was. Reading run 43's final database afterwards shows why the setup went: the same round's slow-edge step gave the
clock pins of ``hout_data_func[2]`` and ``hout_data_func[3]`` an ``sg13g2_buf_4`` each (``eco_clock56680`` and
``eco_clock56681``), which launches their data later than the window the trim was aimed with, while
``hout_data_func[0]``, ``[1]``, ``[6]`` and ``[7]`` stay on the tree's ``hout_port_leaf`` buffers. Keeping the
registers that launch forwarded ports out of that step is the next change. It was tried once and stopped at once,
since this OpenROAD has no ``all_fanin``, and it has not been run.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner)
     - Run 42
     - Run 43
   * - setup, register to register
     - -0.221 ns (8 endpoints)
     - met
   * - output setup, ``hout_data[3]``
     - -0.016 ns
     - -0.010 ns
   * - hold
     - +0.063 ns
     - +0.063 ns
   * - ECO stage's final WNS by the flow's timing
     - -0.469 ns
     - -0.234 ns

DRC of run 41's layout
----------------------

Run 41's sign-off was killed in its last DRC deck (runs/run37_eco.rst). ``signoff run --only drc`` on its GDS, alone
this time, passed::

    PASS  drc          3 of 3 items passed, 9703 s
