# Roseroot-DRB

Roseroot-DRB is a full chip in IHP SG13G2 that bridges one avionics module onto two counter-rotating rings. Ring A
runs west to east and ring B east to west. The chip deframes and checks both rings, cuts passing frames through in a
few core cycles, delivers local frames to the host in sequence with no duplicate, and wraps a side whose link fails,
replaying the frames that the neighbor may have lost onto the other ring. It has seven kit SRAMs with memory BIST,
scan, and 88 pads, and its core runs at 135 MHz.

![Routed and filled chip, run 19](runs/drb_chip_final.png)

The specification is in [doc/interface.rst](doc/interface.rst) (pins, symbols, registers, rules seen from outside) and
[doc/plan.rst](doc/plan.rst) (the plan, with floorplan and clocking). [doc/integration.rst](doc/integration.rst) has
the hand-off notes and [doc/design_review.rst](doc/design_review.rst) the review findings with the tests that cover
them. [runs/](runs/) keeps the table of runs and a record of each run that decided something.

## Targets and results

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| 135 MHz core clock at the slow corner with 5% OCV | signoff on the layout: +0.111 ns worst setup over func, mbist and shift (run 17: +0.106 ns; run 16, a whole make signoff of d08f065: +0.081 ns, and the forwarded clocks in shift missed a 10 ns bound by 0.378 ns) | run 19, b02e1da |
| Hold at the fast corner | signoff on the layout: +0.059 ns worst hold over every mode and corner (run 16: +0.071 ns) | run 19, b02e1da |
| Modes func, mbist, shift | constrained and timed in all three; signoff's sdc, constrained and exceptions pass | run 16, d08f065 |
| About 31,000 cells (the specification's estimate); corrected plan about 81,000 by unit (plan, section Sizes) | 80,813 cells at synthesis and 17,064 flip-flops (run 3 at freeze: 80,374), within the corrected plan | run 16, d08f065 |
| 53% core utilization at RTL freeze, square core | 53.0%, core 2,078.7 um square, die 2,935 um | run 3, 4af23ea |
| Metal1 to Metal5 for signals | routed on Metal1 to Metal5, signoff's routing and antenna checks pass; DRC 0 markers | run 16, d08f065 |
| 3% static IR drop | 0.64% on VDD, 0.58% on VSS (signoff, fed at the west and east supply pads' straps; run 16: 0.65%) | run 19, b02e1da |
| Idle standard-cell power at most 15% of full load | 15.6% (11.27 of 72.47 mW, make check-idle-power on the routed database): missed, mostly the free clock trees, the registers on free clocks and the chains on free leaves; run 17 had 15.8%, run 16 17.1% | run 19, b02e1da |
| MBIST of all seven SRAMs within 20,000 cycles | 10,248 cycles (bench, test=mbist, RTL) | run 16, d08f065 |
| 8 scan chains within 5% | 8 chains of 2,133 flip-flops; a pattern shifts through all 8 on the routed netlist (make check-scan-shift) | run 16, d08f065 |
| Every input at line rate, nothing lost | 100% (bench, test=workload, RTL), switch load 46.3%; the wrap sweep of test=replay_mid_frame replays every unretired frame at all 40 offsets since 2973c2e | run 16, d08f065 |

Runs are listed in [runs/runs.rst](runs/runs.rst); bench figures come from `make bench` on the commit that lands them.

**RTL freeze.** The RTL is frozen at commit 4af23ea (run 3). Its synthesis sets the outline: 1.628 mm2 of standard
cells with scan beside 0.662 mm2 of macros, a square core of 2,078.7 um at 53% and a die of 2,935 um, derived in the
plan (sections Floorplan and Sizes). From here on an RTL change needs a reason from a report, a review or a failing
test.

The design is not signed off. Run 16 (runs/run16_clean_signoff.rst) is one `make signoff THREADS=12` from a clean
checkout of d08f065 with an empty build folder: it rebuilt the routed, filled GDS from the committed files, ran
every `signoff` check in every mode and then the project's own checks, in 3 h 33 min. Its verdict is SIGNOFF FAIL:
DRC is clean (0 markers over 863 rules and density) and failed only on a pending row that said it had not run, and
the record check found no `runs/signoff.csv`, which a second run with `--record` then wrote (committed). Open:
the forwarded clock outputs in shift (-0.378 ns against the 10 ns output bound), two MBIST history subtree roots at
fanout 16, and mutants at 24 of 30. Func and mbist setup +0.081 ns, hold +0.071 ns; LVS, equivalence, crossings,
gate-level simulation, coverage (98.9% of lines, 96.9% of branches), IR drop and power pass. Of the own checks,
idle power fails (17.1%) and the rest pass. Open items stand in [signoff/pending](signoff/pending).

Run 17 (runs/run17_gate_chains_behind.rst) is the layout of c048edc: the balancing chains behind the clock gates,
tree nets over the fanout limit split, and a 20 ns bound on the forwarded clock pins in shift. `signoff` on its
layout (every check but design, bench, coverage, mutants and record, whose inputs are run 16's) passes every item:
setup +0.106 ns and hold +0.058 ns in all three modes, no pin over the fanout limit, IR 0.64%, DRC with no marker
and LVS. Idle power is 15.8%. Run 19 (runs/run19_leaf_chains.rst) is the layout of b02e1da,
whose tree stage puts a pure leaf's chain ahead of the leaf's buffer and takes the chains' fine steps in
`sg13g2_buf_1`: the same 20 checks pass (setup +0.111 ns, hold +0.059 ns), idle power is 15.6%, LVS passes on its GDS,
and DRC has not run on it.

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
| `make ci` | the test command: bench, mutants, flow through global placement, early sign-off, floorplan check |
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
