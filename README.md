# PMCW code generator and range correlator

This block generates the phase codes of two transmitters of a 77 GHz PMCW radar and correlates the samples of four receivers against them, in six range bins per transmit-receive pair. It is one flat block of logic with no macros, built from one SystemVerilog RTL for two kits: ASAP7 at 1.0 GHz and IHP SG13G2 at 166 MHz, with a second IHP speed grade at 250 MHz and an ASAP7 derivative with eight range bins. The derivative carries spare cells, and its first change in metal alone (`BUS_ERROR` in `STATUS`) is a level of its own. Software configures it over AHB-Lite, and it streams one complex correlation per pair and bin per code period to the radar DSP.

![ASAP7 layout, routed](runs/pmcw_asap7_routed.png)

## Releases

| Release | Commit | Clean-checkout run | Levels | What changed |
|---|---|---|---|---|
| 1.0 | 554ea53 | K2 ([Closure](runs/closure.rst)) | `pmcw_asap7`, `pmcw_ihp` | the block on both kits |
| 1.0.1 | 340b38a | K3 ([Checks of the hand-off views](runs/view_checks.rst)) | the same | hand-off views checked as a chip flow reads them, timing models with the on-chip variation |
| 1.1 | fd3dffe | K6 ([Release 1.1 ECO](runs/eco1.rst)) | adds `pmcw_asap7_eco1`, `pmcw_ihp_eco1` | the outer code length (`OUTER_LENGTH`), a functional ECO on the release 1.0.1 layouts |
| 1.1.1 | 5516046 | K7 | four | every pin and strap cut out of the abstract's obstruction |
| 1.2 | 625f115 | K8 ([250 MHz IHP grade](runs/ihp_250.rst)) | adds `pmcw_ihp_250` | IHP at 250 MHz in the release 1.1 outline |
| 1.3 | fc9d919 | K9 ([Eight-bin ASAP7 derivative](runs/asap7_8bin.rst)) | adds `pmcw_asap7_8bin` | ASAP7 at eight range bins in an outline of its own; this spare-free derivative still builds from its commit |
| 1.4 | 50a55bd | K10 ([Spare cells and ECO 2](runs/asap7_8bin_eco2.rst)) | adds `pmcw_asap7_8bin_eco2`, the derivative gains spare cells | 42 spare groups in the derivative, and `BUS_ERROR` in metal on them |
| 1.4.1 | 1477f88 | K11 ([Shift-mode views on ASAP7](runs/shift_views.rst)) | the same seven | ASAP7 shift files that time every register as they stand; ECO 2 made again with every free spare counted and nets of the base read |

Each clean-checkout run is `make signoff` in a fresh clone with the locked limits beside it, started with an empty HOME. Each gave SIGNOFF PASS on every level of its release and passed every own check, but for K10's two failed checks of the hand-off parasitics in shift mode, which release 1.4.1 mends, and the views of the levels that a release leaves as they are equalled those of the release before, the GDS and SPEF apart from their dates. Commits after a release's commit change documents and run records only, unless the release notes say otherwise. The [release notes](doc/release_notes.rst) give each release. The release RTL and the outline are frozen from commit 18cfb8f.

## Targets and results

The ASAP7 and IHP figures are those of the release 1.1 ECO levels in run K7, repeated by runs K8 to K11, with those of the release levels of release 1.0.1 (run K3) in brackets where they differ. The 250 MHz grade's come from trial A5 (run K8 and later), the eight-bin derivative's from trial R2, its layout with spare cells (repeated by runs K10 and K11), and the ECO 2 level's from run M3, the change made again for release 1.4.1 and repeated by run K11 from a clean checkout.

