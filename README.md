# Roseroot-DRB

Roseroot-DRB is a full chip in IHP SG13G2 that bridges one avionics module onto two counter-rotating rings. Ring A
runs west to east and ring B east to west. The chip deframes and checks both rings, cuts passing frames through in a
few core cycles, delivers local frames to the host in sequence with no duplicate, and wraps a side whose link fails,
replaying the frames that the neighbor may have lost onto the other ring. It has seven kit SRAMs with memory BIST,
scan, and 88 pads, and its core runs at 135 MHz.

![Routed and filled chip, run 22](runs/drb_chip_final.png)

The specification is in [doc/interface.rst](doc/interface.rst) (pins, symbols, registers, rules seen from outside) and
[doc/plan.rst](doc/plan.rst) (the plan, with floorplan and clocking). [doc/integration.rst](doc/integration.rst) has
the hand-off notes and [doc/design_review.rst](doc/design_review.rst) the review findings with the tests that cover
them. [runs/](runs/) keeps the table of runs and a record of each run that decided something.

## Targets and results

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| 135 MHz core clock at the slow corner with 5% OCV | signoff on the layout of the RTL round: +0.011 ns worst setup over func, mbist and shift (run 20: +0.028 ns; run 19 on the RTL before the round: +0.111 ns) | run 22, 92db564 |
| Hold at the fast corner | signoff on the layout: +0.047 ns worst hold over every mode and corner (run 19: +0.059 ns) | run 22, 92db564 |
| Modes func, mbist, shift | constrained and timed in all three; signoff's sdc, constrained and exceptions pass | run 16, d08f065 |
| About 31,000 cells (the specification's estimate); corrected plan about 81,000 by unit (plan, section Sizes) | 82,844 cells at synthesis after the RTL round (run 16: 80,813; run 3 at freeze: 80,374), within the corrected plan | run 22, 92db564 |
| 53% core utilization at RTL freeze, square core | 53.0%, core 2,078.7 um square, die 2,935 um | run 3, 4af23ea |
| Metal1 to Metal5 for signals | routed on Metal1 to Metal5, signoff's routing and antenna checks pass; DRC 0 markers | run 16, d08f065 |
| 3% static IR drop | 0.64% on VDD, 0.58% on VSS (signoff, fed at the west and east supply pads' straps; run 16: 0.65%) | run 19, b02e1da |
| Idle standard-cell power at most 15% of full load | 12.9% (9.18 of 70.99 mW, make check-idle-power on the routed database): free trees sized by their edges (run 20: 14.3%) and clock gates on the free link and host clocks; run 19 had 15.6% | run 22, 92db564 |
| MBIST of all seven SRAMs within 20,000 cycles | 10,248 cycles (bench, test=mbist, RTL) | run 16, d08f065 |
| 8 scan chains within 5% | 8 chains of 2,133 flip-flops; a pattern shifts through all 8 on the routed netlist (make check-scan-shift) | run 16, d08f065 |
| Every input at line rate, nothing lost | 100% (bench, test=workload, RTL), switch load 46.3%; the wrap sweep of test=replay_mid_frame replays every unretired frame at all 40 offsets since 2973c2e | run 16, d08f065 |

Runs are listed in [runs/runs.rst](runs/runs.rst); bench figures come from `make bench` on the commit that lands them.

**RTL freeze.** The RTL is frozen at commit 4af23ea (run 3). Its synthesis sets the outline: 1.628 mm2 of standard
cells with scan beside 0.662 mm2 of macros, a square core of 2,078.7 um at 53% and a die of 2,935 um, derived in the
plan (sections Floorplan and Sizes). From here on an RTL change needs a reason from a report, a review or a failing
test.

The design is not signed off. The last RTL round (92db564) closes the second review's cases 3 and 5, narrows case 4,
fixes the reuse of numbers after a resync and closes the model's C3 and C4 in the RTL; C5 is closed in the Murphi
model only. Run 22 (runs/run22_rtl_round.rst) takes it to GDS: `signoff` on its layout passes slack (setup +0.011
ns, hold +0.047 ns in every mode) and electrical, and fails clocks on port skew (host-out data registers 0.63 ns
against 0.5, and in shift the host-in capture registers 1.209 ns against 1.2). Idle power is 12.9%. Mutants on the
round's RTL are 23 of 30 (bar 26); coverage passes. DRC, LVS and a whole `make signoff` have not run on this round.
Run 16 (runs/run16_clean_signoff.rst) is the latest whole `make signoff` from a clean checkout (d08f065). Run 20
(runs/run20_tree_sizing_rc.rst) brought the free-tree sizing by edges and the estimates on our own layer RC, which
cut the step from global route to routed from 1.125 ns (run 19) to 0.370 ns, and 0.232 ns in run 22. Open items
stand in [signoff/pending](signoff/pending).

Earlier runs: run 7 (7583439) was the first complete sign-off run (runs/run07_first_full_signoff.rst); run 9 took
run 8's routed database through the ECO stage that repairs against parasitics extracted as sign-off extracts them
(runs/run09_eco_on_extracted.rst); runs 10 and 11 took the clock-gated RTL of 2cc817d to routing
(runs/run10_gated_tree.rst); run 14 (runs/run14_balanced_tree.rst) is the first layout of the current RTL, whose
tree stage holds every early clock gate and free leaf to its clock's mean, which took the worst setup at global
route from -0.431 to -0.049 ns. Run 16 reproduced run 14's layout stage for stage. Each stage depends on the
content of its inputs (checksums under `build/stamps`), so a run can also resume over a kept build folder.

`runs/signoff.csv` holds the main figures that `signoff`'s record check compares; `signoff run
signoff/drb_chip.toml --record` writes it, and it is renewed after a change that moves them.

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

The project's own checks cover what `signoff` does not measure. Each was seen to fail on a bad input, and each fails
when it cannot run:

| Command | Checks |
|---|---|
| `make check-floorplan` | utilization at the floorplan (53% within 2 points), square core, macro shelves, sides, orientation and grid, pin-edge keep-outs, pad sides, supply pins connected, no signal above Metal5, 8 scan chains within 5%, and the pinout and bond table (doc/pinout.rst) against the placed pads (fails on tests/cases/pinout_pads_swapped.rst given as CHECK_PINOUT) |
| `make check-reset-x` | four-state Icarus run of the RTL and the netlist: no control output unknown after reset |
| `make check-scan-shift` | shifts a pattern through all 8 chains of the routed netlist, in test mode |
| `make check-idle-power` | idle standard-cell power at most 15% of full load, from two `signoff` power runs |

MBIST cycles (at most 20,000) and line rate (100%) are figures of the bench, checked by `signoff` as goals.

`.ci/run` installs what is missing and runs `make ci`. `build/` is not part of the repository. Every result is
rebuilt from the committed files.
