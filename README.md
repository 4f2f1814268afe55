# PMCW code generator and range correlator

This block generates the phase codes of two transmitters of a 77 GHz PMCW radar and correlates the samples of four receivers against them, in six range bins per transmit-receive pair. It is one flat block of logic with no macros, built from one SystemVerilog RTL for two kits: ASAP7 at 1.0 GHz and IHP SG13G2 at 166 MHz, with a second IHP speed grade at 250 MHz and an ASAP7 derivative with eight range bins. Software configures it over AHB-Lite, and it streams one complex correlation per pair and bin per code period to the radar DSP.

![ASAP7 layout, routed](runs/pmcw_asap7_routed.png)

Release 1.1 adds a programmable outer code length (`OUTER_LENGTH`, see the [interface guide](doc/interface.rst)), made as a functional ECO on the signed-off layouts of release 1.0.1. The release RTL in `rtl/` and the layout scripts of release 1.0.1 stay as they are and still build the release levels `pmcw_asap7` and `pmcw_ihp`. The change is a set of patches in `eco/` and a scripted ECO stage per kit, signed off as the levels `pmcw_asap7_eco1` and `pmcw_ihp_eco1` ([Release 1.1 ECO](runs/eco1.rst)).

Release 1.2 adds that speed grade, `pmcw_ihp_250`: the release 1.1 function on IHP SG13G2 with its core clock at 250 MHz (4.000 ns), built from synthesis to GDS from the patched copy of release 1.1, in the outline and with the pins and TopMetal1 straps of release 1.1, so that it drops into the chip floorplan where release 1.1 stands ([250 MHz IHP grade](runs/ihp_250.rst)). The four released levels are unchanged.

Release 1.3 adds that derivative, `pmcw_asap7_8bin`: the release 1.1 function on ASAP7 at 1.0 GHz with `NUM_BINS = 8`, built from synthesis to GDS from the patched copy of release 1.1 with the default bin count set to 8, in an outline of its own at 62% and 1.6:1, with the pins on the edges and in the order of release 1.1 ([Eight-bin ASAP7 derivative](runs/asap7_8bin.rst)). The five released levels are unchanged.

Release 1.1.1 changes only the abstract of every level: each pin and supply strap is cut out of the obstruction of its layer, so that a chip router reaches the pins and the chip's grid lands on the straps, as two routers and a chip grid show in the harness of the view checks ([Checks of the hand-off views](runs/view_checks.rst), Release 1.1.1). The layouts are those of release 1.1.

**Release 1.3** is commit fc9d919: its clean-checkout `make signoff` (run K9) gave SIGNOFF PASS on all six levels, and all 80 steps passed in 119 minutes, every own check and view check of the derivative included. The five released levels gave the figures of run K8 and views equal to release 1.2's, and the derivative the figures of trial N3. Later commits change documents and run records, add the density report (`make density-<level>`) and start the derivative's CI chain later, and none of them changes a build. **Release 1.2** is commit 625f115: its clean-checkout `make signoff` (run K8) gave SIGNOFF PASS on all five levels, and all 67 steps passed, every own check and view check of the grade included. The four released levels gave the figures of run K7 and views equal to release 1.1.1's. Later commits change only documents and run records. **Release 1.1.1** is commit 5516046: its clean-checkout `make signoff` (run K7) gave SIGNOFF PASS on all four levels, and every own check passed on each, the new checks of the abstract included. Later commits change only documents and run records. **Release 1.1** is commit fd3dffe (run K6). **Release 1.0.1** is commit 340b38a (run K3, [Checks of the hand-off views](runs/view_checks.rst)), and release 1.0 is commit 554ea53 (run K2, [Closure](runs/closure.rst)). The release note is [Release notes](doc/release_notes.rst). The release RTL and the outline are frozen from commit 18cfb8f.

## Targets and results

