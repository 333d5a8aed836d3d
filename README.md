# Roseroot-DRB

Roseroot-DRB is a full chip in IHP SG13G2 that bridges one avionics module onto two counter-rotating rings. Ring A
runs west to east and ring B east to west. The chip deframes and checks both rings, cuts passing frames through in a
few core cycles, delivers local frames to the host in sequence with no duplicate, and wraps a side whose link fails,
replaying the frames that the neighbor may have lost onto the other ring. It has seven kit SRAMs with memory BIST,
scan, and 88 pads, and its core runs at 135 MHz.

![Routed and filled chip, run 47 (the layout of main, not signed off)](runs/drb_chip_final.png)

The specification is in [doc/interface.rst](doc/interface.rst) (pins, symbols, registers, rules seen from outside) and
[doc/plan.rst](doc/plan.rst) (the plan, with floorplan and clocking). [doc/integration.rst](doc/integration.rst) has
the hand-off notes, [doc/pinout.rst](doc/pinout.rst) the pinout and bond table, [doc/results.rst](doc/results.rst)
the results at every corner and mode, and [doc/design_review.rst](doc/design_review.rst) the review findings with the
tests that cover them. [runs/](runs/) keeps the table of runs and a record of each run that decided something.

## Toward release 1.1

The main branch after release 1.0.1 carries three RTL rounds, the straps of every core supply pad and new port
constraints. **It is not signed off**: no `make signoff` on this RTL has ended in `SIGNOFF PASS`, and release 1.0.1
stays the signed-off release. Run 47, one `make signoff THREADS=12` of 80fae56, passed every check that judges the
design, DRC, LVS, timing in every mode and corner, IR and the gate-level simulation among them, and failed only the
record check, where one figure had moved with the layout: the count of endpoints under timing exceptions, 37,878
against the 37,874 recorded from run 41, all of the difference in antenna diodes that the router placed. The record
was renewed from run 47 (run 47a), and the next `make signoff` over the same build folder is the one that can sign it
off (runs/run44_eco_skew.rst).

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

What has been run and what has not. Run 47 is `make signoff THREADS=12` from a clean clone of 80fae56. Its build
folder was kept from run 42, a `make signoff` of e3771e0 from an empty folder that was restarted at global route with
52212c6, and from runs 45 and 46, the ECO stage of d34628f and the GDS on that folder. Each stage depends on the
content of its inputs, so make kept every stage through the GDS and ran the whole sign-off, the own checks and the
views. Its sign-off reads setup +0.097 ns and hold +0.063 ns over every mode and corner, an IR drop of 0.367% on VDD
and 0.353% on VSS, 98.6% of lines and 96.4% of branches covered by the pin-level bench, and 27 of 30 mutants caught
(19 of 20 in control logic) with both benches. `signoff run --release` was not run. The models passed `make model`
and `make counterexamples` before the replay round, and `ring_broadcast`, the run with a forced wrap, passed again
after the lift bound (model/README.rst).

The ECO stage names the 27 registers that launch forwarded ports and leaves their clock pins to the tree, so the
window that the forwarded ports were trimmed to stays true, and a register that was 0.4 ns short or worse at the
routed stage gets a second delay cell on its clock pin where both sides have room (flow/eco.tcl, sections Registers
that launch forwarded ports and Useful skew). The bench model of the single-port SRAM counts a BIST session only
after 256 BIST clocks, so a short pulse of `A_BIST_EN` from the random start values of a gate-level run does not
bring its stuck cells one MBIST early. Earlier layouts of these rounds, runs 26 to 46, are in runs/runs.rst and their
records. No ECO script or metal patch of an earlier layout is kept: flow/eco.tcl is a stage of every run.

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

Figures of run 47 (commit 80fae56, the layout of main), which is not signed off: its record check failed, as above.
doc/results.rst has them at every corner and mode (`make results RUN='run 47'` on its build folder).

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| 135 MHz core clock at the slow corner with 5% OCV | met: signoff's worst setup +0.097 ns (func and mbist, at `hout_data[4]`), +0.153 ns inside the core; shift +0.145 ns | run 47, 80fae56 |
| Hold at the fast corner | signoff: +0.063 ns at the fast corner, the worst over every mode and corner | run 47, 80fae56 |
| Modes func, mbist, shift | constrained and timed in all three; signoff's sdc, constrained, exceptions and clocks pass | run 47, 80fae56 |
| About 31,000 cells (the specification's estimate); corrected plan about 81,000 by unit (plan, section Sizes) | 86,244 cells at synthesis, buffers and ties aside (signoff's count; run 3 at freeze: 80,374), within the locked 93,000 | run 47, 80fae56 |
| 53% core utilization at RTL freeze, square core | 53.0% at freeze, core 2,078.7 um square, die 2,935 um; 54.9% at the floorplan of main | run 3, 4af23ea; run 47 |
| Metal1 to Metal5 for signals | routed on Metal2 to Metal5; signoff's routing and antenna checks pass; DRC and LVS pass on the GDS | run 47, 80fae56 |
| 3% static IR drop | 0.367% on VDD, 0.353% on VSS (fed at all eight core supply pads) | run 47, 80fae56 |
| Idle standard-cell power at most 15% of full load | 14.0% at the typical corner (10.31 of 73.77 mW, make check-idle-power); 14.3% slow, 13.8% fast (make results) | run 47, 80fae56 |
| MBIST of all seven SRAMs within 20,000 cycles | 10,248 cycles (bench, test=mbist); with two stuck cells in one macro only that macro fails, at the first failing address that the March order gives, on the RTL and the final netlist | run 47, 80fae56 |
| 8 scan chains within 5% | 8 chains of 2,194 to 2,195 flip-flops; a pattern shifts through all 8 on the final netlist (make check-scan-shift) | run 47, 80fae56 |
| Every input at line rate, nothing lost | 100% (bench, test=workload, RTL), switch load 45.6% | run 47, 80fae56 |

Runs are listed in [runs/runs.rst](runs/runs.rst). `runs/signoff.csv` holds the main figures that `signoff`'s record
check compares. It was renewed on run 41's build folder with `signoff run ... --only bench,size,structure,placement,
routing,power,slack,clocks,ir,constrained,exceptions,sdc --record`, and the figures of the checks lock, design,
corners, parasitics, exceptions and constrained again on run 47's (run 47a), so it holds the figures of main's
layouts, which are not signed off, and no longer those of release 1.0.1 (run 24a).

**RTL freeze.** The RTL was frozen at commit 4af23ea (run 3), whose synthesis set the outline: a square core of
2,078.7 um at 53% and a die of 2,935 um (plan, sections Floorplan and Sizes). The RTL rounds after it are listed under Toward release 1.1 and Release 1.0.1. Each stage of the flow depends on the content of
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
