Runs 34 to 36: the park limit and lifted wrap round
==================================================

Run 34 is ``make signoff THREADS=12`` of bb1bca5 from a clean clone with an empty build folder: the RTL of the park
limit and lifted wrap round (6db2c0c) with the gate balance of run 33 (357c31a). It was stopped in global route.
Run 35 is the same command on 13ebabf, which adds the removal of rebuffer chains that run 34 showed to be needed,
and run 36 the same on ed622f0, whose link monitor takes the adders off the path that held runs 34 and 35.

Run 34
------

Synthesis gave 86,125 cells (3,385,346 um2 with the macros and pads; run 31: 84,885), and the floorplan 54.9% of the
core, inside the band of 53% +/- 2. Placement ended at -0.07 ns with ideal clocks, and the scan chains at 2,194 and
2,195 flip-flops.

The tree stage made 29 shared chains and kept 108 gates and leaves on their own, 463 chain cells in all, and ended
at::

    5_1_cts slow: setup WNS -0.591 ns TNS -34.8 ns, hold WNS 0.000 ns TNS 0.0 ns

Its worst path ran from ``u_core/u_west/u_link_monitor/window_timer[1]``, behind the link monitor's gate at 5.77 ns,
to ``u_core/u_west/own_fault`` on a free-tree leaf, and 1.6 ns of it was a string of 14 ``rebuffer`` cells
(``sg13g2_buf_1``) that the repair had put in series. The tree stage had left 360 rebuffer cells, in chains of up to
52 (run 32's tree: 38, none longer than 2). Global route's repair then stalled::

    2981* | 100 | 617 | 325 | 0 | 267 | +0.2% | -1.502 | -68.2 | -12.1 | 1384 | u_core\/u_west\/own_fault$_DFFE_P
    final | 100 | 646 | 325 | 0 | 270 | +0.2% | -1.502 | -64.8 | -11.5 |   61 | u_core\/u_west\/own_fault$_DFFE_P

and its hold repair started at -1.366 ns on 472 endpoints. The run was stopped there. The ECO stage already took
out chains of four or more before each setup round (run 11), but the tree and global-route stages did not.

On run 34's trimmed tree, by hand with the flow's constraints and placement parasitics, taking out the 221 cells in
chains of four or more moved setup from -1.40 to -0.71 ns, and ``repair_timing -setup`` after that reached
-0.57 ns with TNS -1.45 ns (before: -61.2 ns). flow/rebuffer_chains.tcl now does this after the setup repair of the
tree and global-route stages, followed by a second repair, and the ECO stage uses the same procedure (13ebabf).

A second change was tried on the same placement, with 8 threads, and dropped: a group of a few registers was let move
later than its launch margin when the paths it captures were worse. The tree stage ended at the same -0.591 ns, with
TNS -54.5 ns.

=========================  ==============  ==============
Tree stage of run 34's      setup WNS (ns)  TNS (ns)
placement
=========================  ==============  ==============
as run (357c31a)           -0.591          -34.8
capture-aware groups       -0.591          -54.5
=========================  ==============  ==============

Not run on run 34: routing, the ECO stage, GDS and every sign-off check after the bench, coverage and mutants of its
RTL (run in CI form on 357c31a: bench 20 of 20, coverage 98.3% of lines and 96.1% of branches by the pin-level bench,
mutants 27 of 30 and 19 of 20).

Run 35
------

Run 35 placed exactly as run 34 (same figures at every stage up to the scan chains). The tree stage took out 221
rebuffer cells and ended at::

    5_1_cts: 221 buffers of rebuffer chains removed
    5_1_cts slow: setup WNS -0.537 ns TNS -10.7 ns, hold WNS 0.000 ns TNS 0.0 ns

and the shift-mode hold repair started from -0.62 ns of setup in its bounds, against -1.40 ns in run 34. Global
route's setup repair still ended on the same endpoint::

    final | 39 | 626 | 342 | 0 | 228 | +0.2% | -1.187 | -63.0 | -9.7 | 90 | u_core\/u_west\/own_fault$_DFFE_PN1P_/D

and the removal of its 51 chained rebuffer cells inside the incremental route then stopped the stage::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (167, 321) usage=65535 limit=2800

Global route now leaves its chains to the ECO stage (a5a6e43). Run 35 went on by hand over its own stages with that
global route and was stopped in it when run 36 started; its repair again ended at -1.187 ns.

The path into ``own_fault`` starts at ``window_timer`` behind the link monitor's gate (5.50 ns nominal at the slow
corner) and ends on a free-tree leaf (5.02 ns), and the 5% OCV on both branches of a tree about 5.5 ns deep turns
that into a full nanosecond at the tree stage. The logic ran through the 17-bit add and compare of ``window_end`` and
the 9-bit add and compare of ``errors_reached``. ed622f0 compares each count with its limit less one, which is a
register setting, and chooses the ended window last; yosys ``equiv_induct`` proves the old and new link monitor
equal, and the bench passes. A trial on run 34's placement that also started chains in the gate balance's second
round for groups within the slack of the first mean (8 more chains) left the tree stage at -0.537 ns (TNS
-11.3 ns) and was dropped.