| Target | Specification | ASAP7 | IHP | IHP 250 MHz grade | ASAP7 eight bins | ASAP7 eight bins, ECO 2 |
|---|---|---|---|---|---|---|
| Setup at the slow corner, 5% OCV | met at 1.0 GHz (SS, 0.63 V, 100 C), 166 MHz and 250 MHz (slow, 1.08 V, 125 C) | +58.6 ps (+64.4 ps) | +0.773 ns (+1.099 ns) | +0.039 ns | +52.5 ps | +52.5 ps |
| Hold at the slow and fast corners, both modes | met | +10.1 ps (FF) | +58.5 ps (fast) (+58.1 ps) | +62.2 ps (fast) | +10.1 ps (FF) | +9.7 ps (FF) |
| Utilization of the final layout | 62%, checked within 1.5 points | 62.3% (61.8%) | 62.4% (61.9%) | 63.2% | 63.24%, spare cells included | 63.24% |
| Outline, width x height | 1.6:1 and 1.2:1, fixed at RTL freeze; the grade in the IHP outline; the derivative's own at 62% and 1.6:1 | 116.694 x 72.900 um | 1,248.96 x 1,039.50 um | 1,248.96 x 1,039.50 um | 130.464 x 81.540 um | the derivative's (frozen) |
| Die area | at most 8,507.0 um2 (ASAP7), 1,298,294.0 um2 (IHP, both grades) and 10,638.1 um2 (derivative) | 8,506.99 um2 | 1,298,293.92 um2 | 1,298,293.92 um2 | 10,638.03 um2 | 10,638.03 um2 |
| Pins, pin order and straps | the grade's and the derivative's those of release 1.1 (frozen table), the derivative's on the same edges in the same order; the ECO level's those of the derivative | | | the same, abstract equal but for antenna figures | edges and order of release 1.1, abstract equal to release 1.3's | abstract equal to the derivative's |
| SLVT share of cells | at most 35% (ASAP7) | 0% | no SLVT class | no SLVT class | 0% | 0% |
| Static IR drop per rail, at the workload's power | 3% (ASAP7), 2% (IHP) | 2.26% | 0.33% | 0.58% (104.1 mW) | 1.68% (19.32 mW) | 1.68% (19.32 mW) |
| Frame start to first chip at zero delay | at most 8 cycles | 5 | 5 | 5 | 5 | 5 |
| Receive samples per receiver per cycle | at least 2 | 2 | 2 | 2 | 2 | 2 |
| Results per pair and bin per code period | at least 1 | 1 | 1 | 1 | 1 | 1 |
| Sliced flops within two rows of their slots | all | 3,937 of 3,937 | 3,937 of 3,937 | 3,937 of 3,937 | 5,153 of 5,153 | 5,153 of 5,153 |
| DRC | clean | clean | clean | clean | clean | clean |
| LVS, routing, antennas | clean | clean | clean | clean | clean | clean |
| What the ECO changed of its start (frozen table) | the release 1.1 ECO: no start cell moved, removed or resized; ECO 2: base layers, ports, pins, pin order, outline and clock trees unchanged | no start cell changed | no start cell changed | not an ECO | not an ECO | 0 changes; 25 spare gates and 1 spare flop joined by 54 nets on M1 to M7 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Placed cells | about 45,000 (ASAP7), 30,000 (IHP), estimates | 28,237 (27,916) | 38,986 (38,583) | 39,572 | 36,332, of them 571 spare cells | 36,332 |
| Abstract in a chip harness (integration notes, Routing over the block) | every pin reached by two routers, every strap joined to a chip grid | 250 of 250 pins by both routers, 21 of 21 straps (K7) | 250 of 250 pins by both routers, 49 of 49 straps, TopMetal2 straight over the block (K7) | 250 of 250 pins, 49 of 49 straps (K8) | 250 of 250 pins, 24 of 24 straps (K10) | 250 of 250 pins, 24 of 24 straps (K10) |

The cell counts of the requirements are estimates, not limits, and they turned out wrong for this design. The specification (Floorplan, Size) gives the measured size and the reason: ASAP7 builds the adders from full-adder cells, which IHP's library lacks.

## Using the repository

