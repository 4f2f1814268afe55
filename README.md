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
| 1.5 | 4a9b684 | K13 ([Release 1.5](runs/release_15.rst)) | the same seven, every one laid out again | completed periods kept at tap changes, no uncommitted set after any reset order, the feed-point check that stops the layout; the release 1.1 levels laid out afresh instead of by the ECO |
| 1.5.1 | 6204b7f | K15 ([Release 1.5.1](runs/release_151.rst)) | the same seven, every one laid out again | the period kept at a second tap change before the first one's switch, the 250 MHz grade within its utilization check, every flop in the ASAP7 scan chains |
| 1.5.2 | 205f33b | K17 ([Release 1.5.2](runs/release_152.rst)) | the same seven, every one laid out again | the period kept at a second tap change after a lowered offset, timing models whose clock-to-output tables come from the timer; `pmcw_asap7_eco1` failed one DRC marker and the grade its utilization check |
| 1.5.3 | fca6f05 | K19 ([Release 1.5.3](runs/release_153.rst)) | the same seven; the ASAP7 levels routed again, the grade laid out again | the routing ECO keeps vias off the grid cuts in its check rounds, the grade's clock tree mostly of drive 2 within the utilization check, and the tables of the checks that compare from K19 |

Each clean-checkout run is `make signoff` in a fresh clone with the locked limits beside it, started with an empty HOME, and its verdicts and own checks are in the run record of its release. The own checks that compare with committed tables (the hand-off views of every level, the worst slacks of the parasitics check) compare with the tables of the release before, so they fail in the run of a release that changes a layout. The release's commit writes those tables from its run and changes no input of a build stage, and a clean checkout of it passes them. Commits after a release's commit change documents and run records only. The [release notes](doc/release_notes.rst) give each release. The release RTL and the outline are frozen from commit 18cfb8f, and later functions are patches in `eco/` applied to copies of it.

## Targets and results

Every figure comes from run K19, the clean-checkout `make signoff` of commit 06b0c54, which builds every level of release 1.5.3. The ASAP7 and IHP columns give the release 1.1 levels (`pmcw_asap7_eco1`, `pmcw_ihp_eco1`), with the figures of the release levels `pmcw_asap7` and `pmcw_ihp`, which keep the release 1.0.1 function, in brackets.

