Run 9: post-route repair on sign-off's parasitics
==================================================

Run 9 takes the routed database through the ECO stage of commit 469ddca, which repairs against parasitics
extracted as sign-off extracts them, and then through the final database, the GDS and the timing checks of
``signoff``. Its RTL is that of d2ff966 (the replay and resync fixes), without the clock gates of 5e2d13f.

How it ran
----------

Run 8 was ``make signoff THREADS=8`` from a clean clone of 2bc6775. It was stopped once detailed routing had
finished (03:44), because the new ECO stage had landed and the stages up to routing have the same inputs at both
commits (only ``flow/eco.tcl``, ``flow/forward_ports.tcl``, ``flow/flow.mk`` and the ``Makefile`` differ). Run 9 is
``make signoff THREADS=8`` from a clean clone of 469ddca over a build folder that holds run 8's stages up to
``7_route.odb``, with the input checksums of 469ddca, so make started at the ECO stage.

The first two ECO rounds ran under make. The third (shift-mode hold) stopped with a segmentation fault in OpenSTA's
property lookup on a path end, after the weak-driver step had timed the design again. With the fix of 6cb6395
(the endpoints are collected before any edit), the third round, the mode and port reports, ``final.tcl``, the GDS
steps and ``signoff`` were run by hand in the same folder, with the commands of ``flow/flow.mk``. So run 9 is not a
single ``make signoff``, and the GDS and the whole sign-off were still running when this record was written.

ECO
---

Extracted timing of the routed database, before and after the three rounds (the flow's own reports, slow corner
with the capacitance 12% high, as sign-off reads it)::

    7_route func slow: setup WNS -0.506 ns TNS -52.011 ns at 288 endpoints, ... 36 electrical misses
    7_route shift fast: ... hold WNS -0.048 ns TNS -0.126 ns at 8 endpoints
    7_1_eco: 117 weak drivers, 46 sized up, 37 buffered
    7_1_eco: 11 clock pins with slow edges get a buffer of their own
    7_1_eco: 27 forwarded ports trimmed
    7_eco func slow: setup WNS -0.061 ns TNS -0.101 ns at 3 endpoints, hold WNS 0.000 ns ..., 4 electrical misses
    7_eco shift fast: setup WNS 0.000 ns ..., hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints
    7_eco slow: hout_clk setup slack of the data at the pins 0.195 ns
    7_eco fast: hout_clk hold slack of the data at the pins 0.024 ns

The routed design was worse than run 7's because sign-off's slow corner takes the extracted capacitance 1.12
times, which the flow did not do before 2bc6775. Most misses were weak cells on long routed wires (an o21ai_1 over
193 um, a nand2_1 on 265 fF), which the resizer never saw, since it judges unchanged nets by their placement. The
first round sizes them up or buffers them from the extracted view. The forwarded ports are trimmed from
single-corner measurements on the routed stage, which moved ``hout_data[0]`` from -0.163 ns of setup to a
predicted margin of 0.110 ns.

Sign-off
--------

``signoff run signoff/drb_chip.toml --only parasitics,slack,clocks,electrical,sdc,constrained,exceptions,corners -j 6``
on the final database::

    FAIL  parasitics   0 of 3 items passed, 366 s
            fail slow_1p08V_125C: 83 of 106708 loaded nets have no or partial parasitics (unrouted or open?): eco_drive50144, ...
    FAIL  electrical   28 of 29 items passed, 367 s
            fail pending/*: nothing fails under the pending row drb_chip:electrical: remove the row
    FAIL  slack        57 of 58 items passed, 372 s
            fail pending/*: nothing fails under the pending row drb_chip:slack: remove the row
    OPEN  clocks       33 of 36 items passed, 831 s
            fail slew/func/typ_1p20V_25C: 288.42 ps (at most 150), u_core/u_host/hout_b_q[21]$_DFF_P_/CLK; 6 of 17035 pins over
    PASS  constrained, sdc, exceptions, corners
    figures: setup_slack_ns=0.10189 hold_slack_ns=0.030479

Setup, hold, recovery, removal and the port budgets pass in every mode and corner, and so do slew, capacitance and
fanout. Both would be signed off if the parasitics were whole. They are not: ``insert_buffer`` numbers a buffer and
its new net from one counter, so the netlist declares ``wire eco_drive50144`` beside the instance
``eco_drive50144``. Reading the netlist and the SPEF again with the ECO instances renamed cut the partly annotated
drivers from 83 to 57 (the rest carry the other ECO names), so the clash is the cause, and the nets' timing above
is not fully founded. Commit 642d85b names every ECO net apart from its buffer; it has not run yet.

Six register clock pins still switch in 288 ps at the typical corner. The ECO's clock-edge step buffered 11 pins
whose extracted edge was over 0.15 ns at the slow corner, and these six lie on branch nets of the host queues that
the step did not reach.

DRC
---

The extra rule file with the NW, pSD, Act, Gat, CntB, Seal and Pad rules runs flat on one core and has never
finished on this die (run 7: no verdict after 2 h 40 min). On run 7's layout with the new fill, run by hand with
a timestamp on each statement, its derived layers took 32 minutes, NW.c 13 minutes and Act.c over 2 hours before
it was stopped. The same file on bands of that layout across the die, 200 and 400 um high, took 5.4 and 11.1
minutes in all (Act.c 7 and 12 s), so its time on the whole die grows far faster than the area. With the seal
ring's active removed, Act.c had still not finished after 33 minutes. Every other deck on that layout passed under ``signoff --only drc``:
density, the main rules and the other five extra files, the kit's Pad.fR aside.

The whole ``signoff run`` on run 9's database and GDS then gave, before it was stopped at landing::

    PASS  design, size, placement, antenna, bench, coverage, grid, macros
    ERROR rtl, structure, crossings, equiv, gatesim, power, ir
            error run: yosys exited with 1: .../layout/final.v:393937: ERROR: Failed to detect width for identifier \eco_hold50409!

The same name clash stops Yosys from reading the routed netlist, so every check that reads it could not run.

Not run
-------

LVS, DRC, routing, mutants and the project's own checks on run 9's layout had no result when the work landed. The ECO fix of 642d85b and the clock-gated RTL of 5e2d13f have not been through the
flow.
