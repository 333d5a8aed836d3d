Runs 30 to 32: shift-mode hold, the counters and the gate balance
=================================================================

Run 29 stopped at global route because the tree stage's shift-mode hold repair had put about 9 ns of delay cells on
the core-to-transmit FIFO crossing. Run 30 took run 29's trimmed tree (``5_2_cts_trim.odb`` of 3179a0a, made with 8
threads) through the changed hold repair and global route, by hand with the flow's scripts. Run 31 is the closing
``make signoff THREADS=12`` from a clean clone with an empty build folder, and run 32 takes run 31's placement
through a corrected gate balance.

Run 30: shift-mode hold
-----------------------

In shift every domain runs on ``clk_core``, so a crossing is a ``clk_core`` path with 40 ns of setup room, and
``repair_timing -hold`` puts its cells where most endpoints share them. flow/shift_hold.tcl now finds each domain's
registers by following its tree from its test mux (from the pad for ``clk_core``, never through a clock mux's
``A1`` input, which is ``clk_core`` itself), then bounds the crossings with the functional ``set_max_delay`` values
and the paths inside a domain at its functional period. The repair keeps setup at or above the worst slack it
starts from, so it can no longer spend the room that the functional modes need.

Two earlier tries in the same session went wrong and were dropped. A generated clock on each test mux output gave
-4.43 ns hold and -10.19 ns setup before any repair, because with both corners loaded the generated clocks' latency
mixes the corners. The first register search passed the host queues' port-A muxes through ``A1``, which put the
host-out read registers in the ``clk_core`` set; its bound inside ``clk_core`` then read -0.75 ns on an MBIST path
and let the repair take crossing slack down to that figure.

On run 29's trimmed tree, with placement parasitics and the functional constraints:

=========================================  ===================  ======================
Shift hold repair                          func setup WNS (ns)  shift hold after (ns)
=========================================  ===================  ======================
none (``5_2_cts_trim``)                    -0.08                -2.69
as in run 29 (shift constraints only)      -4.62                +0.05
functional bounds kept (267d87c)           -0.08                +0.05
=========================================  ===================  ======================

Global route then had no overflow in its first route (22.4% of the resources), but it did not close::

       0* | ... |   -3.516 |  ...  | u_core\/u_west\/u_retransmit\/replay_count\[2\]$_DFFE_PN0P_/D
    3400* | ... |   -0.752 |  ...  | u_core\/u_regs\/counter\[176\]$_DFFE_PN0P_/D
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The repair ran 3,400 passes on the event counters (937 cells sized up, 463 buffers, then 202 hold buffers) and the
incremental route that followed ended congested, as in run 29. A rerun with ``-allow_congestion`` to find the
congested region stopped before writing a report or database, so where the incremental route overflowed is not
known.