The ASAP7 and IHP figures are those of the ECO levels in run K7, the clean-checkout `make signoff` of release 1.1.1, which equal those of run K6 (release 1.1) and were repeated by runs K8 and K9. The release levels gave SIGNOFF PASS again with the figures of release 1.0.1 (run K3, in brackets where they differ). Runs F2 and K4 gave the same figures. The figures of the 250 MHz grade are those of trial A5 (run record of the grade), which run K8 rebuilt from a clean checkout. Those of the eight-bin derivative are those of trial N3 (run record of the derivative), which run K9 rebuilt from a clean checkout.

| Target | Specification | ASAP7 | IHP | IHP 250 MHz grade | ASAP7 eight bins |
|---|---|---|---|---|---|
| Setup at the slow corner, 5% OCV | met at 1.0 GHz (SS, 0.63 V, 100 C), 166 MHz and 250 MHz (slow, 1.08 V, 125 C) | +58.6 ps (+64.4 ps) | +0.773 ns (+1.099 ns) | +0.039 ns | +54.8 ps |
| Hold at the slow and fast corners, both modes | met | +10.1 ps (FF) | +58.5 ps (fast) (+58.1 ps) | +62.2 ps (fast) | +10.2 ps (FF) |
| Utilization of the final layout | 62%, checked within 1.5 points | 62.3% (61.8%) | 62.4% (61.9%) | 63.2% | 62.2% |
| Outline, width x height | 1.6:1 and 1.2:1, fixed at RTL freeze; the grade in the IHP outline; the derivative's own at 62% and 1.6:1 | 116.694 x 72.900 um | 1,248.96 x 1,039.50 um | 1,248.96 x 1,039.50 um | 130.464 x 81.540 um |
| Die area | at most 8,507.0 um2 (ASAP7) and 1,298,294.0 um2 (IHP, both grades); the derivative's own goal at most 10,638.1 um2 | 8,506.99 um2 | 1,298,293.92 um2 | 1,298,293.92 um2 | 10,638.03 um2 |
| Pins, pin order and straps of the grade and the derivative | those of release 1.1 (frozen table); the derivative's on the same edges in the same order | | | the same, abstract equal but for antenna figures | edges and order of release 1.1 (frozen: ports, pin order) |
| SLVT share of cells | at most 35% (ASAP7) | 0% | the kit has no SLVT class | the kit has no SLVT class | 0% |
| Static IR drop per rail, at the workload's power | 3% (ASAP7), 2% (IHP) | 2.26% | 0.33% | 0.58% (at 104.1 mW) | 1.82% (at 19.25 mW) |
| Frame start to first chip at zero delay | at most 8 cycles | 5 | 5 | 5 | 5 |
| Receive samples per receiver per cycle | at least 2 | 2 | 2 | 2 | 2 |
| Results per pair and bin per code period | at least 1 | 1 | 1 | 1 | 1 |
| Sliced flops within two rows of their slots | all | 3,937 of 3,937 | 3,937 of 3,937 | 3,937 of 3,937 | 5,153 of 5,153 |
| DRC | clean | clean | clean | clean | clean |
| LVS, routing, antennas | clean | clean | clean | clean | clean |
| Start cells moved, removed or resized by the ECO | none (frozen table) | none | none | not an ECO | not an ECO |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Placed cells | about 45,000 (ASAP7), 30,000 (IHP), estimates | 28,237 (27,916) | 38,986 (38,583) | 39,572 | 35,288 |
| Abstract in a chip harness (integration notes, Routing over the block) | every pin reached by two routers, every strap joined to a chip grid | 250 of 250 pins by both routers, 21 of 21 straps (K7) | 250 of 250 pins by both routers, 49 of 49 straps, TopMetal2 straight over the block (K7) | 250 of 250 pins by both routers, 49 of 49 straps, TopMetal2 straight over the block (K8) | 250 of 250 pins by both routers, 24 of 24 straps (N3) |

The cell counts of the requirements are estimates, not limits, and they turned out wrong for this design. The specification (Floorplan, Size) gives the measured size and the reason: ASAP7 builds the adders from full-adder cells, which IHP's library lacks.

