# PMCW code generator and range correlator

This block generates the phase codes of two transmitters of a 77 GHz PMCW radar and correlates the samples of four receivers against them, in six range bins per transmit-receive pair. It is one flat block of logic with no macros, built from one SystemVerilog RTL for two kits: ASAP7 at 1.0 GHz and IHP SG13G2 at 166 MHz, with a second IHP speed grade at 250 MHz. Software configures it over AHB-Lite, and it streams one complex correlation per pair and bin per code period to the radar DSP.

![ASAP7 layout, routed](runs/pmcw_asap7_routed.png)

Release 1.1 adds a programmable outer code length (`OUTER_LENGTH`, see the [interface guide](doc/interface.rst)), made as a functional ECO on the signed-off layouts of release 1.0.1. The release RTL in `rtl/` and the layout scripts of release 1.0.1 stay as they are and still build the release levels `pmcw_asap7` and `pmcw_ihp`. The change is a set of patches in `eco/` and a scripted ECO stage per kit, signed off as the levels `pmcw_asap7_eco1` and `pmcw_ihp_eco1` ([Release 1.1 ECO](runs/eco1.rst)).

Release 1.2 adds that speed grade, `pmcw_ihp_250`: the release 1.1 function on IHP SG13G2 with its core clock at 250 MHz (4.000 ns), built from synthesis to GDS from the patched copy of release 1.1, in the outline and with the pins and TopMetal1 straps of release 1.1, so that it drops into the chip floorplan where release 1.1 stands ([250 MHz IHP grade](runs/ihp_250.rst)). The four released levels are unchanged.

Release 1.1.1 changes only the abstract of every level: each pin and supply strap is cut out of the obstruction of its layer, so that a chip router reaches the pins and the chip's grid lands on the straps, as two routers and a chip grid show in the harness of the view checks ([Checks of the hand-off views](runs/view_checks.rst), Release 1.1.1). The layouts are those of release 1.1.

**Release 1.2** is commit 625f115: its clean-checkout `make signoff` (run K8) gave SIGNOFF PASS on all five levels, and all 67 steps passed, every own check and view check of the grade included. The four released levels gave the figures of run K7 and views equal to release 1.1.1's. Later commits change only documents and run records. **Release 1.1.1** is commit 5516046: its clean-checkout `make signoff` (run K7) gave SIGNOFF PASS on all four levels, and every own check passed on each, the new checks of the abstract included. Later commits change only documents and run records. **Release 1.1** is commit fd3dffe (run K6). **Release 1.0.1** is commit 340b38a (run K3, [Checks of the hand-off views](runs/view_checks.rst)), and release 1.0 is commit 554ea53 (run K2, [Closure](runs/closure.rst)). The release note is [Release notes](doc/release_notes.rst). The release RTL and the outline are frozen from commit 18cfb8f.

## Targets and results

The ASAP7 and IHP figures are those of the ECO levels in run K7, the clean-checkout `make signoff` of release 1.1.1, which equal those of run K6 (release 1.1). The release levels gave SIGNOFF PASS again with the figures of release 1.0.1 (run K3, in brackets where they differ). Runs F2 and K4 gave the same figures. The figures of the 250 MHz grade are those of trial A5 (run record of the grade), which run K8 rebuilt from a clean checkout.

| Target | Specification | ASAP7 | IHP | IHP 250 MHz grade |
|---|---|---|---|---|
| Setup at the slow corner, 5% OCV | met at 1.0 GHz (SS, 0.63 V, 100 C), 166 MHz and 250 MHz (slow, 1.08 V, 125 C) | +58.6 ps (+64.4 ps) | +0.773 ns (+1.099 ns) | +0.039 ns |
| Hold at the slow and fast corners, both modes | met | +10.1 ps (FF) | +58.5 ps (fast) (+58.1 ps) | +62.2 ps (fast) |
| Utilization of the final layout | 62%, checked within 1.5 points | 62.3% (61.8%) | 62.4% (61.9%) | 63.2% |
| Outline, width x height | 1.6:1 and 1.2:1, fixed at RTL freeze; the grade in the IHP outline | 116.694 x 72.900 um | 1,248.96 x 1,039.50 um | 1,248.96 x 1,039.50 um |
| Die area | at most 8,507.0 um2 (ASAP7) and 1,298,294.0 um2 (IHP, both grades) | 8,506.99 um2 | 1,298,293.92 um2 | 1,298,293.92 um2 |
| Pins, pin order and straps of the grade | those of release 1.1 (frozen table) | | | the same, abstract equal but for antenna figures |
| SLVT share of cells | at most 35% (ASAP7) | 0% | the kit has no SLVT class | the kit has no SLVT class |
| Static IR drop per rail, at the workload's power | 3% (ASAP7), 2% (IHP) | 2.26% | 0.33% | 0.58% (at 104.1 mW) |
| Frame start to first chip at zero delay | at most 8 cycles | 5 | 5 | 5 |
| Receive samples per receiver per cycle | at least 2 | 2 | 2 | 2 |
| Results per pair and bin per code period | at least 1 | 1 | 1 | 1 |
| Sliced flops within two rows of their slots | all | 3,937 of 3,937 | 3,937 of 3,937 | 3,937 of 3,937 |
| DRC | clean | clean | clean | clean |
| LVS, routing, antennas | clean | clean | clean | clean |
| Start cells moved, removed or resized by the ECO | none (frozen table) | none | none | not an ECO |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Placed cells | about 45,000 (ASAP7), 30,000 (IHP), estimates | 28,237 (27,916) | 38,986 (38,583) | 39,572 |
| Abstract in a chip harness (integration notes, Routing over the block) | every pin reached by two routers, every strap joined to a chip grid | 250 of 250 pins by both routers, 21 of 21 straps (K7) | 250 of 250 pins by both routers, 49 of 49 straps, TopMetal2 straight over the block (K7) | 250 of 250 pins by both routers, 49 of 49 straps, TopMetal2 straight over the block (K8) |

