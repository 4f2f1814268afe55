# PMCW code generator and range correlator

This block generates the phase codes of two transmitters of a 77 GHz PMCW radar and correlates the samples of four receivers against them, in six range bins per transmit-receive pair. It is one flat block of logic with no macros, built from one SystemVerilog RTL for two kits: ASAP7 at 1.0 GHz and IHP SG13G2 at 166 MHz. Software configures it over AHB-Lite, and it streams one complex correlation per pair and bin per code period to the radar DSP.

![ASAP7 layout, routed](runs/pmcw_asap7_routed.png)

**Release 1.0.1** is commit 340b38a. Both levels are signed off: one `make signoff` from a clean clone of that commit, with the specification's locked limits compared, gave SIGNOFF PASS on pmcw_asap7 and on pmcw_ihp, and every one of the project's own checks passed, the checks of the hand-off views among them (run K3 in the [run table](runs/index.rst), recorded in [Checks of the hand-off views](runs/view_checks.rst)). Release 1.0.1 changes only the hand-off of release 1.0 (commit 554ea53, run K2, recorded in [Closure](runs/closure.rst)), and its sign-off figures equal those of release 1.0. The release note is [Release notes](doc/release_notes.rst). The RTL and the outline are frozen from commit 18cfb8f.

## Targets and results

Every figure below is from run K3 on commit 340b38a, and run K2 of release 1.0 gave the same.

| Target | Specification | ASAP7 | IHP |
|---|---|---|---|
| Setup at the slow corner, 5% OCV | met at 1.0 GHz (SS, 0.63 V, 100 C) and 166 MHz (slow, 1.08 V, 125 C) | +64.4 ps | +1.099 ns |
| Hold at the slow and fast corners, both modes | met | +10.1 ps (FF) | +58.1 ps (fast) |
| Utilization of the final layout | 62% | 61.8% | 61.9% |
| Outline, width x height | 1.6:1 and 1.2:1, fixed at RTL freeze | 116.694 x 72.900 um | 1,248.96 x 1,039.50 um |
| Die area | at most 8,507.0 um2 (ASAP7) and 1,298,294.0 um2 (IHP) | 8,506.99 um2 | 1,298,293.92 um2 |
| SLVT share of cells | at most 35% (ASAP7) | 0% | the kit has no SLVT class |
| Static IR drop per rail, at the workload's power | 3% (ASAP7), 2% (IHP) | 2.26% | 0.33% |
| Frame start to first chip at zero delay | at most 8 cycles | 5 | 5 |
| Receive samples per receiver per cycle | at least 2 | 2 | 2 |
| Results per pair and bin per code period | at least 1 | 1 | 1 |
| Sliced flops within two rows of their slots | all | 3,937 of 3,937 | 3,937 of 3,937 |
| DRC | clean | clean | clean |
| LVS, routing, antennas | clean | clean | clean |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Placed cells | about 45,000 (ASAP7), 30,000 (IHP), estimates | 27,916 | 38,583 |

The cell counts of the requirements are estimates, not limits, and they turned out wrong for this design. The specification (Floorplan, Size) gives the measured size and the reason: ASAP7 builds the adders from full-adder cells, which IHP's library lacks.

## Using the repository

The test command is `bash .ci/run`, which installs what is missing and runs `make ci`: the bench, coverage and mutants on the RTL of both levels, the NUM_BINS regression (`tests/run_params.sh`), synthesis and placement of both kits, the floorplan check, equivalence of the placed netlists with the RTL, and the early sign-off run on each placed layout. It takes about 15 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, the ASAP7 routing ECO included, builds the hand-off views, runs the sign-off command whole on each level, and then the project's own checks: the scan shift simulation through every chain, the four-state reset check, utilization, SLVT share, the slice report, the TopMetal2 spacing on IHP, and the three checks of the hand-off views on each kit. Flat timing across a hierarchy does not apply, because both levels are flat blocks. `make signoff SIGNOFF_ARGS=--record` also records the figures in `runs/signoff.csv`. It took 45 minutes in run K3.