| Target | Specification | ASAP7 | IHP | IHP 250 MHz grade | ASAP7 eight bins | ASAP7 eight bins, ECO 2 |
|---|---|---|---|---|---|---|
| Setup at the slow corner, 5% OCV | met at 1.0 GHz (SS, 0.63 V, 100 C), 166 MHz and 250 MHz (slow, 1.08 V, 125 C) | +67.2 ps (+84.2 ps) | +1.099 ns (+0.782 ns) | +0.040 ns | +44.6 ps | +44.6 ps |
| Hold at the slow and fast corners, both modes | met | +10.1 ps (FF) (+10.0 ps) | +73.3 ps (fast) (+69.8 ps) | +43.9 ps (fast) | +10.1 ps (FF) | +10.1 ps (FF) |
| Utilization of the final layout | 62%, checked within 1.5 points | 62.67% (62.47%) | 63.38% (62.43%) | 63.39% | 63.49%, spare cells included | 63.49% |
| Outline, width x height | 1.6:1 and 1.2:1, fixed at RTL freeze; the grade in the IHP outline; the derivative's own at 62% and 1.6:1 | 116.694 x 72.900 um | 1,248.96 x 1,039.50 um | 1,248.96 x 1,039.50 um | 130.464 x 81.540 um | the derivative's (frozen) |
| Die area | at most 8,507.0 um2 (ASAP7), 1,298,294.0 um2 (IHP, both grades) and 10,638.1 um2 (derivative) | 8,506.99 um2 | 1,298,293.92 um2 | 1,298,293.92 um2 | 10,638.03 um2 | 10,638.03 um2 |
| Pins, pin order and straps | those of release 1.4.1; the grade's and the derivative's those of release 1.1 (frozen table), the derivative's on the same edges in the same order; the ECO level's those of the derivative | pins and straps placed from the same tables as release 1.5.1; the abstract equals release 1.5.2's (K17) | the abstract equals release 1.5.2's (K17) | the frozen table passes in sign-off; the abstract equals that of the IHP release 1.1 level but for the antenna figures of 244 pins | the frozen table passes in sign-off; the abstract equals release 1.3's | the frozen table passes in sign-off; the abstract equals the derivative's |
| Full scan and clock gating | throughout | 7,573 of 7,573 flops in 8 chains, 2 of them behind a scan mux (7,542 of 7,542); 12 clock gates | 7,573 of 7,573 flops in 8 chains (7,542 of 7,542); 12 clock gates | 7,573 of 7,573 flops in 8 chains; 12 clock gates | 9,490 of 9,490 flops in 8 chains, spare flops included, 2 behind a scan mux; 12 clock gates | the derivative's |
| SLVT share of cells | at most 35% (ASAP7) | 0% | no SLVT class | no SLVT class | 0% | 0% |
| Static IR drop per rail, at the workload's power | 3% (ASAP7), 2% (IHP) | 2.33% | 0.33% | 0.53% (97.9 mW) | 1.68% (18.73 mW) | 1.68% (18.73 mW) |
| Frame start to first chip at zero delay | at most 8 cycles | 5 | 5 | 5 | 5 | 5 |
| Receive samples per receiver per cycle | at least 2 | 2 | 2 | 2 | 2 | 2 |
| Results per pair and bin per code period | at least 1 | 1 | 1 | 1 | 1 | 1 |
| Sliced flops within two rows of their slots | all | 3,937 of 3,937 | 3,937 of 3,937 | 3,937 of 3,937 | 5,153 of 5,153 | 5,153 of 5,153 |
| DRC | clean | clean | clean | clean | clean | clean |
| LVS, routing, antennas | clean | clean | clean | clean | clean | clean |
| What the ECO changed of its start (frozen table) | ECO 2: base layers, ports, pins, pin order, outline and clock trees unchanged | not an ECO | not an ECO | not an ECO | not an ECO | the frozen table passes in sign-off (no cell added, removed, resized or moved, 555 nets routed anew); the gate and net counts of K19 are not given here |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (SIGNOFF PASS) | SIGNOFF PASS (SIGNOFF PASS) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Placed cells | about 45,000 (ASAP7), 30,000 (IHP), estimates | 28,316 (28,288) | 40,226 (39,263) | 40,461 | 36,686, of them 571 spare cells | 36,686 |
| Abstract in a chip harness (integration notes, Routing over the block) | every pin reached by two routers, every strap joined to a chip grid | 250 of 250 pins by both routers, 21 of 21 straps | 250 of 250 pins by both routers, every strap, TopMetal2 straight over the block | 250 of 250 pins, every strap | 250 of 250 pins, 24 of 24 straps | 250 of 250 pins, 24 of 24 straps |

The cell counts of the requirements are estimates, not limits, and they turned out wrong for this design. The specification (Floorplan, Size) gives the measured size and the reason: ASAP7 builds the adders from full-adder cells, which IHP's library lacks.

## Using the repository

The test command is `bash .ci/run`, which installs what is missing and runs `make ci`. CI first writes the patched copies, then runs the bench, coverage and mutants on the patched copies of the release levels, of the release 1.1 levels, of the 250 MHz grade (at its own clocks) and of the eight-bin derivative, and the NUM_BINS regression (`tests/run_params.sh`) on the release and release 1.1 copies. For each kit it runs synthesis and placement, the floorplan check, equivalence of the placed netlist with the RTL and the early sign-off run on the placed layout, the same for the release 1.1 levels (with their early runs on the synthesized netlist), and the grade's chain. The derivative's chain (synthesis, placement with its spare groups, floorplan check, equivalence and early run, `make chain-asap7-8bin`) runs in the background from the release's ASAP7 placement on. The ECO 2 level's lane (its bench, coverage and mutants, the synthesis of its copy and its early run on that netlist, `make lane-asap7-8bin-eco2`) runs in the background from the start. A clean-clone rehearsal of commit 06b0c54 with an empty HOME passed all 35 steps in 18 minutes, beside run K19. Its longest steps were the bench of the release levels and the bench of the patched levels, about 4 and 5 minutes.

