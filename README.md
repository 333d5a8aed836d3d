# Roseroot-DRB

Roseroot-DRB is a full chip in IHP SG13G2 that bridges one avionics module onto two counter-rotating rings. Ring A
runs west to east and ring B east to west. The chip deframes and checks both rings, cuts passing frames through in a
few core cycles, delivers local frames to the host in sequence with no duplicate, and wraps a side whose link fails,
replaying the frames that the neighbor may have lost onto the other ring. It has seven kit SRAMs with memory BIST,
scan, and 88 pads, and its core runs at 135 MHz.

![Routed and filled chip, run 14](runs/drb_chip_final.png)

The specification is in [doc/interface.rst](doc/interface.rst) (pins, symbols, registers, rules seen from outside) and
[doc/plan.rst](doc/plan.rst) (the plan, with floorplan and clocking). [doc/integration.rst](doc/integration.rst) has
the hand-off notes and [doc/design_review.rst](doc/design_review.rst) the review findings with the tests that cover
them. [runs/](runs/) keeps the table of runs and a record of each run that decided something.

## Targets and results

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| 135 MHz core clock at the slow corner with 5% OCV | routed, signoff: +0.081 ns worst setup in func and mbist; in shift the forwarded clock outputs miss their 10 ns bound by 0.378 ns (see signoff/pending) | run 14, d8d554b |
| Hold at the fast corner | routed, signoff: +0.071 ns worst hold over every mode and corner | run 14, d8d554b |
| Modes func, mbist, shift | constrained and timed in all three; signoff's sdc, constrained and exceptions pass | run 14, d8d554b |
| About 31,000 cells | 80,374 cells and 17,009 flip-flops with `OUTSTANDING` at 16: missed, see the plan | run 3, 4af23ea |
| 53% core utilization at RTL freeze, square core | 53.0%, core 2,078.7 um square, die 2,935 um | run 3, 4af23ea |
| Metal1 to Metal5 for signals | routed on Metal1 to Metal5, signoff's routing and antenna checks pass | run 14, d8d554b |
| 3% static IR drop | 0.65% on VDD, 0.59% on VSS (signoff, fed at the west and east supply pads' straps) | run 14, d8d554b |
| Idle standard-cell power at most 15% of full load | 17.1% (12.63 of 73.65 mW, make check-idle-power on the routed database): missed, mostly the free clock trees and the balancing chains ahead of the gates; run 11 had 18.5% | run 14, d8d554b |
| MBIST of all seven SRAMs within 20,000 cycles | 10,248 cycles (bench, test=mbist, RTL) | bench, fa26690 |
| 8 scan chains within 5% | 8 chains of 2,133 flip-flops; a pattern shifts through all 8 on the routed netlist (make check-scan-shift) | run 14, d8d554b |
| Every input at line rate, nothing lost | 100% (bench, test=workload, RTL), switch load 46.3%; the wrap sweep of test=replay_mid_frame replays every unretired frame at all 40 offsets since 2973c2e | bench, fa26690 |

Runs are listed in [runs/runs.rst](runs/runs.rst); bench figures come from `make bench` on the commit that lands them.

**RTL freeze.** The RTL is frozen at commit 4af23ea (run 3). Its synthesis sets the outline: 1.628 mm2 of standard
cells with scan beside 0.662 mm2 of macros, a square core of 2,078.7 um at 53% and a die of 2,935 um, derived in the
plan (sections Floorplan and Sizes). From here on an RTL change needs a reason from a report, a review or a failing
test.

The design is not signed off. Run 7, a `make signoff` from a clean checkout of commit 7583439, is the first
complete sign-off run: routed GDS, every check in every mode but a verdict from one DRC rule file, and the project's
own checks (runs/run07_first_full_signoff.rst). Run 9 took run 8's routed database (commit 2bc6775) through the
post-route ECO stage, which repairs against parasitics extracted as sign-off extracts them: setup, hold and the
electrical limits then pass in every mode and corner, while 83 ECO nets were only partly annotated because of a
naming clash fixed since, and 6 clock pins still switch in 288 ps (runs/run09_eco_on_extracted.rst). On run 7's
layout with the current fill, `signoff --only drc` passes every deck but takes 3 h 4 min, so a whole `make signoff`
runs longer than a working session. Each stage depends on the content of its inputs (checksums under
`build/stamps`), so a run can resume over a kept build folder from a fresh checkout.

Runs 10 and 11 took the clock-gated RTL of 2cc817d to routing (runs/run10_gated_tree.rst); run 11's whole sign-off
run was stopped by the end of a working session before it reported. Run 14 (runs/run14_balanced_tree.rst) is the
first layout of the current RTL, with the replay fix of 2973c2e, built by `make gds` on d8d554b. Its tree stage now
holds every early clock gate and free leaf to its clock's mean with chains of delay cells and buffers, and uses
smaller buffers above the gates, which took the worst setup at global route from -0.431 to -0.049 ns and removed the
2.8 ns of skew behind it. After the ECO stage the flow's own extraction reads -0.081 ns of setup at 20 endpoints in
func and mbist, clean hold, and every port register within its window; in shift the forwarded clock outputs miss
the SDC's 10 ns output bound by 0.41 ns. `signoff` on run 14's layout (every check but coverage, mutants and DRC)
confirms that picture: func and mbist setup +0.081 ns, hold +0.071 ns, shift outputs -0.378 ns, and two clock
roots over the fanout limit; crossings, gate-level simulation, RTL and equivalence checks, parasitics, clocks, IR
drop, power and LVS pass. The project's own checks pass on it but idle power (17.1%). Open items stand in
[signoff/pending](signoff/pending).

## Building and testing

The sign-off command `signoff` (installed under /opt/signoff) is a required tool, together with Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. Only a
`SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow through global placement, early sign-off, floorplan check |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan, power grid and placement into build/drb_chip |
| `make model` | the two Murphi models of the protocol (outside CI) |

The project's own checks cover what `signoff` does not measure. Each was seen to fail on a bad input, and each fails
when it cannot run:

| Command | Checks |
|---|---|
| `make check-floorplan` | utilization at the floorplan (53% within 2 points), square core, macro shelves, sides, orientation and grid, pin-edge keep-outs, pad sides, supply pins connected, no signal above Metal5, 8 scan chains within 5% |
| `make check-reset-x` | four-state Icarus run of the RTL and the netlist: no control output unknown after reset |
| `make check-scan-shift` | shifts a pattern through all 8 chains of the routed netlist, in test mode |
| `make check-idle-power` | idle standard-cell power at most 15% of full load, from two `signoff` power runs |

MBIST cycles (at most 20,000) and line rate (100%) are figures of the bench, checked by `signoff` as goals.

`.ci/run` installs what is missing and runs `make ci`. `build/` is not part of the repository. Every result is
rebuilt from the committed files.