The counter paths start at the event registers, such as ``u_core/duplicate``, whose clock arrives 6.19 ns after the
``clk_core`` pin at the slow corner, and end at a counter behind its own gate, clocked at 4.72 ns. Synthesis folded
the event into the 32-bit increment as its carry-in, so the whole carry chain lay behind 1.5 ns of skew (+0.08 ns
with placement parasitics, -0.75 ns on global routes; run 28's global route also ended on a counter bit). The
counter's gate passes a clock only with the event, so the register now steps on every clock it gets and the event
stays off the chain (8b5e050; bench 20 of 20, mutants 27 of 30 with the same four survivors as before). Global route
now routes the repaired placement again in full when the incremental route ends congested, and keeps the database
if that also fails (b31c82e).

Run 31: the closing run
-----------------------

Run 31 is ``make signoff THREADS=12`` from a clean clone of 8b5e050 with an empty build folder. It was stopped once at
global route to take in b31c82e (the full route after a congested incremental one), and ``make signoff`` then went on
over the same build folder from global route; every stage before it is that of 8b5e050. Synthesis gave 84,885 cells
and the floorplan 54.5%.

The shift-mode hold repair behaved as in run 30 (-2.49 ns to +0.05 ns, 457 delay cells, functional setup unchanged),
but the tree stage itself ended at -0.667 ns of setup (run 29's tree, with 8 threads: 0.000 ns). Global route's
incremental route ended congested again, and the full route that b31c82e adds then routed the repaired placement
with no overflow (22.2% of the resources used). Detailed routing ended with no violation and no antenna.

======================  =========  ===========  ============================
Stage (slow corner)     WNS (ns)   TNS (ns)     Worst endpoint
======================  =========  ===========  ============================
tree                    -0.667     -117.8       ``u_west/u_retransmit/replay_index[1]``
global route            -0.886     -125.4       ``u_west/u_retransmit/replay_index[1]``
routed, extracted       -0.710     -114.4       (294 endpoints)
======================  =========  ===========  ============================

The ECO stage stopped in its first round. The setup repair removed buffers on the routed database, and at the 14th
removal the incremental router stopped::

       140* |      14 |      24 |       48 |      0 |    19 |    +0.0% |   -0.618 | ...
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Run 11's MBIST round had stopped the same way, and since then only the flow round removed buffers. The flow round now
repairs without removing any (c4af0e8). Run 31 went no further: no final database, GDS or sign-off check exists for
it.

The worst paths start at registers with chip-wide fan-out, ``u_core/mbist_active`` and the core reset synchronizer's
``stage2``, whose clock arrives 6.31 ns after the ``clk_core`` pin at the slow corner, and end at registers behind the
retransmit engine's gate at 4.74 ns. Both registers sit on small leaves of the free tree that arrived early (3.4 to
3.6 ns), and flow/gate_balance.tcl delayed them towards the clock's mean of 5.35 ns with three delay cells. Those cells
took up to 0.8 ns each against the 0.62 ns step it assumes, and its correction can only add buffers, so such leaves
ended up to 0.78 ns past the mean, and the mean itself rose to 5.65 ns once the early groups had moved.

Run 32: the gate balance corrected
----------------------------------

flow/gate_balance.tcl now sizes each chain's delay cells from the step that its trial measured, takes delay cells out
where a chain overshoots, and runs a second round against the clock's mean after the first. A group of up to 8
registers also keeps 0.3 ns of setup slack on the paths that it launches, so the small leaves that hold
``mbist_active`` and the reset synchronizer stay early enough for their chip-wide paths, while large gated groups are
balanced as before. Run 32 took run 31's scan-stitched placement through the changed tree stage and global route
with ``make global-route THREADS=8`` in a clone whose build folder held run 31's stages up to scan (c08637b), then
on with ``make eco THREADS=8`` after c4af0e8.

=========================  ===========================  ===========================
Stage (slow corner)        Run 31 (before)              Run 32 (c08637b)
=========================  ===========================  ===========================
``clk_core`` mean          5.348 to 5.654 ns            5.348 to 5.778 ns
tree, setup                -0.667 ns, TNS -117.8 ns     0.000 ns
tree, hold (slow)          0.000 ns                     -0.701 ns, TNS -4.5 ns
global route, setup        -0.886 ns, TNS -125.4 ns     -0.480 ns, TNS -70.2 ns
global route, hold         -0.055 ns                    -0.065 ns
overflow                   none, after a full reroute   none
routed, extracted, setup   -0.710 ns at 294 endpoints   -0.409 ns at 129 endpoints
routed, shift hold         -0.380 ns                    -0.554 ns
router violations          0                            0
after the ECO stage        (stopped, GRT-0703)          -0.076 ns at 14 endpoints
=========================  ===========================  ===========================

The ECO stage, with the flow round's setup repair now keeping its buffers, took the extracted setup from -0.409 ns to
-0.057 ns in its first round, and the MBIST and shift rounds left it there. Extracted, in each mode and corner alone::

    7_eco func slow: setup WNS -0.076 ns TNS -0.388 ns at 14 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints
    7_eco shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS 0.000 ns TNS 0.000 ns at 0 endpoints
    7_eco: 0 shift-mode hold endpoints left short

Every hold check is met in every mode and corner, and the 14 setup endpoints (``dlv_a_word``, ``replay_index``,
``dest_owned``, ``slot_state``) miss by 0.08 ns at most. The forwarded ports keep 0.029 ns (``hout_clk``) to 0.171 ns
of setup at the pins and 0.080 ns of hold.

The correction is not exact: some leaves still end up to 1 ns past the mean, since the buffers' step in a chain is
larger than the 0.09 ns that the script assumes. The worst path at global route is now the west and east link
monitors' ``window_timer`` to ``own_fault`` and ``reported``.

Sign-off of run 32's layout
---------------------------

``make gds THREADS=8`` then built the final database and the GDS (picture ``runs/run32_final.png``), and
``signoff run --only`` judged every layout and timing check but DRC, LVS, power and IR on it::

    PASS  slack        60 of 60 items passed, 280 s
    PASS  electrical   28 of 28 items passed, 276 s
    PASS  routing      5 of 5 items passed, 573 s
    figures: synth_cells=84862 ... setup_slack_ns=0.048494 hold_slack_ns=0.05241 timed_endpoints=1.6036e+05
    SIGNOFF PARTIAL drb_chip (not signed off): 17 passed; not run: bench, coverage, mutants, gatesim, equiv, rtl,
      crossings, frozen, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Sign-off's own extraction reads the setup 0.12 ns better than the flow's (+0.048 ns against -0.076 ns), as in run 28.
All 17 checks that ran passed: lock, design, size, structure, placement, macros, grid, routing, antenna, parasitics,
corners, slack, clocks, electrical, sdc, constrained and exceptions. This is not a sign-off of the design: the layout
was built over run 31's stages in a kept build folder, not by one ``make signoff`` from a clean checkout, and DRC,
LVS and the function checks on its netlist are listed below as far as they ran.

A second ``--only`` run judged the function checks, power and IR on the same database:

=============  ====================================================================================
Check          Result
=============  ====================================================================================
bench          pass, 20 of 20
gatesim        pass, 24 of 24 (the bench on the synthesized and the final netlist)
equiv          pass, 6 of 6
crossings      fail, 36 of 39: the new ``answer_newer`` synchronizer of both transmit ports was not
               listed, and an entry still named ``hout_b_bist_en``, which the shared march controller
               removed. With both mended in signoff/drb_chip.crossings.toml, a third run passed 40 of 40.
power          pass, 189.7 mW in the workload window at the typical corner
ir             pass, 0.36% worst drop
goals          fail only because that run measured no die area (the size check was not in it)
=============  ====================================================================================

The own checks on the final netlist: ``make check-scan-shift`` passes (8 chains of 2,187 to 2,188 flip-flops) and
``scripts/check_icarus.sh build/drb_chip/final.v`` passes (no x or z on any output after reset). A first try of
both, started in the same second as the second sign-off run, reported the netlist and the chain list missing
although both files were there; each passed when run again alone, and the cause was not found. DRC, LVS,
coverage and mutants were not run on this layout (coverage and mutants passed on the same RTL, 8b5e050).

``make check-idle-power`` fails on run 32::

    FAIL  idle standard-cell power is 15.7% of full load (11.87 of 75.45 mW, at most 15%)

Run 24 had 9.16 of 70.95 mW (12.9%). Summed by instance name from the idle power run's own per-instance table,
the gate balance's chains (``gate_delay_*``, 1,459 cells) take 3.20 mW of the 11.87 mW, the tree buffers 4.30 mW and
the flip-flops 3.02 mW. The corrected gate balance builds its chains from more ``sg13g2_buf_1`` (up to 10 a leaf)
than before (run 31: 1,012 chain cells), and the chains on free-tree leaves switch at idle, so they are the likely
cause; run 24's share was not measured the same way, and the round's RTL was not measured apart. This is a miss
against the specification's 15%, open for the next run.
