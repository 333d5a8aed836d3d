# Roseroot-DRB

Roseroot-DRB is a full chip in IHP SG13G2 that bridges one avionics module onto two counter-rotating rings. Ring A
runs west to east and ring B east to west. The chip deframes and checks both rings, cuts passing frames through in a
few core cycles, delivers local frames to the host in sequence with no duplicate, and wraps a side whose link fails,
replaying the frames that the neighbor may have lost onto the other ring. It has seven kit SRAMs with memory BIST,
scan, and 88 pads, and its core runs at 135 MHz.

![Routed and filled chip, run 24 (release 1.0.1)](runs/drb_chip_final.png)

The specification is in [doc/interface.rst](doc/interface.rst) (pins, symbols, registers, rules seen from outside) and
[doc/plan.rst](doc/plan.rst) (the plan, with floorplan and clocking). [doc/integration.rst](doc/integration.rst) has
the hand-off notes, [doc/pinout.rst](doc/pinout.rst) the pinout and bond table, [doc/results.rst](doc/results.rst)
the results at every corner and mode, and [doc/design_review.rst](doc/design_review.rst) the review findings with the
tests that cover them. [runs/](runs/) keeps the table of runs and a record of each run that decided something.

## Toward release 1.1

The main branch after release 1.0.1 carries three RTL rounds, the straps of every core supply pad and new port
constraints. **It is not signed off**: no `make signoff` on this RTL has ended in `SIGNOFF PASS`, and release 1.0.1
stays the signed-off release. Run 42, one `make signoff THREADS=12` of the last RTL from an empty build folder, routed
clean but ended 0.221 ns short of setup by sign-off. Runs 43 to 45 reran its ECO stage, and run 45 passed sign-off's
slack, electrical and clocks checks (setup +0.097 ns, hold +0.063 ns). The layout of the RTL before the two replay
mends (runs 36 to 41) is described below (runs/run44_eco_skew.rst, runs/run42_replay_round.rst, runs/run37_eco.rst).

What changed since release 1.0.1, each with its reason (Roseroot-DRB design review, sections Findings of the
protocol models, Review of the protocol round, and Review of the reset and replay round):

* RESTART and RESTART_ACK (model case C5). The two ends of a link restarted their frame counts at different moments,
  so a sender could retire a frame that was still on the link. A side whose receiver comes up now sends RESTART and
  restarts its sent count there, the far end restarts its received count on it and answers, and nothing is retired
  until the answer. A second RESTART that arrives before the answer to the first has left withdraws that answer, so
  only the second is answered, unless it reaches the receive pins less than 150 ns before the answer leaves, and then
  both are answered (interface specification, rule 3 of the count restart).
* The chip reset is a fault of each receiver's own, so LINK_DOWN goes out before any heartbeat after a reset and a
  neighbor that stayed up wraps and restarts its count. Before, it matched our restarted count against its old one
  and could retire its whole history. The wrap pins are 1 from reset, so a reset raises no interrupt.
  model/ring.m checks the rule with a reset of its middle node (run `ring_reset`).
* Late resync copies (second review, case 4). The filter keeps the distance to the last resync frame up to 16
  numbers, so every copy that a replay across a failed link can bring is dropped. model/seqtable.m checks it.
* Replay under load (second review, case 3). A replay that falls 16 frames behind loses the oldest frames it has not
  read, the chip counts them in `CNT_LOST_WEST` and `CNT_LOST_EAST` and sets `IRQ.replay_lost`. A replay now takes
  its frames out of the history, so a later wrap never sends them again.
* A bad frame that the chip forwards leaves at its header length, filled with zero words and ended with the inverse
  CRC, so no node downstream counts a link error for it. A header with a length above 16 is neither forwarded nor
  delivered.
