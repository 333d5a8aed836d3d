# Roseroot-DRB

Roseroot-DRB is a full chip in IHP SG13G2 that bridges one avionics module onto two counter-rotating rings. Ring A
runs west to east and ring B east to west. The chip deframes and checks both rings, cuts passing frames through in a
few core cycles, delivers local frames to the host in sequence with no duplicate, and wraps a side whose link fails,
replaying the frames that the neighbor may have lost onto the other ring. It has seven kit SRAMs with memory BIST,
scan, and 88 pads, and its core runs at 135 MHz.

![Routed and filled chip, run 23 (release 1.0)](runs/drb_chip_final.png)

The specification is in [doc/interface.rst](doc/interface.rst) (pins, symbols, registers, rules seen from outside) and
[doc/plan.rst](doc/plan.rst) (the plan, with floorplan and clocking). [doc/integration.rst](doc/integration.rst) has
the hand-off notes, [doc/pinout.rst](doc/pinout.rst) the pinout and bond table, [doc/results.rst](doc/results.rst)
the results at every corner and mode, and [doc/design_review.rst](doc/design_review.rst) the review findings with the
tests that cover them. [runs/](runs/) keeps the table of runs and a record of each run that decided something.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It contains the RTL of 92db564 (the last RTL round), the flow of 4411912,
the testbench with the cases added after that round, the sign-off configuration, and the records and documents of
run 23, the closing `make signoff` from a clean clone with an empty build folder (runs/run23_closing.rst). The
hand-off views come from `make views` on that run's final database (doc/integration.rst, section Hand-off views).

**Release 1.0 is not signed off.** Run 23 passes every check of `signoff` but two (DRC and LVS included), and every own check. Its sign-off process was stopped by the out-of-memory killer while the decks ran, so the decks, goals and record were finished in separate runs on the same build folder (runs/run23_closing.rst):

* slack: setup misses by 0.026 ns at the slow corner in func and mbist, at 3 of 36,226 endpoints, all from
  `u_core/mbist_active` to `u_core/u_east/u_reorder/slot_state`. The flow's MBIST repair round put two buffers on
  that fan-out. A trial of the last two ECO rounds without them passed signoff's slack (+0.071 ns setup, +0.007 ns
  hold), clocks and electrical checks on its own database, but was not taken through GDS, DRC and LVS. The change to
  flow/eco.tcl follows the release commit.
* mutants: the bench catches 24 of 30 mutants over all modules against a bar of 26 (17 of 20 in control logic, bar
  70%, met). The six survivors change no output, or only timing that the interface does not state to the word
  (tb/README.rst, section Mutants not caught).

Also open, in signoff/pending: the frame counts of a link restart at different moments on its two ends (model case
C5, whose rule passes the Murphi model but is not in the RTL), a late second copy of a resync frame (second review,
case 4, fixed within 7 numbers), and the replay's pace behind a neighbor up to 1.3% fast (case 3). `signoff run
--release` was not run, since its bars cannot pass while these items are open.

## Targets and results

Figures of run 23 (commit c5f189e; RTL 92db564), unless a row names another run. doc/results.rst has them at every
corner and mode.

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| 135 MHz core clock at the slow corner with 5% OCV | **missed by 0.026 ns**: signoff's worst setup -0.026 ns (func and mbist, 3 endpoints); shift +0.277 ns; the ECO trial on run 23's routed database +0.071 ns | run 23, c5f189e |
| Hold at the fast corner | signoff: +0.050 ns at the fast corner, +0.007 ns worst over every mode and corner (shift, slow) | run 23, c5f189e |
| Modes func, mbist, shift | constrained and timed in all three; signoff's sdc, constrained, exceptions and clocks pass | run 23, c5f189e |
| About 31,000 cells (the specification's estimate); corrected plan about 81,000 by unit (plan, section Sizes) | 82,821 cells at synthesis (signoff's count; run 3 at freeze: 80,374), within the corrected plan and the locked 93,000 | run 23, c5f189e |
| 53% core utilization at RTL freeze, square core | 53.0% at freeze, core 2,078.7 um square, die 2,935 um; 54.0% at the floorplan of the RTL round | run 3, 4af23ea; run 23 |
| Metal1 to Metal5 for signals | routed on Metal1 to Metal5; signoff's routing and antenna checks pass; DRC and LVS pass on the GDS | run 23, c5f189e |
| 3% static IR drop | 0.64% on VDD, 0.56% on VSS (fed at the west and east supply pads' straps) | run 23, c5f189e |
| Idle standard-cell power at most 15% of full load | 12.9% at the typical corner (9.16 of 70.96 mW, make check-idle-power); 13.3% slow, 12.7% fast | run 23, c5f189e |
| MBIST of all seven SRAMs within 20,000 cycles | 10,248 cycles (bench, test=mbist); with one macro's read bit stuck, only that macro reads as failed over SPI, for each of the seven, on the RTL and the final netlist | run 23, c5f189e |
| 8 scan chains within 5% | 8 chains of 2,178 to 2,179 flip-flops; a pattern shifts through all 8 on the final netlist (make check-scan-shift) | run 23, c5f189e |
| Every input at line rate, nothing lost | 100% (bench, test=workload, RTL), switch load 45.6% | run 23, c5f189e |

Runs are listed in [runs/runs.rst](runs/runs.rst). `runs/signoff.csv` holds the main figures that `signoff`'s record
check compares; it was renewed on run 23 with `signoff run ... --record`.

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