Run 36
------

Run 36 is ``make signoff THREADS=12`` of ed622f0 from a clean clone with an empty build folder, started after the
records above. Synthesis gave 86,227 cells, the floorplan 54.9%, placement -0.18 ns with ideal clocks. The tree stage
took out 35 chained rebuffer cells, made 41 shared chains and kept 119 gates and leaves on their own (605 chain cells),
and closed::

    5_1_cts: 35 buffers of rebuffer chains removed
    5_1_cts slow: setup WNS 0.000 ns TNS 0.0 ns, hold WNS 0.000 ns TNS 0.0 ns
    5_1_cts fast: setup WNS 0.000 ns TNS 0.0 ns, hold WNS 0.000 ns TNS 0.0 ns

The shift-mode hold repair kept setup at 0.00 ns in its bounds. By flow/power_estimate.tcl on the trimmed tree,
with run 32's idle and workload activity as in run 33, the chains take 1.481 mW at idle and the standard cells
10.223 of 72.891 mW, 14.0% of full load. Global route's setup repair ended at::

    final | 11 | 503 | 227 | 0 | 229 | +0.1% | -0.676 | -65.6 | -15.6 | 30 | u_core\/u_west\/u_retransmit\/acked\[3\]$_DFFE_PN0P_/

against run 32's -0.480 ns (TNS -70.2 ns), which its ECO stage took to -0.076 ns and sign-off to +0.048 ns. The
hold repair then started on 1,578 endpoints, and the stage ended with no overflow at::

    6_global_route slow: setup WNS -0.662 ns TNS -60.4 ns, hold WNS 0.000 ns TNS 0.0 ns
    6_global_route fast: setup WNS 0.000 ns TNS 0.0 ns, hold WNS 0.000 ns TNS 0.0 ns

Detailed routing ended clean (0 violations, 0 antenna violations), and the flow's extracted timing of the routed
database read::

    7_route func slow: setup WNS -0.670 ns TNS -21.536 ns at 143 endpoints, hold WNS -0.261 ns TNS -0.392 ns at 4 endpoints
    7_route func fast: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.083 ns TNS -1.031 ns at 37 endpoints
    7_route shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.740 ns TNS -4.842 ns at 12 endpoints

(run 32 routed: -0.409 ns at 129 endpoints). The ECO stage took out 20 chained rebuffer cells and ended, by the
flow's timing of each mode and corner alone, at::

    7_eco func slow: setup WNS -0.144 ns TNS -0.402 ns at 9 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints
    7_eco func fast: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints
    7_eco shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.256 ns TNS -0.577 ns at 3 endpoints

(run 32: -0.076 ns at 14 endpoints with every hold met, and sign-off read +0.048 ns on it). The mbist mode reads as
func. Its setup endpoints are the east reorder engine's ``header_slot`` and ``pick_slot`` (-0.14 to -0.01 ns), behind
the park-limit pick that this round changed, and the west retransmit engine's ``acked`` (-0.02 to 0.00 ns). The shift
hold endpoints are ``hb_base[2]``, ``hb_base[5]`` and ``hb_base[4]`` of the west transmit port (-0.26 to -0.14 ns). ``signoff --only`` with the layout and timing checks (lock, design, size, placement, structure, antenna, grid, macros,
parasitics, electrical, corners, slack, exceptions, clocks, sdc, constrained, routing) on its final database, with an
``--out`` of its own while ``make signoff`` went on writing the GDS, passed 15 of the 17::

    FAIL  electrical   25 of 28 items passed, 289 s
            fail slew/func/slow_1p08V_125C: 34 pins over; worst ANTENNA_431/A 2.782 ns (at most 2.507), place47093/A 2.782 ns (at most 2.507)
    FAIL  slack        59 of 60 items passed, 292 s
            fail hold/shift/slow_1p08V_125C: -0.10361 ns (at least 0), u_core/u_west/u_tx_port/u_fifo/storage[230]$_DFFE_PN0P_/Q to u_core/u_west/u_tx_port/hb_base[2]$_DFFE_PN0P_/D; 3 of 36450 endpoints miss, by 0.2121 ns in all
    figures: ... setup_slack_ns=0.063472 hold_slack_ns=-0.10361 timed_endpoints=1.6089e+05 ...

Setup passes in every mode and corner (+0.063 ns), so the flow's -0.144 ns was pessimistic, as in run 32. Two items
fail: shift-mode hold at the slow corner at the three ``hb_base`` endpoints that the flow also showed, and the slew of
one net at the slow corner, whose 34 loads (a placement buffer and an antenna diode among them) see 2.78 ns against
2.51 ns in every mode. The rest of ``make signoff`` (DRC, LVS, power, IR and the function checks on the netlists) had
not ended when these lines were written. The GDS picture of run 36 is ``run36_final.png`` and its placement
``drb_chip_placed.png``.