* The park limit skips exactly one gap for each frame parked above 12, oldest parked first, in parking order. It
  counts only frames that wait behind a gap: an in-order frame is queued behind pending releases of its key, and a
  parked frame leaves the count as soon as the filter decides its release, which the release bus announces to both
  engines. The oldest parked frame is taken even when an earlier skip of its key left it parked behind a new gap.
* A forced wrap that is lifted while its replay runs bounds the replay at the frames already whole in the history, so
  the frames that the side sends afterwards are not copied onto the other ring (the ring model's forced wrap does the
  same).
* A side that wraps again while such a bounded replay runs extends it from the bound, so the frames it has replayed
  are not sent a second time. A history place taken in the cycle in which the replay reads a frame's last word no
  longer loses that frame, which leaves whole, and it counts in `CNT_REPLAY` (design review, section Second wrap
  after a lift, and the last word).
* The ring receive ports are timed for data 0.5 to 6.0 ns after their clock, which covers a Roseroot transmitter
  (1.0 to 5.5 ns) with 0.5 ns of board skew, and the SPI inputs from the falling edge of `spi_sck`.
* flow/pdn.tcl straps the north and south core supply pads to the core ring too, in pieces of at most 28 um (the kit's
  slit rule for TopMetal wider than 30 um), and `[power] sources` feeds the IR check at all eight pads. On release
  1.0.1's RTL the drop fell to 0.350% on VDD and 0.323% on VSS, against 0.637% and 0.564% (run 25, single straps).
* The bench runs each test in a process of its own, which keeps the C++ build of the bench near three minutes.
* `make signoff` takes `SIGNOFF_FLAGS`, so that one run can be judged under the release bars.
* The event counters step on every clock that their gate passes, so the event no longer rides the 32-bit carry chain
  (runs/run30_shift_hold.rst).
* Flow: the tree stage's shift-mode hold repair keeps the functional crossing bounds, global route routes the
  repaired placement again in full when the incremental route ends congested, and the gate balance corrects its
  chains from measured steps and leaves small groups of launching registers early enough for their paths. Its
  chains are made of delay cells with at most two buffers, and the leaves of each register-only subtree of a free
  tree share one chain ahead of it, which took the chains' idle power from 3.19 to 1.29 mW on run 32's placement
  (runs/run33_gate_power.rst).
* ECO stage: a shift-mode hold path whose endpoint has no setup room left gets its delay on the first gate behind
  its launching register, the rounds after the flow round size or buffer the drivers that its routing loaded past
  the slew limit, and a last MBIST round repairs the setup that the shift round's routing took back
  (runs/run37_eco.rst).

What has been run and what has not. On the RTL of the last round, with the two replay mends (e3771e0) and the bench
of 17bb09b: the bench passes every run, coverage is 98.6% of lines and 96.4% of branches by the pin-level bench
alone, and the mutant check catches 27 of 30 over all modules and 19 of 20 in control logic with both benches (24 of
30 and 17 of 20 by the pin-level bench alone, where a release needs 26 of 30), with the same four survivors as before
the round. Its
synthesis puts the floorplan at 54.9% (band 51% to 55%). The models passed `make model` and `make counterexamples`
before the round, and `ring_broadcast`, the run with a forced wrap, passed again after the lift bound
(model/README.rst).

