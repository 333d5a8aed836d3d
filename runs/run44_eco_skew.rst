Runs 44 to 47: the forwarded ports' clock edges and a second skew cell
======================================================================

Runs 44 and 45 are the ECO and final stages of d34628f's flow/eco.tcl (44 with its first change alone) on run 42's
routed database, each in a copy of run 43's build folder, read by ``signoff run --only
lock,design,corners,parasitics,slack,electrical,clocks`` with an ``--out`` of its own. Run 46 is ``make signoff
THREADS=12`` of d34628f over run 45's build folder, so make kept every stage up to the ECO stage and ran GDS, the whole
sign-off and the own checks. Run 47 is the same for 80fae56, whose bench model of the single-port SRAM was mended
after run 46.

Run 44: registers that launch forwarded ports
---------------------------------------------

In run 43 the flow round's slow-edge step buffered the clock pins of ``hout_data_func[2]`` and ``[3]`` after
forward_ports.tcl had measured the forwarded ports' window on the routed stage, and ``hout_data[3]`` lost its setup
(+0.148 ns at the routed stage, -0.010 ns by sign-off). The flow round now names the registers that launch forwarded
ports from their paths, before the ports are taken out of its timing, and leaves their clock pins to the tree. Paths
from ``clk_core`` are skipped there, since with ``test_mode`` free in the flow's constraints the scan-out muxes join
core registers to ``hout_data``. On run 42's routed database it found the 27 port registers, of which two had slow
edges::

    7_1_eco: 63 clock pins with slow edges get a buffer of their own, 2 launching forwarded ports keep theirs

Their edges at the routed stage were 0.158 and 0.156 ns at the slow corner, and sign-off's clocks check (150 ps at
the typical corner) passed with them. ``hout_data[3]`` came back, but the rest of the ECO stage moved enough to undo
a path of the west reorder engine that run 43 had met::

    PASS  clocks       39 of 39 items passed, 590 s
    OPEN  slack        58 of 60 items passed, 327 s
            fail setup/func/slow_1p08V_125C: -0.003283 ns (at least 0), u_core/u_west/u_reorder/slot_state[26]$_DFF_PN0_/Q to u_core/u_west/u_reorder/pick_slot[3]$_DFFE_PN0N_/D; 1 of 36479 endpoints miss, by 0.003283 ns in all

The same cone held the next four endpoints within 0.075 ns: ``header_slot[3]`` +0.013, ``header_slot[2]`` +0.036,
``header_slot[1]`` +0.063 and ``pick_slot[0]`` +0.073 ns. Each already had one ``sg13g2_dlygate4sd1_1`` on its clock
pin, which adds 0.19 ns at the slow corner and 0.09 ns of hold at the fast one.

Run 45: a second skew cell
--------------------------

