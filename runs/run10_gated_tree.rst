Runs 10 to 13: the gated RTL through the tree and routing
=========================================================

Runs 10 and 11 take the clock-gated RTL (5e2d13f, with the host-out fix of 2cc817d) through the flow for the first
time. Runs 12 and 13 try two changes to the clock tree stage on run 10's scan database and are judged at global
route. None of them reached a sign-off verdict before this record was written.

How they ran
------------

Run 10 was ``make cts THREADS=8`` from a clean clone of 2cc817d into an empty build folder. Run 11 is ``make signoff
THREADS=8`` from a clone of the same commit over run 10's folder, so make started at global routing. Its checkout
was moved to f3f49e3 and then 20eb6a5 while detailed routing ran, which changes only ``flow/eco.tcl`` and the
``Makefile`` (the clock-edge step below), so the ECO stage ran with those. Its second ECO round stopped (see below).
The rest of the ECO recipe then ran by hand with the ``flow/eco.tcl`` of 8375f49, and after a second stop
of aa6ad14, with the commands of ``flow/flow.mk``, followed by ``make signoff``, all in the same folder.

Runs 12 and 13 are ``make global-route THREADS=4`` from copies of run 10's folder up to ``4_scan.odb``, with the
tree changes of 5a5b2c0 (run 12), and those plus a buffer distance of 200 um and no ``sg13g2_buf_16`` in the tree
(run 13, not committed).

Port registers against the clock's mean
---------------------------------------

