# Roseroot-DRB

Roseroot-DRB is a full chip in IHP SG13G2 that bridges one avionics module onto two counter-rotating rings. Ring A
runs west to east and ring B east to west. The chip deframes and checks both rings, cuts passing frames through in a
few core cycles, delivers local frames to the host in sequence with no duplicate, and wraps a side whose link fails,
replaying the frames that the neighbor may have lost onto the other ring. It has seven kit SRAMs with memory BIST,
scan, and 88 pads, and its core runs at 135 MHz.

![Placed floorplan](runs/drb_chip_placed.png)

The specification is in [doc/interface.rst](doc/interface.rst) (pins, symbols, registers, rules seen from outside) and
[doc/plan.rst](doc/plan.rst) (the plan, with floorplan and clocking). [doc/integration.rst](doc/integration.rst) has
the hand-off notes and [doc/design_review.rst](doc/design_review.rst) the review findings with the tests that cover
them. [runs/](runs/) keeps the table of runs and a record of each run that decided something.

## Targets and results

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| 135 MHz core clock at the slow corner with 5% OCV | placement only: worst slack see runs/ | run 2 |
| Hold at the fast corner | not measured yet (no clock tree) | |
| Modes func, mbist, shift | constrained; early sign-off passes in all three | run 2 |
| About 31,000 cells | 98,655 cells, 20,053 flip-flops with `OUTSTANDING` 32 (run 1); with 16, see runs/ | run 1 |
| 53% core utilization at RTL freeze, square core | 53.0% at the floorplan, core 2,225 um (run 1); RTL not frozen | run 1 |
| Metal1 to Metal5 for signals | set in the flow and checked in CI; not routed yet | |
| 3% static IR drop | not measured yet | |
| Idle standard-cell power at most 15% of full load | not measured yet | |
| MBIST of all seven SRAMs within 20,000 cycles | 10,248 cycles (bench, test=mbist, RTL) | run 2 |
| 8 scan chains within 5% | scan flops placed, chains not stitched yet | |
| Every input at line rate, nothing lost | 100% (bench, test=workload, RTL), switch load 46.6% | run 2 |

The design is not signed off. Open items stand in [signoff/pending](signoff/pending).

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

`.ci/run` installs what is missing and runs `make ci`. `build/` is not part of the repository. Every result is
rebuilt from the committed files.