## Using the repository

The test command is `bash .ci/run`, which installs what is missing and runs `make ci`: the bench, coverage and mutants on the RTL of the release levels and on the patched copy of the ECO levels and the 250 MHz grade (the grade's at its own clocks), the NUM_BINS regression (`tests/run_params.sh`) on both copies, synthesis and placement of both kits, the floorplan check, equivalence of the placed netlists with the RTL, the early sign-off run on each placed layout, and the synthesis of the patched copy with the early run of each ECO level on it. For the grade CI runs its synthesis at 4.000 ns, its placement through detailed placement, the floorplan check, equivalence of the placed netlist and the early run on its placed layout. The eight-bin derivative's bench, coverage and mutants run beside those of the ECO levels and the grade, and its chain (synthesis, placement, floorplan check, equivalence and early run, `make chain-asap7-8bin`) runs in the background beside the other steps, from the patched copies on. A clean-clone rehearsal of commit 2304c7a with an empty HOME passed all 26 steps in 23 minutes, and the derivative's chain took 2 minutes of that beside the bench of the patched levels (one of fc9d919 passed 25 steps in 22 minutes beside the layout builds of run K9, and one of 606d4b3, before the derivative, 24 steps in 21 minutes).

`make eco-source` applies the patches in `eco/` (RTL, model, bench) to a copy of the release files in `build/eco1/` and writes the cases again with the patched generator. `make eight-bin-source` copies the patched RTL into `build/8bin/rtl` with the default of `NUM_BINS` set to 8, stops if the copy differs in anything else, and writes the eight-bin cases into `build/8bin/tests/cases`.

`make signoff` rebuilds all six levels from a clean checkout to GDS: each release level with the ASAP7 routing ECO, then on its signed-off database the release 1.1 ECO stage (`make eco1-asap7`, `make eco1-ihp`), after the IHP levels the 250 MHz grade (`make layout-ihp-250`), whose floorplan takes its pins from the IHP release, and after the ASAP7 levels the eight-bin derivative (`make layout-asap7-8bin`), whose floorplan takes its pin order from the ASAP7 release. The sign-off runs go in three lanes side by side. It builds the hand-off views, runs the sign-off command whole on each level, and then the project's own checks on each level: the scan shift simulation through every chain, the four-state reset check, utilization, SLVT share, the slice report, the TopMetal2 spacing on IHP, and the six checks of the hand-off views, and two comparisons: the views of the five released levels against those of release 1.2 (`make check-release-views`, tables of run K8 in `runs/release_views/`), and the grade's abstract against release 1.1's (`make check-lef-ihp-250`). Flat timing across a hierarchy does not apply, because every level is a flat block. `make signoff SIGNOFF_ARGS=--record` also records the figures in `runs/signoff.csv`. It took 104 minutes for four levels in run K7, 144 minutes for five in run K8, and 119 minutes for six in run K9 with the sign-off runs in lanes.

`make handoff` writes the release 1.1 views for chip integration from the ECO database of each kit into `build/pmcw_asap7_eco1/handoff/` and `build/pmcw_ihp_eco1/handoff/`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF of each RC corner, stand-alone SDC for each mode and corner, the slot script and the scan chain files, with a manifest. `make handoff-asap7` and `make handoff-ihp` write those of release 1.0.1. Each then checks the views as a chip flow reads them: the netlist, SPEF and SDC against the sign-off figures (`make view-parasitics-<level>`), the Liberty models against flat timing and in synthesis (`make view-timing-<level>`), the LEF's cut-outs against the kit's spacing (`make view-geometry-<level>`), the LEF in a harness die routed by the project's router with the pins of every view compared (`make view-abstract-<level>`), the same harness routed by OpenROAD's router (`make view-openroad-<level>`), and a harness that joins a chip grid to every strap, routed by both (`make view-grid-<level>`), where the level is `asap7`, `ihp`, `asap7-eco1`, `ihp-eco1`, `ihp-250` or `asap7-8bin`. `make handoff-ihp-250` writes the views of the 250 MHz grade into `build/pmcw_ihp_250/handoff/`, and `make handoff-asap7-8bin` those of the eight-bin derivative into `build/pmcw_asap7_8bin/handoff/`. `make check-faults` shows each own check failing on a damaged input, the case generator's zero-slack check included, and in the clone of run K9 it caught all 15 faults. The [integration notes](doc/integration.rst) describe the views and what release 1.1 changes in them.

The project needs the installed `signoff` command, which is its sign-off. Only its verdict SIGNOFF PASS signs a level off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are described in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|---|
| `rtl/` | The release RTL, one module per file, with a clock-gate wrapper per kit |
| `eco/` | The release 1.1 change: patches of the RTL, model and bench, and the ECO logic of the layout change |
| `tb/`, `tests/` | The self-checking testbench, its run scripts and the cases from the reference model |
| `model/` | The bit-exact reference model and the case generator |
| `constraints/` | Constraints for the functional and scan shift modes of each kit |
| `flow/`, `scripts/` | The floorplan, grid, placement, scan, clock tree, routing, ECO, hand-off and check scripts |
| `signoff/` | The sign-off configuration of each level, the release 1.1 ECO levels, the 250 MHz grade and the eight-bin derivative included, and the specification's locked limits |
| `doc/` | Specification, interface guide, integration notes, design review and release notes |
| `runs/` | The run table, the records of each run that decided something, and the layout pictures |

## Closed and open

Closed:

- Release 1.3: in run K9 all 80 steps of `make signoff` passed on the six levels. The eight-bin derivative gives SIGNOFF PASS in its own outline of 62% at 1.6:1 (trial N3, equal in K9), with the ports and pin order of release 1.1 held by sign-off's frozen check, a static drop of 1.82% with its own grid, and every own check and the six view checks passing on it. The bench's twelve runs pass on the eight-bin RTL with eight-bin cases that reach the readout's zero slack, in 1.28 s of simulation against the command's 40 s, with coverage and mutants passing. The case generator's six-bin output is unchanged for both generators. The views of the five released levels equal release 1.2's (`make check-release-views`), so the derivative and the shared scripts changed none of them.
- The grade's accumulators are the adders that synthesis builds at 4.000 ns, not full parallel-prefix adders. This is a decision that trials L1 to L4 support (design review, Release 1.2): the loop keeps +0.26 ns at placement, and every budget that forces a prefix network over the low bits ends at or above the utilization check's 63.5% in the outline that the chip asks for.
- Release 1.2: the 250 MHz grade gives SIGNOFF PASS in the release 1.1 outline with the release's pins and straps (trial A5), the scan shift, reset, utilization, slice and TM2.bR checks and the six view checks pass on it, and its abstract equals release 1.1's but for antenna figures. The bench, coverage and mutants pass at its own clocks (5:1), with no item listed as failing. In run K8 all 67 steps of `make signoff` passed on the five levels, the grade's figures equal those of A5, and the views of the four released levels equal release 1.1.1's (`make check-release-views`), so the grade changed none of them.
- Release 1.1.1: in run K7 all four levels give SIGNOFF PASS with the figures of release 1.1, and all 52 steps of `make signoff` pass, the new checks of the abstract included. The abstract of every level leaves each pin and strap free with a clearance of the layer's spacing, too narrow for a wire, and stays obstructed elsewhere on every wiring layer. In the harness of all four levels the project's router and OpenROAD's router reach every pin with no violation, the crossing nets of blocked layers stay outside the outline, the IHP TopMetal2 net crosses straight over the block, and a chip grid joins every strap (runs V2 and K7). The earlier TopMetal2 detour came from OpenROAD's global router and its routing-layer range, and the integration notes say what a chip flow on it must set. Apart from the abstract, the views of K7 equal those of release 1.1 (K6), the GDS and SPEF apart from their dates.
- Release 1.1: all four levels give SIGNOFF PASS in one clean-checkout `make signoff` with the lock compared, and every own check passes on all four, the checks of the hand-off views included (run K6).
- The ECO levels are built by the scripted ECO stage from the release databases, with `rtl/` unchanged. Their netlists are proved equal to the patched RTL by the equivalence checker and by sign-off's `equiv` and `rtl` checks. Sign-off's frozen check holds the ports, pins, pin order, outline, placement and clock trees of release 1.0.1, with only the new flops (and on IHP the new leaf buffers) excepted, and no start cell was moved, removed or resized.
- The new function is tested from the interface guide by the runs `outer`, `outer_long` and `outer_register` and the patched ERROR test, bit-exact against the patched model, with coverage of 99.8% of lines and 99.3% of branches and mutants passing on both ECO levels. Each new run fails on RTL with the wrap at 64 or at `M`, with the next index not loaded at a frame start, or with the active `M` loaded every cycle. The review rows E1 to E5 of the [design review](doc/design_review.rst) name their runs.
- Release 1.0.1's closed items stand: the checks of the hand-off views, the timing models with the on-chip variation, the ASAP7 hold margin above the flow's 8 ps, the placement density of 0.62, and the full-size RTL passing every bench run, coverage and mutants on the release levels.

Open:

- The derivative's timing-model check has a tolerance of 3.1 ps instead of the kit's 3.0 ps, derived again from its own views by the rule that set the kit's (largest bound 3.05 ps at the late chip_data arcs, largest difference 1.4 ps).
- The derivative's strips are the plan's 13% and 6% of the core height, and hold 39% and 32% of their area at detailed placement. Their own logic would fill about 10% and 4% at 62%, so the bands could be larger still. The bands reach at most 70% at detailed placement, which the plan aimed at.
- The derivative's hold margin at FF is +10.2 ps, on a scan path into a shadow register, like the release's +10.1 ps. Sign-off's DRC ran on 36 of its 126 windows, and three more draws of 36 (`--seed 2`, 3 and 4) passed too, with their overlap not counted.
- The grade's setup margin at sign-off is 39 ps (1% of the period), in the replica fan-out into the addend stage. Sign-off reads 68 ps below the flow's final figure, and larger repair margins, which would cover that, end above 63.5% (trials A4 and A6). Its utilization of 63.24% leaves 0.26 points below the check's bound.
- The ECO costs setup margin where its last select follows an old next state: +58.6 ps on ASAP7 (the core reset's path into `period_index`) and +0.773 ns on IHP (the outer select into `outer_chips[0]`), against +64.4 ps and +1.099 ns in release 1.0.1.
- The ECO logic has 290 cells on ASAP7 and 349 on IHP, against the plan's few tens of gates, mostly the two 64-way selects of the outer bit that the registered next index needs.
- Sign-off's mutant draw puts few mutants into the new logic. A sweep of 78 mutants of the new logic caught 75. The three that survive change reset values of the next index and of the pending and active `M`, which the block reloads before any output can show them.
- The ECO levels' bench has 12 runs, which is the most that sign-off takes, so a further test of release 1.1 must join an existing run.
- The ASAP7 abstract has no antenna figures, because the kit's cell LEFs have none, and none is made up.
- The chip grid of the harness is drawn by the project's script, and its rules are checked by the project's grid check and the routers' reports, not by a DRC deck or a chip's own grid generator.
- A chip flow on OpenROAD must route the nets that cross the IHP block on TopMetal2 in a global-route pass of their own (integration notes, Routing over the block).
- Release 1.0.1's open items remain: the hold margins at the fast corner (+10.1 ps on ASAP7, +58.5 ps on IHP), the ASAP7 sign-off DRC on 36 of 96 windows, the ASAP7 shift mode in OpenSTA, and the placed cell counts against the estimates.