Sign-off holds every register on a port path within 0.5 ns of the mean clock arrival of its clock. With the gates
in place the tree builder puts the gated subtrees well after the free branches, and run 10's tree broke that bar
for two clocks (flow's port report, placement parasitics)::

    5_cts slow: clk_core   13108 registers, mean arrival 3.905 ns;   5 port registers, farthest 1.287 ns from it (bar 0.50) at fault_irq_c2p$_DFF_PN0_/CLK
    5_cts slow: clk_tx_ref   532 registers, mean arrival 3.331 ns;  27 port registers, farthest 0.739 ns from it (bar 0.50) at hout_valid_c2p$_DFF_PN0_/CLK

Over all of clk_core the slow-corner arrivals run from 2.31 to 5.58 ns (10% and 90% at 2.91 and 4.57 ns). The
status-output registers and the reset synchronizer sit on free branches at about 2.6 to 2.8 ns. ``hout_valid_c2p``
was late for another reason: the forwarded group's data registers were assigned to port leaves in the database's
order, so the second ``hout`` leaf fed ``hout_data_func[7]`` and ``hout_valid_c2p`` 650 um apart, and the slow
edge there got a buffer of its own (0.34 ns).

Commit 5a5b2c0 gives each clk_core port register that is early by more than 0.3 ns a buffer chain of its own, as
the receive capture registers have, and takes each group's pads in their order along the edge. Run 12::

    port clocks: fault_irq_c2p$_DFF_PN0_ at 2.612 ns, mean of clk_core 3.897 ns, 9 buffers of 0.146 ns, then 3.922 ns
    6_global_route slow: clk_core   ... 5 port registers, farthest 0.117 ns from it (bar 0.50)
    6_global_route slow: clk_tx_ref ... 27 port registers, farthest 0.371 ns from it (bar 0.50)
    6_global_route fast: clk_core 0.020 ns, clk_tx_ref 0.208 ns

Run 11 kept run 10's tree, so its port registers still miss the bar.

Slow clock pins
---------------

Run 9 left 6 register clock pins at 288 ps against 150 ps. All six sat on a branch net where the ECO's clock-edge
step had buffered one other pin: ``insert_buffer`` drops the extracted parasitics of the net it changes, so the
remaining pins of that net then read a fast edge. Commit f3f49e3 lists the slow pins before buffering any. On run
9's routed stage the step finds 28 pins over 0.15 ns instead of 11, and in run 11's first round it buffered 24.

ECO rounds of run 11
--------------------

::

    7_route func slow: setup WNS -0.826 ns TNS -19.867 ns at 78 endpoints, hold WNS -0.084 ns ..., 53 electrical misses
    7_1_eco: 87 weak drivers, 7 sized up, 46 buffered
    7_1_eco: 24 clock pins with slow edges get a buffer of their own
    7_1_eco: 25 forwarded ports trimmed
    7_1_eco repaired slow: setup WNS -0.328 ns TNS -2.450 ns, hold WNS 0.000 ns TNS 0.000 ns
    7_2_eco extracted slow: setup WNS -1.061 ns TNS -5.568 ns, hold WNS 0.000 ns TNS 0.000 ns
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The first round's setup repair strung 31 ``rebuffer`` cells in series on the path from ``u_core/duplicate`` to
the event counter ``u_regs/counter[98]``, which looked fine on placement parasitics and read -1.06 ns once
extracted. The MBIST round's repair then removed a buffer on the routed stage, and the incremental global router
stopped on it. Commit 8375f49 removes rebuffer chains of four or more cells before each round and lets the MBIST
round repair without buffer removal. With it the MBIST round removed 114 chained buffers and repaired to -0.376 ns
(the flow's estimate before routing). The shift round then removed 97 buffers that the MBIST round had just placed,
with no setup repair after it, and stopped on a path pin without a net. Commit aa6ad14 keeps chains in the shift
round and skips such pins. With it the shift round and the final database ran::

    7_eco func slow: setup WNS -0.823 ns TNS -3.910 ns at 12 endpoints, hold WNS 0.000 ns ..., 9 electrical misses
    7_eco shift slow: setup WNS -0.560 ns TNS -0.748 ns at 2 endpoints, hold WNS 0.000 ns ...
    final slow: hout_clk setup slack of the data at the pins -0.014 ns
    final fast: hout_clk hold slack of the data at the pins 0.056 ns
    final fast: clk_core   13108 registers, mean arrival 1.595 ns;   5 port registers, farthest 0.595 ns from it (bar 0.50)

The worst paths run from ``u_core/skipped`` and ``u_core/duplicate`` through an event counter's ripple carry into
``u_regs/counter[77]``, and the MBIST round's repair, now without buffer removal, strung a new chain of 18
``rebuffer`` cells on the first of them. Removing chains does not stop repair from building them again, so the
counters' carry (or repair that only sizes in the routed rounds) is the next fix. The idle-power check ran by hand on run 11's final database, outside ``make signoff`` (two ``signoff --only
power`` runs, then ``scripts/check_idle_power.py``)::

    test=idle     53.5 mW in all, macros 0.00127, pads 39.92, cells 13.58 mW over 20000 ns (mode func, corner typ_1p20V_25C)
    test=workload 189.6 mW in all, macros 1.415, pads 114.7, cells 73.56 mW over 40000 ns (mode func, corner typ_1p20V_25C)
    FAIL  idle standard-cell power is 18.5% of full load (13.58 of 73.56 mW, at most 15%)

Run 7, without the clock gates, had 56.9%. The whole ``signoff`` run on run 11's GDS was still running when
this record was written. Of its first checks, design, size, bench, placement and antenna passed, and structure and
equivalence passed every item of their own, failing only on the pending rows that run 9's naming clash had left::

    FAIL  structure    7 of 8 items passed, 83 s
            fail pending/*: nothing fails under the pending row drb_chip:structure: remove the row
    FAIL  equiv        6 of 7 items passed, 234 s
            fail pending/*: nothing fails under the pending row drb_chip:equiv: remove the row
            note: compared only with scan_en = 0

The layout picture in ``runs/drb_chip_final.png`` was run 11's GDS (replaced by later runs).

Clock-tree power (run 13)
-------------------------

The free trunks of clk_core and clk_tx_ref are repeated every 100 um with ``sg13g2_buf_16``. Run 13 builds the
tree with a buffer distance of 200 um from ``sg13g2_buf_2``, ``_4`` and ``_8``. OpenROAD's power on the tree
databases, with the data held still and each gated subtree at the fraction of cycles its gate was open in the
bench's idle and workload runs (typical corner, pads and macros included), gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - clk_core free tree, idle (mW)
     - 5.53
     - 3.57
   * - clk_tx_ref free tree, idle (mW)
     - 3.15
     - 1.86
   * - Total, idle (mW)
     - 50.3
     - 46.8
   * - Total, workload (mW)
     - 107.3
     - 92.9
   * - Setup WNS at the tree, slow (ns)
     - -0.184
     - 0.000
   * - Setup WNS at global route, slow (ns)
     - -0.583
     - -0.389
   * - clk_tx_ref port registers from the mean, slow (ns)
     - 0.371
     - 0.501
   * - Standard-cell area at global route (mm2)
     - 2.038
     - 1.946

The smaller tree saves power in both runs, so the idle fraction hardly moves on this estimate, and its transmit
port registers stand at the 0.5 ns bar at global route. It is not committed. Both estimates charge about 11 mW to
``sg13g2_buf_1`` cells that toggle only because OpenROAD gives unannotated register outputs a default activity, so
they do not stand in for the idle-power check, which needs the routed layout and the bench's activity.

Not run
-------

Runs 12 and 13 stop at global routing. Run 11 had no sign-off result, no DRC, LVS or own checks when this was
written. The bench's wrap sweep and the retransmit fix of 2973c2e came after run 11's RTL, so none of these runs
contains them.