The test command is `bash .ci/run`, which installs what is missing and runs `make ci`. CI runs the bench, coverage and mutants on the RTL of the release levels, on the patched copies of the release 1.1 ECO levels, the 250 MHz grade (at its own clocks) and the eight-bin derivative, and the NUM_BINS regression (`tests/run_params.sh`) on the release and patched copies. For each kit it runs synthesis and placement, the floorplan check, equivalence of the placed netlist with the RTL and the early sign-off run on the placed layout, and it runs the synthesis of the patched copy with the early run of each release 1.1 ECO level on it, and the grade's chain. The derivative's chain (synthesis, placement with its spare groups, floorplan check, equivalence and early run, `make chain-asap7-8bin`) runs in the background from the release's ASAP7 placement on. The ECO 2 level's lane (its bench, coverage and mutants, the synthesis of its copy and its early run on that netlist, `make lane-asap7-8bin-eco2`) runs in the background from the start. A clean-clone rehearsal of commit 1477f88 with an empty HOME passed all 28 steps in 16 minutes beside the layout builds of run K11. Its longest step was the bench of the patched levels (4 minutes), the ECO 2 lane ended after 6 minutes and the derivative's chain after 2.5, and the patched NUM_BINS regression in the background ended 11 seconds before the last step. CI took 22 minutes at release 1.4 (rehearsal of 50a55bd) and 23 minutes at release 1.3 (rehearsal of 2304c7a).