The layout of the last RTL: run 42 (e3771e0, with 52212c6 from global route) routed clean with no overflow, and
sign-off's slack and electrical checks on its final database gave setup -0.221 ns at the slow corner in func and
mbist (8 endpoints, `slot_state` to `pick_slot` and `header_slot` of the west reorder engine, 45 gates deep) and
output setup -0.016 ns at `hout_data[3]`, with hold +0.063 ns and no electrical miss. It was stopped while it wrote
the GDS, so the other checks were not run on it. Global route's setup repair no longer removes buffers, which had
ended its first attempt with GRT-0228 inside the incremental router. The ECO stage's flow round now gives a register
that misses setup a delay cell on its clock pin where the paths it launches and its own hold have room (flow/eco.tcl,
Useful skew). Run 43, that ECO stage on run 42's routed database in a copy of its build folder, met setup and hold on
every register-to-register path by sign-off's slack check, and missed output setup at `hout_data[3]` by 0.010 ns
against its forwarded clock; electrical passed, and no other check was run on it. The ECO stage's flow round had
buffered the clock pins of two registers that launch `hout_data` after the forwarded ports' window was measured. It
now leaves the 27 registers that launch forwarded ports to the tree, and gives a second delay cell to a register that
was 0.4 ns short or worse at the routed stage where both sides have room for it (flow/eco.tcl, Registers that launch
forwarded ports, and Useful skew). Run 45, the ECO stage of d34628f on run 42's routed database, passed sign-off's
slack check with setup +0.097 ns and hold +0.063 ns over every mode and corner, and its electrical and clocks checks;
no other check was run on it (runs/run44_eco_skew.rst).

