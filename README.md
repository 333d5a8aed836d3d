# Roseroot-DRB

Roseroot-DRB is a full chip in IHP SG13G2 that bridges one avionics module onto two counter-rotating rings. Ring A
runs west to east and ring B east to west. The chip deframes and checks both rings, cuts passing frames through in a
few core cycles, delivers local frames to the host in sequence with no duplicate, and wraps a side whose link fails,
replaying the frames that the neighbor may have lost onto the other ring. It has seven kit SRAMs with memory BIST,
scan, and 88 pads, and its core runs at 135 MHz.

![Routed chip, run 4](runs/drb_chip_final.png)

The specification is in [doc/interface.rst](doc/interface.rst) (pins, symbols, registers, rules seen from outside) and
[doc/plan.rst](doc/plan.rst) (the plan, with floorplan and clocking). [doc/integration.rst](doc/integration.rst) has
the hand-off notes and [doc/design_review.rst](doc/design_review.rst) the review findings with the tests that cover
them. [runs/](runs/) keeps the table of runs and a record of each run that decided something.

## Targets and results

| Target (the specification's) | Measured | Run |
|---|---|---|
| 135 MHz core clock at the slow corner with 5% OCV | routed, signoff: -1.02 ns on 11 endpoints (filter verdict path) in run 4; at global route -0.255 ns (flow's timing) in run 6 | runs 4, 6 |
| Hold at the fast corner | routed, signoff: -0.046 ns at three SRAM inputs, -0.064 ns on `hout_valid`, shift mode to -1.24 ns in run 4; at global route 0.000 ns (flow's timing) in run 6 | runs 4, 6 |
| Modes func, mbist, shift | constrained; early sign-off passes lock, sdc, constrained and exceptions in all three | run 3 |
| About 31,000 cells | 80,374 cells and 17,009 flip-flops with `OUTSTANDING` at 16: missed, see the plan | run 3 |
| 53% core utilization at RTL freeze, square core | 53.0%, core 2,078.7 um square, die 2,935 um | run 3 |
| Metal1 to Metal5 for signals | routed on Metal1 to Metal5, 0 router DRC markers, 0 antenna violations | run 4 |
| 3% static IR drop | not measured yet (the netlist of run 4 cannot be read back, see runs/) | |
| Idle standard-cell power at most 15% of full load | not measured yet | |
| MBIST of all seven SRAMs within 20,000 cycles | 10,248 cycles (bench, test=mbist, RTL) | bench |
| 8 scan chains within 5% | 8 chains of 2,126 and 2,127 flip-flops, 7 lockup latches; shift simulation not run on the routed netlist | run 4 |
| Every input at line rate, nothing lost | 100% (bench, test=workload, RTL), switch load 46.3% | bench |

Runs are listed in [runs/runs.rst](runs/runs.rst); bench figures come from `make bench` on the commit that lands them.

**RTL freeze.** The RTL is frozen at commit 4af23ea (run 3). Its synthesis sets the outline: 1.628 mm2 of standard
cells with scan beside 0.662 mm2 of macros, a square core of 2,078.7 um at 53% and a die of 2,935 um, derived in the
plan (sections Floorplan and Sizes). From here on an RTL change needs a reason from a report, a review or a failing
test.

The design is not signed off. Run 4 is the first routed chip with a partial `signoff` run: placement, grid, macros,
antenna, corners and size pass, LVS of its GDS passes; slack, parasitics, electrical and routing fail, and the checks
that read the netlist back stop on a name clash of the clock-tree script. Run 5 fixed the clash and the port-register
skew at the tree stage, and run 6, a `make signoff` from a clean checkout of commit db4398c, reached detailed
routing at -0.255 ns setup and no hold miss at global route before the runs stopped. No complete sign-off report
exists yet. Open items stand in [signoff/pending](signoff/pending).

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