`make eco-source` applies the release 1.1 patches in `eco/` (RTL, model, bench) to a copy of the release files in `build/eco1/` and writes the cases again with the patched generator. `make eight-bin-source` copies the patched RTL into `build/8bin/rtl` with the default of `NUM_BINS` set to 8, stops if the copy differs in anything else, and writes the eight-bin cases. `make eco2-source` applies the ECO 2 patches (`eco/eco2_rtl.patch` to the derivative's RTL and `eco/eco2_bench.patch` to the release 1.1 bench) to a copy in `build/eco2/`.

`make signoff` runs `flow/signoff.sh`, which rebuilds all seven levels from a clean checkout to GDS: each release level with the ASAP7 routing ECO, then the release 1.1 levels from the patched copy in the release outline with the release pins (`make layout-asap7-eco1`, `make layout-ihp-eco1`), after the IHP levels the 250 MHz grade (`make layout-ihp-250`), and after the ASAP7 levels the eight-bin derivative with its spare cells (`make layout-asap7-8bin`) and then ECO 2 on its signed layout (`make layout-asap7-8bin-eco2`). It builds the hand-off views, runs the sign-off command whole on each level in three lanes side by side, and then the project's own checks, four at a time: the scan shift simulation through every chain, the four-state reset check, utilization, SLVT share, the slice report, the TopMetal2 spacing on IHP, the six checks of the hand-off views, the views of the IHP levels and the derivative against those of release 1.4, and of the other ASAP7 levels but for their shift files, which must differ (`make check-release-views`, tables in `runs/release_views/`), the grade's abstract against release 1.1's, the derivative's abstract against release 1.3's, the ECO level's against the derivative's, and the equivalence proof of the ECO 2 netlist. Flat timing across a hierarchy does not apply, because every level is a flat block. `make signoff SIGNOFF_ARGS=--record` also records the figures in `runs/signoff.csv`. It took 119 minutes for six levels in run K9, 122 minutes for seven in run K10 and 101 minutes in run K11.

`make handoff` writes the views for chip integration of the release 1.1 levels, the grade, the derivative and the ECO 2 level, each from its signed database into `build/<level>/handoff/`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF of each RC corner, stand-alone SDC for each mode and corner, the slot script and the scan chain files, the spare-cell list of the derivative and the ECO 2 level, and a manifest. `make handoff-asap7` and `make handoff-ihp` write those of release 1.0.1. Each then checks the views as a chip flow reads them: the netlist, SPEF and SDC against the sign-off figures (`make view-parasitics-<level>`), the Liberty models against flat timing and in synthesis (`make view-timing-<level>`), the LEF's cut-outs against the kit's spacing (`make view-geometry-<level>`), the LEF in a harness die routed by the project's router with the pins of every view compared (`make view-abstract-<level>`), the same harness routed by OpenROAD's router (`make view-openroad-<level>`), and a harness that joins a chip grid to every strap, routed by both (`make view-grid-<level>`), where the level is `asap7`, `ihp`, `asap7-eco1`, `ihp-eco1`, `ihp-250`, `asap7-8bin` or `asap7-8bin-eco2`. `make check-faults` shows each own check failing on a damaged input, the ECO 2 bench on the unpatched RTL and on RTL whose commit clears the bit, the parasitics check on shift files that hold `scan_en` at the port, and the proof of the ECO 2 base nets on a wrong record included. In the clone of run K11 it caught all 19 faults. The [integration notes](doc/integration.rst) describe the views and what each release changes in them.

The project needs the installed `signoff` command, which is its sign-off. Only its verdict SIGNOFF PASS signs a level off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are described in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | The release RTL, one module per file, with a clock-gate wrapper per kit |
| `eco/` | The release 1.1 patches of the RTL, model and bench with the ECO logic of its layout change, and the ECO 2 patches of the RTL and bench |
| `tb/`, `tests/` | The self-checking testbench, its run scripts, the cases from the reference model and the faults of the own checks |
| `model/` | The bit-exact reference model and the case generator |
| `constraints/` | Constraints for the functional and scan shift modes of each kit |
| `flow/`, `scripts/` | The floorplan, spare cells, grid, placement, scan, clock tree, routing, ECO, hand-off and check scripts, and the sequence of `make signoff` |
| `signoff/` | The sign-off configuration of each of the seven levels, and the specification's locked limits |
| `doc/` | Specification, interface guide, integration notes, design review and release notes |
| `runs/` | The run table, the records of each run that decided something, and the layout pictures |

## Closed and open

The figures below come from commit 1477f88 (release 1.4.1) and its clean-checkout `make signoff`, run K11, with the trials and runs that the records name.

Closed:

- Release 1.4.1: in run K11 all seven levels give SIGNOFF PASS, and all 96 steps of `make signoff` pass in 101 minutes, the checks of the hand-off parasitics in shift mode on the derivative and the ECO 2 level among them.
- The ASAP7 shift files time every register as they stand. They place the constant of `scan_en` on the scan enables of its flops and leave the test enables of the 12 clock gates free, because OpenSTA disables the rising arc of the kit's `ICGx1` once its test enable is held at 1 (run record of the shift views). In OpenSTA with the kit's Liberty they leave no endpoint unconstrained, where release 1.4's left 10,189 to 13,241, and give sign-off's shift figures to below 0.001 ps on all four ASAP7 levels, with the port budgets counted from the registers that sign-off picks (H2, K11). The integration notes no longer ask for an edit (Scan). The check of the hand-off parasitics fails on any unconstrained endpoint, which `make fault-view-unconstrained` shows, and lists the paths from `scan_en` into the free test enables, which only the views time (at least +3,430 ps of setup and +186 ps of hold).
- Every view of the IHP levels, and every view of `pmcw_asap7`, `pmcw_asap7_eco1` and the derivative but their two shift files, equals release 1.4's (`make check-release-views`, K11). The derivative's routed DEF equals that of run H1, a rebuild of release 1.4, and its abstract release 1.3's.
- ECO 2 is made again on the derivative's spares (run M3, repeated by K11). Its stage counts a spare flop that only continues its scan chain, through hold buffers or not, as free, and sees all 109 spare flops free where release 1.4 saw 52, with a table of free and taken spares by region, function and clock. Its derivation reads four decode nets of the base, each proved equal by SAT: 27 gates instead of 44, 25 spare gates from 5 groups and the same spare flop on the `hclk` tree, joined by 54 nets on M1 to M7 instead of 90. The frozen table reports no change, the netlist is proved equal to the ECO 2 RTL, and the level signs off with setup +52.5 ps and hold +9.7 ps at FF.
- The ECO 2 bench tests every ERROR kind, the halfword write before a legal `COMMIT` (design review, C1), both clears, a read in the first cycle after `hresetn` and the cycle order, in which each of the three tests reads `STATUS` right behind an accepted `COMMIT` and fails on RTL whose commit clears the bit (run Q1). Its twelve runs pass with 100% line and branch coverage and 30 of 30 mutants caught.
- `make signoff` runs `flow/signoff.sh`, which records each level's build by name. A dry run against stand-in commands gave the old recipe's lines, logs and exit status in twelve cases, and K11 is its first full run.
- CI: a clean-clone rehearsal of commit 1477f88 with an empty HOME passed all 28 steps in 16 minutes beside the layout builds of run K11. Its longest step was the bench of the patched levels (4 minutes), and the ECO 2 lane ended after 6 minutes.
- Releases 1.0 to 1.4 remain as their rows in the release table give them. The grade's accumulators are the adders that synthesis builds at 4.000 ns, not full parallel-prefix adders, a decision that trials L1 to L4 support (design review, Release 1.2).

Open:

- The layout flow's shift-mode hold repair reads the committed constraints, which hold `scan_en` at its port, so it does not see the registers behind the ASAP7 clock gates. Sign-off times them, and their worst shift hold equals the functional mode's (+10.1 ps at FF on the derivative), so no layout needed more repair. Changing what the flow reads would change every ASAP7 layout, and was left out of release 1.4.1.
- The derivative's utilization is 63.24% with the spares, 0.26 points below the check's bound, against the plan's 62.9%, because hold repair added 222 buffers more than in release 1.3.
- The derivative's timing-model check has a tolerance of 3.3 ps, derived again on the spare layout's views (largest bound 3.28 ps, 3.29 ps on the ECO level), against the kit's 3.0 ps.
- ECO 2 takes 27 gates against the plan's dozen. The search for base nets is greedy and looks only at cells that the patch inputs alone drive, so `haddr[3]`, `haddr[4]` and `haddr[7]` still enter as ports. The worst hold of the new paths at FF fell from +22.4 ps to +11.0 ps, still above the level's worst. Hold repair with spare buffers and delay cells was not needed and so is untried, and the stage does not repeat the routing ECO's check of crossed pin stubs (sign-off's DRC found none).
- The ECO 2 bench prints only its first 20 failures. On RTL whose commit clears the bit the `ahb` run fails 14 checks (Q1), so six more failures ahead of the cycle-order tests would hide their messages and the fault target would report a miss, and on the unpatched RTL their failures are not printed.
- The hand-off manifest records the working tree as the view step finds it. In K11 that of `pmcw_ihp_250` lists the derivative's layout picture as changed, because the other lane was writing it again at that moment, equal to the committed one.
- The derivative's hold margin at FF is +10.1 ps and the ECO 2 level's +9.7 ps, both on a scan path, like the release's. Sign-off's DRC runs on 36 of the derivative's 126 windows.
- The grade's setup margin at sign-off is 39 ps (1% of the period) and its utilization 63.24%.
- Release 1.1's ECO costs setup margin (+58.6 ps on ASAP7 and +0.773 ns on IHP against +64.4 ps and +1.099 ns), its logic has 290 and 349 cells against the plan's few tens of gates, and three mutants of its reset values survive, which the block reloads before any output shows them.
- The ECO levels' benches have 12 runs, the most that sign-off takes, so a further test must join an existing run.
- The ASAP7 abstract has no antenna figures, because the kit's cell LEFs have none. The chip grid of the harness is drawn by the project's script. A chip flow on OpenROAD must route the nets that cross the IHP block on TopMetal2 in a global-route pass of their own (integration notes, Routing over the block).
- Release 1.0.1's open items remain but for the ASAP7 shift mode in OpenSTA: the hold margins at the fast corner (+10.1 ps on ASAP7, +58.5 ps on IHP), the ASAP7 sign-off DRC on 36 of 96 windows, and the placed cell counts against the estimates.