The layout of the RTL before the replay mends: run 36 (runs/run34_closing.rst) closed the tree stage (0.000 ns setup and hold), ended global
route at -0.662 ns with no overflow and every hold met, and routed clean (0 violations, 0 antennas) at -0.670 ns of
extracted setup. Sign-off's layout and timing checks on its final database passed 15 of 17. Shift-mode hold at the
slow corner (-0.104 ns at 3 endpoints of the west transmit port's `hb_base`) and the slew of one net at the slow
corner (2.78 ns against 2.51 ns) failed, both left by the ECO stage. The ECO stage now delays a short shift-mode path
on the first gate behind its launching register where the endpoint's own setup slack runs out, sizes or buffers
weak drivers that the flow round's routing loaded, and ends with a second MBIST round that sizes, and buffers drivers
other than buffers, on the paths that end short after the shift round's routing (flow/eco.tcl, flow/flow.mk).
Runs 37 to 41 tried those steps on run 36's routing, in a copy of its build folder. Run 41 (6dfdc6f), whose last
round ran on run 38's shift-round database, passed sign-off's timing and electrical checks on its final database:
setup +0.064 ns and hold +0.019 ns over every mode and corner, and no slew, capacitance or fanout miss. On run 37's
final database, which differs from run 41's in the ECO cells alone, every sign-off check but electrical and record
passed, DRC and LVS among them, and `make check-idle-power` read 14.2% of full load (10.4 of 73.16 mW). The record
check failed against run 24's figures in `runs/signoff.csv` (4% more cells at synthesis, 2.5% more wire). The whole
`make signoff THREADS=12 SIGNOFF_FLAGS=--record` on run 41's build folder passed 27 checks, LVS, IR, power,
gate-level simulation, equivalence and crossings among them, and every own check (idle power 14.2% of full load,
chains of 2,194 and 2,195 flip-flops, scan shift and the reset check on the final netlist), but the `signoff`
process was killed for memory in its last DRC deck. `signoff run --only drc` on run 41's GDS, run alone afterwards,
passed (9,703 s), so of run 41's checks only goals and record have no verdict, but no single `make signoff` gave it
one, and it is not a sign-off. A `make signoff` from an empty build folder reproduced run 41's ECO stage cell for
cell.

The layouts before it: run 31, the closing `make signoff` of the reset and replay round (8b5e050), routed clean at
-0.710 ns of setup (extracted, slow corner) and its ECO stage stopped on a removed buffer (GRT-0703, mended in
c4af0e8). Run 32 took its placement through a corrected gate balance to -0.076 ns after the ECO stage, and
sign-off's layout and timing checks on its final database passed (setup +0.048 ns, hold +0.052 ns), with the bench,
gate-level simulation, equivalence, power, IR (0.36%) and crossings; DRC and LVS were not run on it, and `make
check-idle-power` failed at 15.7% of full load (runs/run30_shift_hold.rst). Run 33 took run 32's placement through
the tree stage with the new gate balance: by flow/power_estimate.tcl, 13.4% of full load against 15.5% for run 32's
tree (runs/run33_gate_power.rst). No ECO script or metal patch of an earlier layout is kept: flow/eco.tcl is a stage
of every run.

## Release 1.0.1

Release 1.0.1 is commit 072b7dc, the commit that run 24 signed off; the commits after it add only run 24's
records and documents. It has the RTL of 92db564 and the constraints of release 1.0, the flow of
4c53951 (release 1.0's flow with the ECO change that followed it), the testbench with the cases of this release, and
the records and documents of run 24, one `make signoff THREADS=12` from a clean clone of 072b7dc with an empty build
folder and nothing else on the machine (runs/run24_closing.rst).

**Release 1.0.1 is signed off.** Run 24 ends in `SIGNOFF PASS drb_chip: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults`, and every own check of `make signoff` passes (runs/run24_closing.rst). It is signed off
under the normal bars, not the release bars: `signoff run --release` was not run.

What changed since release 1.0 (ea364c4), each with its reason:

* flow/eco.tcl: the ECO rounds after the flow round only size weak drivers. In run 23 the MBIST round's two buffers on
  the `mbist_active` fan-out took setup from -0.028 to -0.201 ns once extracted, and sign-off missed by 0.026 ns.
* The interface specification states the MBIST order and the first failing address that `MBIST_ADDRn` keeps, and
  the mbist run ends with an MBIST in which ring A's retransmit macro has two stuck cells (a bench model of the
  single-port SRAM). It catches a mutant that writes and expects the same wrong background.
* The plan states the host-out queue's capacity (253 unread words) and the gates that stay shut at idle. An
  assertion bench (`[[extra_bench]]`) holds both with monitors bound inside the design, which the main bench may not
  do. It catches three more mutants. Sign-off counts it for coverage and mutants, but not at a release, where the
  pin-level bench alone catches 24 of 30 (bar 26).
* `runs/signoff.csv` was renewed with every figure of this layout, the endpoint counts included, which had been
  left at run 19's.

Still open, in signoff/pending, for the next release: the frame counts of a link restart at different moments on its
two ends (model case C5, whose rule passes the Murphi model but is not in the RTL), a late second copy of a resync
frame (second review, case 4, fixed within 7 numbers), and the replay's pace behind a neighbor up to 1.3% fast
(case 3). `signoff run --release` was not run, since its bars cannot pass while these items are open and the
assertion bench does not count there.

Release 1.0 is commit ea364c4 (tagged `v1.0`): run 23, not signed off (setup -0.026 ns, mutants 24 of 30).

## Targets and results

Figures of run 24 (commit 072b7dc; RTL 92db564), unless a row names another run. doc/results.rst has them at every
corner and mode.

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| 135 MHz core clock at the slow corner with 5% OCV | met: signoff's worst setup +0.071 ns (func and mbist, at the `hout_data` outputs), +0.165 ns inside the core; shift +0.277 ns | run 24, 072b7dc |
| Hold at the fast corner | signoff: +0.050 ns at the fast corner, +0.007 ns worst over every mode and corner (shift, slow) | run 24, 072b7dc |
| Modes func, mbist, shift | constrained and timed in all three; signoff's sdc, constrained, exceptions and clocks pass | run 24, 072b7dc |
| About 31,000 cells (the specification's estimate); corrected plan about 81,000 by unit (plan, section Sizes) | 82,821 cells at synthesis (signoff's count; run 3 at freeze: 80,374), within the corrected plan and the locked 93,000 | run 24, 072b7dc |
| 53% core utilization at RTL freeze, square core | 53.0% at freeze, core 2,078.7 um square, die 2,935 um; 54.0% at the floorplan of the RTL round | run 3, 4af23ea; run 24 |
| Metal1 to Metal5 for signals | routed on Metal2 to Metal5; signoff's routing and antenna checks pass; DRC and LVS pass on the GDS | run 24, 072b7dc |
| 3% static IR drop | 0.637% on VDD, 0.564% on VSS (fed at the west and east supply pads' straps) | run 24, 072b7dc |
| Idle standard-cell power at most 15% of full load | 12.9% at the typical corner (9.158 of 70.95 mW, make check-idle-power); 13.3% slow, 12.7% fast (make results) | run 24, 072b7dc |
| MBIST of all seven SRAMs within 20,000 cycles | 10,248 cycles (bench, test=mbist); with two stuck cells in one macro only that macro fails, at the first failing address that the March order gives | run 24, 072b7dc |
| 8 scan chains within 5% | 8 chains of 2,178 to 2,179 flip-flops; a pattern shifts through all 8 on the final netlist (make check-scan-shift) | run 24, 072b7dc |
| Every input at line rate, nothing lost | 100% (bench, test=workload, RTL), switch load 45.6% | run 24, 072b7dc |

Runs are listed in [runs/runs.rst](runs/runs.rst). `runs/signoff.csv` holds the main figures that `signoff`'s record
check compares. It was renewed on run 41's build folder with `signoff run ... --only bench,size,structure,placement,
routing,power,slack,clocks,ir,constrained,exceptions,sdc --record`, so it holds the figures of main's layout, which
is not signed off, and no longer those of release 1.0.1 (run 24a).

**RTL freeze.** The RTL was frozen at commit 4af23ea (run 3), whose synthesis set the outline: a square core of
2,078.7 um at 53% and a die of 2,935 um (plan, sections Floorplan and Sizes). The last RTL round (92db564) closes the
second review's cases 3 and 5, narrows case 4, fixes the reuse of numbers after a resync, and closes the model's C3
and C4; it also gates the free link and host clocks for idle power. Each stage of the flow depends on the content of
its inputs (checksums under `build/stamps`), so a run can also resume over a kept build folder.

## Building and testing

The sign-off command `signoff` (installed under /opt/signoff) is a required tool, together with Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. Only a
`SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, flow through global placement, early sign-off, floorplan check |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan, power grid and placement into build/drb_chip |
| `make model` | the two Murphi models of the protocol (outside CI) |
| `make pinout` | writes doc/pinout.rst, the pinout and bond table, from the final database |
| `make views` | the hand-off views into build/views: GDS, LEF, netlists, SPEF and Liberty for each corner, SDC for each mode (doc/integration.rst) |
| `make signoff` | the flow to GDS, the whole `signoff` run, the own checks below and the views |
| `make results RUN='run N'` | after `make signoff`: power at the slow and fast corners, interface margins, the MBIST fault check on RTL and final netlist, and doc/results.rst |

The project's own checks cover what `signoff` does not measure. Each was seen to fail on a bad input, and each fails
when it cannot run:

| Command | Checks |
|---|---|
| `make check-floorplan` | utilization at the floorplan (53% within 2 points), square core, macro shelves, sides, orientation and grid, pin-edge keep-outs, pad sides, supply pins connected, no signal above Metal5, 8 scan chains within 5%, and the pinout and bond table (doc/pinout.rst) against the placed pads (fails on tests/cases/pinout_pads_swapped.rst given as CHECK_PINOUT) |
| `make check-reset-x` | four-state Icarus run of the RTL and the netlist: no control output unknown after reset |
| `make check-scan-shift` | shifts a pattern through all 8 chains of the routed netlist, in test mode |
| `make check-idle-power` | idle standard-cell power at most 15% of full load, from two `signoff` power runs |
| `make check-mbist-fault` | MBIST with bit 5 of one macro's read data stuck, for each macro in turn: only that macro reads as failed over SPI (fails on `+macro=7` and with no bit stuck); on the RTL, or on the final netlist with `MBIST_NETLIST=build/drb_chip/final.v` |

MBIST cycles (at most 20,000) and line rate (100%) are figures of the bench, checked by `signoff` as goals.

`.ci/run` installs what is missing and runs `make ci`. `build/` is not part of the repository. Every result is
rebuilt from the committed files.