Read on the routed stage before any change, these registers were 0.43 to 0.55 ns short, their paths out had 0.84 ns
of setup or more, and their inputs 0.30 ns of hold or more. The useful-skew step now gives a second cell to a register
that is more than 0.4 ns short there, where the paths it launches keep 0.8 ns and its hold 0.3 ns. Nine registers took
one, all in the west reorder engine (111 cells on 102 registers). The flow's own timing closed for the first time
after the flow round, and sign-off's slack check passed with 0.097 ns of setup to spare::

    7_1_eco repaired slow: setup WNS -0.006 ns TNS -0.006 ns, hold WNS 0.000 ns TNS 0.000 ns
    7_eco repaired slow: setup WNS 0.000 ns TNS 0.000 ns, hold WNS 0.000 ns TNS 0.000 ns

    PASS  electrical   28 of 28 items passed, 296 s
    FAIL  slack        60 of 61 items passed, 298 s
            fail pending/*: nothing fails under the pending row drb_chip:slack: remove the row
    PASS  clocks       39 of 39 items passed, 522 s
    figures: period_ns=7.407 setup_slack_ns=0.097472 hold_slack_ns=0.062651

The only failure is the pending row itself, which d34628f removes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, worst mode and corner)
     - Run 43
     - Run 44
     - Run 45
   * - setup, register to register
     - met
     - -0.003 ns (``pick_slot[3]``)
     - met
   * - output setup, worst port
     - -0.010 ns (``hout_data[3]``)
     - met
     - met
   * - setup, worst of all
     - -0.010 ns
     - -0.003 ns
     - +0.097 ns
   * - hold
     - +0.063 ns
     - +0.063 ns
     - +0.063 ns
   * - ECO stage's final WNS by the flow's timing
     - -0.234 ns
     - -0.138 ns
     - 0.000 ns
   * - ``hout_clk`` setup of the data at the pins, flow's port report (final stage)
     - -0.028 ns
     - +0.077 ns
     - +0.077 ns

What these runs did not check: the bench, DRC, LVS, IR, power and the other sign-off checks, and the own checks.

Run 46: a bench model counts one MBIST too many
-----------------------------------------------

Run 46 (``make signoff THREADS=12`` of d34628f over run 45's build folder) wrote the GDS and had passed 24 sign-off
checks, slack (60 of 60), bench, coverage, mutants, equivalence, crossings, power and routing among them, when the
gate-level simulation failed one of its 24 runs::

    FAIL  gatesim      23 of 24 items passed, 998 s
            fail final/test=mbist,stuck_macro=u_east.u_retransmit.u_ram,stuck_from_session=4: fails from seed3: BENCH FAIL 533880 ns: STATUS 0x04c after MBIST, expected done and pass

The run with seed 3 (random start values) reported macro 3 failed in the third MBIST of the test, one session before
the stuck cells that the bench model of that macro is told to show from the fourth. The same netlist passes that run
with ``+stuck_from_session=5``, and the RTL bench fails in the same way with 3, so the model had counted a rise of
``A_BIST_EN`` that was no MBIST. It counted every rise, and a short pulse, most likely from the random start values
before the first reset, is enough. The model now counts a session when ``A_BIST_EN`` falls after at least 256 BIST
clocks (80fae56). On the RTL, test=mbist passes with 4 and still fails with 3 and 5. Run 46 was stopped in DRC, 22
minutes into sign-off, so that one ``make signoff`` could run with the mended bench.

Run 47: every check but the record
----------------------------------

Run 47 is ``make signoff THREADS=12`` from a clean clone of 80fae56 over the same build folder. Make kept every stage
through the GDS, which run 46 had written from the same database, and ran the whole sign-off, the own checks and the
views. Every check that judges the design passed, the gate-level simulation with the mended model among them
(24 of 24), and only the record check failed::

    PASS  gatesim      24 of 24 items passed, 880 s
    PASS  lvs          25 of 25 items passed, 3785 s
    PASS  drc          3 of 3 items passed, 8853 s
    FAIL  record       22 of 23 items passed, 0 s
            fail excepted_endpoints: 37878, recorded as 37874 (within 0.02)
    SIGNOFF FAIL drb_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` holds run 41's figures, and every other figure lies within its bar (setup +0.097 ns against
+0.064, 86,321 cells at synthesis against 86,204, 188.0 mW against 187.4). The count of endpoints under exceptions must
match exactly. We compared the timed endpoint lists of the two runs' timing audits, mode by mode at the slow corner:
the endpoints other than antenna diodes are the same (53,709 in shift, 54,182 in func, 54,231 in mbist), and the
difference is the diodes that the router's antenna repair placed, 35 against 27 in shift and 5 against 8 in func and
in mbist. What each exception covers differs only in shift, where the bound on the inputs that the shift constraints
only bound covers 17,260 endpoints against 17,252. ``signoff run ... --only lock,design,corners,parasitics,exceptions,
constrained --record`` on run 47's build folder (run 47a) renewed the record with this layout's figures.

Every own check of run 47 passed: the floorplan check (utilization 54.9% at the floorplan, 8 chains of 2,194 to 2,195
flip-flops), the reset check on the RTL and the netlist, the scan shift through all 8 chains of the final netlist, and
the idle power::

    PASS  idle standard-cell power is 14.0% of full load (10.31 of 73.77 mW, at most 15%)

.. list-table::
   :header-rows: 1

   * - Figure (run 47)
     - Value
   * - setup, worst mode and corner
     - +0.097 ns (func and mbist, slow)
   * - hold, worst mode and corner
     - +0.063 ns (fast)
   * - static IR drop
     - 0.367% VDD, 0.353% VSS
   * - power, test=workload, typical corner
     - 188.0 mW
   * - coverage
     - 98.6% of lines, 96.4% of branches
   * - mutants
     - 27 of 30, and 19 of 20 in control logic
   * - DRC, LVS
     - pass (863 KLayout rules and density; 285,760 instances compared)