`make handoff` (or `make handoff-asap7`, `make handoff-ihp`) writes the views for chip integration from the signed-off database of each level into `build/LEVEL/handoff/`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF of each RC corner, stand-alone SDC for each mode and corner, the slot script and the scan chain files, with a manifest. It then checks them as a chip flow reads them: the netlist, SPEF and SDC against the sign-off figures (`make view-parasitics-<kit>`), the Liberty models against flat timing and in synthesis (`make view-timing-<kit>`), and the LEF in a harness die routed by the router, with the pins of every view compared (`make view-abstract-<kit>`). `make check-faults` shows each own check failing on a damaged input. The [integration notes](doc/integration.rst) describe the views.

The project needs the installed `signoff` command, which is its sign-off. Only its verdict SIGNOFF PASS signs a level off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are described in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, with a clock-gate wrapper per kit |
| `tb/`, `tests/` | The self-checking testbench, its run scripts and the cases from the reference model |
| `model/` | The bit-exact reference model and the case generator |
| `constraints/` | Constraints for the functional and scan shift modes of each kit |
| `flow/`, `scripts/` | The floorplan, grid, placement, scan, clock tree, routing, ECO, hand-off and check scripts |
| `signoff/` | The sign-off configuration of each level and the specification's locked limits |
| `doc/` | Specification, interface guide, integration notes, design review and release notes |
| `runs/` | The run table, the records of each run that decided something, and the layout pictures |

## Closed and open

Closed:

- Both levels give SIGNOFF PASS in one clean-checkout `make signoff` with the lock compared and the die-area goals checked, and every own check passes (run K3 for release 1.0.1, run K2 for release 1.0).
- The hand-off views are read as a chip flow reads them (run K3): the netlist, the SPEF of each RC corner and the stand-alone constraints give the worst slacks of sign-off in both modes at both corners within 0.5 ps, with every loaded net annotated; the timing models agree with flat timing at every port group within 1.0 ps on ASAP7 and 3 ps on IHP, and both models are read by the timer and by synthesis without a warning; the abstract routes in a harness die with no violation, no unreached pin and no wire over the block on a blocked layer, and its pins agree with the models, the netlist and the GDS.
- The timing models carry the 5% on-chip variation in every arc, and the stand-alone constraints name the reference registers that sign-off picks (run V1).
- The ASAP7 hold margin is back above the flow's 8 ps: the routing ECO repairs hold on the routed database on OpenROAD's extraction of the DEF, from +1.8 ps (run E1) to +10.1 ps (run K2), with setup at +64.4 ps.
- The placement density is the utilization target's 0.62 on both kits, which spreads the whitespace into the bands (run D1).
- The full-size RTL passes all nine bench runs, coverage (99.8% of lines, 99.3% of branches) and mutants (30 of 30, and 20 of 20 in control logic) on both levels in runs K2 and K3, and the NUM_BINS regression at 4, 6 and 8 in CI.

Open:

- The hold margins at the fast corner are +10.1 ps on ASAP7 and +58.1 ps on IHP, beyond the hold uncertainty of 8 ps and 50 ps that the constraints already take off. Flat timing of a chip with the block inside it may read hold inside the block a few ps worse than the block alone.
- The sign-off DRC of ASAP7 runs its deck on 36 of the die's 96 windows. Its report names no window, so the draws of `--seed` cannot be added up to the whole die. Three draws of the K2 layout were clean.
- With the ASAP7 stand-alone shift constraints as written, OpenSTA leaves the 10,189 endpoints behind the clock gates untimed, because it passes no edge through `ICGx1` with its test enable held at 1. The integration notes (Scan) give the way to time them, and sign-off times them.
- The abstract blocks its pin layers over the pins too, OpenROAD's own router did not route over the IHP block on TopMetal2 in a trial, and the ASAP7 abstract has no antenna figures (the kit's LEFs have none).
- The placed cell counts are far from the estimates of the requirements on ASAP7 (62% of 45,000) and above them on IHP (129% of 30,000).
