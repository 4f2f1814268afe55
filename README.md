# PMCW code generator and range correlator

This block generates the phase codes of two transmitters of a 77 GHz PMCW radar and correlates the samples of four receivers against them, in six range bins per transmit-receive pair. It is one flat block of logic with no macros, built from one SystemVerilog RTL for two kits: ASAP7 at 1.0 GHz and IHP SG13G2 at 166 MHz. Software configures it over AHB-Lite, and it streams one complex correlation per pair and bin per code period to the radar DSP.

![ASAP7 layout, routed](runs/pmcw_asap7_routed.png)

Both levels are **signed off**: the sign-off command gives SIGNOFF PASS on pmcw_ihp (run S1, layout of commit a4ca78d) and on pmcw_asap7 (run E1, the ASAP7 layout after the routing ECO of commit 637ddc4). The figures below come from those runs, listed in [runs/index.rst](runs/index.rst), whose sign-off runs include the bench that gives the throughput figures. The RTL and the outline are frozen from commit 18cfb8f.

## Targets and results

| Target | Specification | ASAP7 | IHP |
|---|---|---|---|
| Setup at the slow corner, 5% OCV | met at 1.0 GHz (SS, 0.63 V, 100 C) and 166 MHz (slow, 1.08 V, 125 C) | +61.0 ps | +1.067 ns |
| Hold at the slow and fast corners, both modes | met | +1.8 ps (FF) | +54.8 ps (fast) |
| Utilization of the final layout | 62% | 61.7% | 61.9% |
| Outline, width x height | 1.6:1 and 1.2:1, fixed at RTL freeze | 116.694 x 72.900 um | 1,248.96 x 1,039.50 um |
| SLVT share of cells | at most 35% | 0% | |
| Static IR drop per rail | 3% (ASAP7), 2% (IHP) | 2.17% | 0.33% |
| Frame start to first chip at zero delay | at most 8 cycles | 5 | 5 |
| Receive samples per receiver per cycle | at least 2 | 2 | 2 |
| Results per pair and bin per code period | at least 1 | 1 | 1 |
| Sliced flops within two rows of their slots | all | 3,937 of 3,937 | 3,937 of 3,937 |
| DRC | clean | clean | clean |
| LVS, antennas, routing | clean | clean | clean |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Placed cells | about 45,000 (ASAP7), 30,000 (IHP), estimates | 27,882 | 38,417 |

The cell counts are the specification's estimates, not limits. The trial synthesis at NUM_BINS 4 to 8 ([runs/nb_trial.rst](runs/nb_trial.rst)) found no bin count near both, and NUM_BINS 6 gives the smallest worst error.

## Using the repository

The test command is `bash .ci/run`, which installs what is missing and runs `make ci`: the bench, coverage and mutants on the RTL of both levels, the NUM_BINS regression (`tests/run_params.sh`), synthesis and placement of both kits, the floorplan check, equivalence of the placed netlists with the RTL, and the early sign-off run on each placed layout. It takes about 15 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command whole on each level, and then the project's own checks: the scan shift simulation through every chain, the four-state reset check, utilization, SLVT share, the slice report and the TopMetal2 spacing on IHP. Flat timing across a hierarchy does not apply, because both levels are flat blocks.

The project needs the installed `signoff` command, which is its sign-off. Only its verdict SIGNOFF PASS signs a level off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are described in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, with a clock-gate wrapper per kit |
| `tb/`, `tests/` | The self-checking testbench, its run scripts and the cases from the reference model |
| `model/` | The bit-exact reference model and the case generator |
| `constraints/` | Constraints for the functional and scan shift modes of each kit |
| `flow/`, `scripts/` | The floorplan, grid, placement, scan, clock tree, routing and check scripts |
| `signoff/` | The sign-off configuration of each level and the specification's locked limits |
| `doc/` | Specification, interface guide, integration notes and design review |
| `runs/` | The run table, the records of each run that decided something, and the layout pictures |

## Closed and open

Closed:

- The full-size RTL passes all nine bench runs on both design files, from random start states too, the NUM_BINS regression at 4, 6 and 8, coverage (99.8% of lines, 99.3% of branches) and mutants (30 of 30, and 20 of 20 in control logic), in run S1.
- Both kits are routed with no overflow and no router marker, merged to GDS, and pass LVS, equivalence with the RTL, the gate-level runs, the crossings, timing in both modes at every corner, power and IR drop.
- The project's own checks pass on both kits: the scan shift simulation through all eight chains, the four-state reset check, utilization, SLVT share, the slice report and the TopMetal2 spacing on IHP. The clock-path slew is not limited in the constraints, so no own slew check is needed.
- Both levels give SIGNOFF PASS. The last two DRC markers on ASAP7 were cleared by a scripted routing ECO on the final database ([runs/eco_drc.rst](runs/eco_drc.rst)).
- `make signoff` ran end to end from a clean checkout of commit f17c308, before the ECO, with every own check passing ([runs/signoff_s1.rst](runs/signoff_s1.rst)).

Open:

- The ASAP7 hold margin at the fast corner is +1.8 ps.
- The ASAP7 abstract, parasitics and timing models are written from the database before the ECO, which rerouted 6 nets. The GDS and the DEF are the ECO's.
- `make signoff` has not yet run end to end with the ECO stage in it.
- The placed cell counts are far from the estimates on ASAP7 (62% of 45,000) and above them on IHP (128% of 30,000).