The cell counts of the requirements are estimates, not limits, and they turned out wrong for this design. The specification (Floorplan, Size) gives the measured size and the reason: ASAP7 builds the adders from full-adder cells, which IHP's library lacks.

## Using the repository

The test command is `bash .ci/run`, which installs what is missing and runs `make ci`: the bench, coverage and mutants on the RTL of the release levels and on the patched copy of the ECO levels and the 250 MHz grade (the grade's at its own clocks), the NUM_BINS regression (`tests/run_params.sh`) on both copies, synthesis and placement of both kits, the floorplan check, equivalence of the placed netlists with the RTL, the early sign-off run on each placed layout, and the synthesis of the patched copy with the early run of each ECO level on it. For the grade CI runs its synthesis at 4.000 ns, its placement through detailed placement, the floorplan check, equivalence of the placed netlist and the early run on its placed layout. A clean-clone rehearsal of commit 606d4b3 with an empty HOME passed all 24 steps in 21 minutes, while `make check-faults` ran beside it (and one of commit 3ef947c in 20 minutes, beside two sign-off runs of the grade).

`make eco-source` applies the patches in `eco/` (RTL, model, bench) to a copy of the release files in `build/eco1/` and writes the cases again with the patched generator.

`make signoff` rebuilds all five levels from a clean checkout to GDS: each release level with the ASAP7 routing ECO, then on its signed-off database the release 1.1 ECO stage (`make eco1-asap7`, `make eco1-ihp`), and after the IHP levels the 250 MHz grade (`make layout-ihp-250`), whose floorplan takes its pins from the IHP release. It builds the hand-off views, runs the sign-off command whole on each level, and then the project's own checks on each level: the scan shift simulation through every chain, the four-state reset check, utilization, SLVT share, the slice report, the TopMetal2 spacing on IHP, and the six checks of the hand-off views, and two comparisons: the views of the four released levels against those of release 1.1.1 (`make check-release-views`, tables in `runs/release_views/`), and the grade's abstract against release 1.1's (`make check-lef-ihp-250`). Flat timing across a hierarchy does not apply, because every level is a flat block. `make signoff SIGNOFF_ARGS=--record` also records the figures in `runs/signoff.csv`. It took 104 minutes for four levels in run K7 and 144 minutes for five in run K8.

`make handoff` writes the release 1.1 views for chip integration from the ECO database of each kit into `build/pmcw_asap7_eco1/handoff/` and `build/pmcw_ihp_eco1/handoff/`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF of each RC corner, stand-alone SDC for each mode and corner, the slot script and the scan chain files, with a manifest. `make handoff-asap7` and `make handoff-ihp` write those of release 1.0.1. Each then checks the views as a chip flow reads them: the netlist, SPEF and SDC against the sign-off figures (`make view-parasitics-<level>`), the Liberty models against flat timing and in synthesis (`make view-timing-<level>`), the LEF's cut-outs against the kit's spacing (`make view-geometry-<level>`), the LEF in a harness die routed by the project's router with the pins of every view compared (`make view-abstract-<level>`), the same harness routed by OpenROAD's router (`make view-openroad-<level>`), and a harness that joins a chip grid to every strap, routed by both (`make view-grid-<level>`), where the level is `asap7`, `ihp`, `asap7-eco1`, `ihp-eco1` or `ihp-250`. `make handoff-ihp-250` writes the views of the 250 MHz grade into `build/pmcw_ihp_250/handoff/`. `make check-faults` shows each own check failing on a damaged input. The [integration notes](doc/integration.rst) describe the views and what release 1.1 changes in them.

The project needs the installed `signoff` command, which is its sign-off. Only its verdict SIGNOFF PASS signs a level off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are described in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | The release RTL, one module per file, with a clock-gate wrapper per kit |
| `eco/` | The release 1.1 change: patches of the RTL, model and bench, and the ECO logic of the layout change |
| `tb/`, `tests/` | The self-checking testbench, its run scripts and the cases from the reference model |
| `model/` | The bit-exact reference model and the case generator |
| `constraints/` | Constraints for the functional and scan shift modes of each kit |
| `flow/`, `scripts/` | The floorplan, grid, placement, scan, clock tree, routing, ECO, hand-off and check scripts |
| `signoff/` | The sign-off configuration of each level, the release 1.1 ECO levels and the 250 MHz grade included, and the specification's locked limits |
| `doc/` | Specification, interface guide, integration notes, design review and release notes |
| `runs/` | The run table, the records of each run that decided something, and the layout pictures |

## Closed and open

Closed:

- Release 1.2: the 250 MHz grade gives SIGNOFF PASS in the release 1.1 outline with the release's pins and straps (trial A5), the scan shift, reset, utilization, slice and TM2.bR checks and the six view checks pass on it, and its abstract equals release 1.1's but for antenna figures. The bench, coverage and mutants pass at its own clocks (5:1), with no item listed as failing. In run K8 all 67 steps of `make signoff` passed on the five levels, the grade's figures equal those of A5, and the views of the four released levels equal release 1.1.1's (`make check-release-views`), so the grade changed none of them.
- Release 1.1.1: in run K7 all four levels give SIGNOFF PASS with the figures of release 1.1, and all 52 steps of `make signoff` pass, the new checks of the abstract included. The abstract of every level leaves each pin and strap free with a clearance of the layer's spacing, too narrow for a wire, and stays obstructed elsewhere on every wiring layer. In the harness of all four levels the project's router and OpenROAD's router reach every pin with no violation, the crossing nets of blocked layers stay outside the outline, the IHP TopMetal2 net crosses straight over the block, and a chip grid joins every strap (runs V2 and K7). The earlier TopMetal2 detour came from OpenROAD's global router and its routing-layer range, and the integration notes say what a chip flow on it must set. Apart from the abstract, the views of K7 equal those of release 1.1 (K6), the GDS and SPEF apart from their dates.
- Release 1.1: all four levels give SIGNOFF PASS in one clean-checkout `make signoff` with the lock compared, and every own check passes on all four, the checks of the hand-off views included (run K6).
- The ECO levels are built by the scripted ECO stage from the release databases, with `rtl/` unchanged. Their netlists are proved equal to the patched RTL by the equivalence checker and by sign-off's `equiv` and `rtl` checks. Sign-off's frozen check holds the ports, pins, pin order, outline, placement and clock trees of release 1.0.1, with only the new flops (and on IHP the new leaf buffers) excepted, and no start cell was moved, removed or resized.
- The new function is tested from the interface guide by the runs `outer`, `outer_long` and `outer_register` and the patched ERROR test, bit-exact against the patched model, with coverage of 99.8% of lines and 99.3% of branches and mutants passing on both ECO levels. Each new run fails on RTL with the wrap at 64 or at `M`, with the next index not loaded at a frame start, or with the active `M` loaded every cycle. The review rows E1 to E5 of the [design review](doc/design_review.rst) name their runs.
- Release 1.0.1's closed items stand: the checks of the hand-off views, the timing models with the on-chip variation, the ASAP7 hold margin above the flow's 8 ps, the placement density of 0.62, and the full-size RTL passing every bench run, coverage and mutants on the release levels.

Open:

- The grade's accumulators are not full parallel-prefix adders, as the specification had planned. Synthesis at 4.000 ns builds a prefix carry over the sign-extended bits and a ripple over the low bits, and the loop keeps +0.26 ns at placement. Every synthesis budget for the loop that gives a prefix network over the low bits ends at 63.38% to 64.30% of the core, at or above the utilization check's 63.5% in the outline that the chip asks for (trials L1 to L4).
- The grade's setup margin at sign-off is 39 ps (1% of the period), in the replica fan-out into the addend stage. Sign-off reads 68 ps below the flow's final figure, and larger repair margins, which would cover that, end above 63.5% (trials A4 and A6). Its utilization of 63.24% leaves 0.26 points below the check's bound.
- The ECO costs setup margin where its last select follows an old next state: +58.6 ps on ASAP7 (the core reset's path into `period_index`) and +0.773 ns on IHP (the outer select into `outer_chips[0]`), against +64.4 ps and +1.099 ns in release 1.0.1.
- The ECO logic has 290 cells on ASAP7 and 349 on IHP, against the plan's few tens of gates, mostly the two 64-way selects of the outer bit that the registered next index needs.
- Sign-off's mutant draw puts few mutants into the new logic. A sweep of 78 mutants of the new logic caught 75. The three that survive change reset values of the next index and of the pending and active `M`, which the block reloads before any output can show them.
- The ECO levels' bench has 12 runs, which is the most that sign-off takes, so a further test of release 1.1 must join an existing run.
- The ASAP7 abstract has no antenna figures, because the kit's cell LEFs have none, and none is made up.
- The chip grid of the harness is drawn by the project's script, and its rules are checked by the project's grid check and the routers' reports, not by a DRC deck or a chip's own grid generator.
- A chip flow on OpenROAD must route the nets that cross the IHP block on TopMetal2 in a global-route pass of their own (integration notes, Routing over the block).
- Release 1.0.1's open items remain: the hold margins at the fast corner (+10.1 ps on ASAP7, +58.5 ps on IHP), the ASAP7 sign-off DRC on 36 of 96 windows, the ASAP7 shift mode in OpenSTA, and the placed cell counts against the estimates.