The release RTL, bench and model are frozen, and every later function comes as patches in `eco/` applied to copies under `build/`. `make fix-source` applies the patches of releases 1.5 to 1.5.2 (`eco/fix_rtl.patch`, `eco/fix_model.patch`, `eco/fix_bench.patch`) to a copy of the release files in `build/fix/` and writes the cases again with the patched generator, and the release levels build from that copy. `make eco-source` applies the release 1.1 patches in `eco/` (RTL, model, bench) to a copy of `build/fix/` in `build/eco1/` and writes the cases again. `make eight-bin-source` copies the patched RTL into `build/8bin/rtl` with the default of `NUM_BINS` set to 8, stops if the copy differs in anything else, and writes the eight-bin cases. `make eco2-source` applies the ECO 2 patches (`eco/eco2_rtl.patch` to the derivative's RTL and `eco/eco2_bench.patch` to the release 1.1 bench) to a copy in `build/eco2/`.

`make signoff` runs `flow/signoff.sh`, which writes the patched copies once and then rebuilds all seven levels from a clean checkout to GDS: each release level with the ASAP7 routing ECO, then the release 1.1 levels from the patched copy in the release outline with the release pins (`make layout-asap7-eco1`, `make layout-ihp-eco1`), after the IHP levels the 250 MHz grade (`make layout-ihp-250`), and after the ASAP7 levels the eight-bin derivative with its spare cells (`make layout-asap7-8bin`) and then ECO 2 on its signed layout (`make layout-asap7-8bin-eco2`). It builds the hand-off views, runs the sign-off command whole on each level in three lanes side by side, and then the project's own checks, four at a time: the scan shift simulation through every chain, the four-state reset check, utilization, SLVT share, the slice report, the TopMetal2 spacing on IHP, the six checks of the hand-off views, the views of every level against the tables of run K19 (`make check-release-views`, tables in `runs/release_views/`), the grade's abstract against release 1.1's, the derivative's abstract against release 1.3's, the ECO level's against the derivative's, and the equivalence proof of the ECO 2 netlist. Flat timing across a hierarchy does not apply, because every level is a flat block. `make signoff SIGNOFF_ARGS=--record` also records the figures in `runs/signoff.csv`. It took 105 minutes in run K19.

`make handoff` writes the views for chip integration of the release 1.1 levels, the grade, the derivative and the ECO 2 level, each from its signed database into `build/<level>/handoff/`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF of each RC corner, stand-alone SDC for each mode and corner, the slot script and the scan chain files, the spare-cell list of the derivative and the ECO 2 level, and a manifest. `make handoff-asap7` and `make handoff-ihp` write those of release 1.0.1. Each then checks the views as a chip flow reads them: the netlist, SPEF and SDC against the sign-off figures (`make view-parasitics-<level>`), the Liberty models against flat timing and in synthesis (`make view-timing-<level>`), the LEF's cut-outs against the kit's spacing (`make view-geometry-<level>`), the LEF in a harness die routed by the project's router with the pins of every view compared (`make view-abstract-<level>`), the same harness routed by OpenROAD's router (`make view-openroad-<level>`), and a harness that joins a chip grid to every strap, routed by both (`make view-grid-<level>`), where the level is `asap7`, `ihp`, `asap7-eco1`, `ihp-eco1`, `ihp-250`, `asap7-8bin` or `asap7-8bin-eco2`. `make check-faults` shows each own check failing on a damaged input, the ECO 2 bench on the unpatched RTL and on RTL whose commit clears the bit, the parasitics check on shift files that hold `scan_en` at the port, the proof of the ECO 2 base nets on a wrong record, the final stage on a sign-off configuration with one feed point moved, and the floorplan check on a layout with one scan mux taken off included. In the clone of run K19, at commit fca6f05, it caught 21 faults and missed one (Open). The [integration notes](doc/integration.rst) describe the views and what each release changes in them.

The project needs the installed `signoff` command, which is its sign-off. Only its verdict SIGNOFF PASS signs a level off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are described in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | The release RTL, one module per file, with a clock-gate wrapper per kit |
| `eco/` | The patches of releases 1.5 to 1.5.2 of the RTL, model and bench, the release 1.1 patches with the logic of its former ECO, and the ECO 2 patches of the RTL and bench |
| `tb/`, `tests/` | The self-checking testbench, its run scripts, the cases from the reference model and the faults of the own checks |
| `model/` | The bit-exact reference model and the case generator |
| `constraints/` | Constraints for the functional and scan shift modes of each kit |
| `flow/`, `scripts/` | The floorplan, spare cells, grid, placement, scan, clock tree, routing, ECO, hand-off and check scripts, and the sequence of `make signoff` |
| `signoff/` | The sign-off configuration of each of the seven levels, and the specification's locked limits |
| `doc/` | Specification, interface guide, integration notes, design review and release notes |
| `runs/` | The run table, the records of each run that decided something, and the layout pictures |

## Closed and open

The figures below come from commit fca6f05 (release 1.5.3) and its clean-checkout `make signoff`, run K19 of commit 06b0c54, with the runs that the run records of releases 1.5.2 and 1.5.3 name.

Closed:

- Release 1.5.3: in run K19 every level gives SIGNOFF PASS. `make signoff` ran in 105 minutes. Of its own checks, 94 passed, and the three that compare with the tables of release 1.5.2 (`check-release-views` and the parasitics checks of the grade and the ECO 2 level) failed, as a changed layout makes them. At fca6f05, which writes the tables from K19, all eight checks that compare with tables pass on K19's views (run record of release 1.5.3). `make check-faults` in K19's clone at fca6f05 caught every fault but one (Open).
- The grade ends at 63.39% of its core, within the utilization check's 63.5%. Its clock tree lets the leaves reach 0.18 ns at the slow corner, so most leaves are `sg13g2_buf_2`, and takes 16,143 um2 where the kit's 0.12 ns takes 19,485 um2 (G10, K19). Setup at the slow corner is +0.040 ns and hold +43.9 ps.
- The routing ECO blocks the grid cuts around each routing of its check rounds as well, so its signal vias keep the kit deck's corner spacing to the grid's via stacks. `pmcw_asap7_eco1` passes sign-off's DRC with no violation (K19).
- A frame start that changes a delay or the gate before the switch of the previous tap change keeps the period before that change, whether that change raised or lowered the offset, and dumps it with its own sums, unless the new offset is the smaller and that period's dump would come after the new frame's own switch (interface guide, Tap changes). The disable case holds the failures as they were seen (`L = 133`, the gate raised from 40 to 41 and set back; `L = 128`, the gate lowered from 40 to 39 and set back in the cycle of the switch, both delays 22) and the edges of the rule. The release 1.5.1 chip history fails it at both kits' clocks and the mended one passes (C3), and sign-off's bench, coverage and mutant checks pass on every level (C4, K19).
- A frame start on a period boundary that changes a delay or the gate keeps the period that has just ended when the new offset `g + d` is at least the old one, and so does an enabling frame with new taps after a disabling one (release 1.5, J1).
- The timing models' clock-to-output tables come from the timer at every index point, because the model writer moves each table by the interpolation error at the points it drops (up to 9.3 ps late on the grade). The timing-model check passes on every level in K19, the grade's included, with its tolerance unchanged (I1, K19).
- Every flop of every level is in a scan chain. On ASAP7 the fabric side's two core-reset flops, whose asynchronous reset needs the kit's one flop without a scan twin, take the chain through a scan mux of three cells in front of `D`. The floorplan check counts every register, `make fault-scan-mux` shows it failing on a layout with one mux taken off, and the scan shift simulation passes every chain of every level (K19).
- The pending set after power-up is the core reset's disabled set in every order of the two resets, and a `COMMIT` during a core reset and in the two `hclk` cycles after it is refused (release 1.5, J1). The interface guide lists that refusal among the bus responses, starts the hold on commits when `core_rst_n` falls, and says that a core reset may end `BUSY` before the core has taken the commit.
- The final stage stops before it writes the layout when the sign-off configuration's feed points are not the strap ends (`make fault-feed-points`).
- Every level keeps the pins, pin order, outline and straps of release 1.5.1, placed from the same pin tables. In K19 every abstract equals release 1.5.2's (K17) but the grade's, which differs in antenna figures only, its pins being those of `pmcw_ihp_eco1`.
- CI: a clean-clone rehearsal of commit 06b0c54 with an empty HOME passed all 35 steps in 18 minutes. Later commits change run records, documents and comments of the Makefile only.
- Releases 1.0 to 1.5 remain as their rows in the release table give them. The release 1.1 ECO stage and its files (`tools/eco1.mk`, `flow/common/eco1_*.tcl`, `flow/*/eco1.tcl`, `eco/pmcw_eco1_logic.sv`, `tools/eco1_logic.tcl`, `scripts/eco_logic_cells.py`, `scripts/eco_scan_files.py`) stay in the tree outside the build and CI, and run at commit 1477f88 (release 1.4.1).

Open:

- When a single tap change lowers a transmitter's offset, the period that ended on the frame start is lost, because its last samples are also the first samples of the new frame's window and each correlator has one accumulator. This misses the requirement that each correlator be dumped at each code-period end without losing a sample (interface guide, Tap changes). A second tap change fewer than 32 cycles after the first loses that period where its dump would come after the new frame's own switch.
- One mutant survives on every level, `index_zero` stuck at 0 in the frame control's start flag, which gives the first chip of a frame on a period boundary restart beside period start. The two together act as period start, and the readout does not read restarts, so no output shows it (C2).
- A second mutant survives on every level, survivor 109, which keeps the handover's held mark after the reload. It acts only at a third tap change within 32 cycles of the first, which needs two accepted commits closer together than the interface guide's bounds on the copy and on `BUSY` allow, so no case of the testbench reaches it (run record of release 1.5.2). A system that polls `BUSY` could come closer.
- The layout flow's shift-mode hold repair reads the committed constraints, which hold `scan_en` at its port, so it does not see the registers behind the ASAP7 clock gates. Sign-off times them.
- ECO 2 takes 27 gates (24 spare gates from four groups and three inverters of the base) and a spare flop against the plan's dozen. The search for base nets is greedy, hold repair with spare buffers was not needed and so is untried, and the ECO 2 stage does not repeat the routing ECO's check of crossed pin stubs (sign-off's DRC found none).
- `make fault-case-slack` misses its fault (`echo_taps_apart`). The fault moves the two transmitters apart in the echo case, but the disable case also holds frames at `L = 128` with both delays 22, in which both transmitters dump in one cycle, so the case generator still finds a readout slack of 0 at eight bins and passes. The generator's check is not seen to fail on the present cases (K19's clone).
- The fault layout of the TopMetal2 check (`tests/faults/topmetal2_close_lines.py`) is not run by `make check-faults`. Run by hand in K19's clone, the check fails on it (one pair of wide lines 3.00 um apart).
- The ECO 2 bench prints only its first 20 failures.
- The hand-off manifest records the working tree as the view step finds it.
- The derivative's timing-model check has a tolerance of 3.3 ps against the kit's 3.0 ps. Sign-off's DRC runs on 36 of 96 windows on ASAP7 and 36 of 126 on the derivative.
- The benches have 12 runs, the most that sign-off takes, so a further test must join an existing run.
- The ASAP7 abstract has no antenna figures, because the kit's cell LEFs have none. The chip grid of the harness is drawn by the project's script. A chip flow on OpenROAD must route the nets that cross the IHP block on TopMetal2 in a global-route pass of their own (integration notes, Routing over the block).
- The placed cell counts differ from the estimates of the requirements, which the specification (Floorplan, Size) explains.
