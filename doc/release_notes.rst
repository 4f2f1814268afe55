Release notes
=============

Release 1.5.3
-------------

Release 1.5.3 is commit fca6f05. Later commits change documents, run records and comments of the Makefile only. It signs off every level, ``pmcw_asap7_eco1`` and the 250 MHz grade included, and holds the tables of the checks that compare with committed figures from its own clean-checkout run. The function, pins, pin order, outline and straps of every level are those of release 1.5.2.

* The routing ECO blocks the grid cuts around each routing of its check rounds as well, so its signal vias keep the kit deck's corner spacing to the grid's via stacks. ``pmcw_asap7``, ``pmcw_asap7_eco1`` and the derivative are routed again by it, and ECO 2 is made again on the derivative. Their netlists and abstracts are those of release 1.5.2.
* The grade's clock tree lets its leaves reach 0.18 ns at the slow corner, so that most leaves are ``sg13g2_buf_2``. The grade ends at 63.39 % of its core, within the utilization check, with setup +0.040 ns and hold +43.9 ps. Its floorplan stop stands at 60.4 %.
* The tables of the hand-off views (``runs/release_views/``) and the worst slacks of the parasitics check (``runs/signoff_timing*.csv``) come from run K19. Release 1.5.2's tables came from a run made before the routing ECO changed, so a clean checkout of release 1.5.2 failed those checks.
* In the clean-checkout ``make signoff`` of run K19 (commit 06b0c54) all seven levels gave SIGNOFF PASS in 105 minutes. The three own checks that compared with release 1.5.2's tables failed there and pass in K19's clone at fca6f05, and every other own check passed in K19. ``make check-faults`` in K19's clone at fca6f05 caught every fault but ``echo_taps_apart``, whose case generator still finds a readout slack of 0 in the disable case (README, Open).

Known limits of release 1.5.3: the period lost when a single tap change lowers the offset, the second surviving mutant, and the items listed in the README.

Release 1.5.2
-------------

Release 1.5.2 is commit 205f33b. It keeps the period before a tap change that lowered the offset when a second change comes before that change's switch, and writes the clock-to-output tables of the timing models from the timer. Every level is laid out again. The pins, pin order, outline and straps of every level are those of release 1.5.1.

* A frame start that changes a transmitter's delay or the gate before the switch of a previous change that lowered the offset on a period boundary now holds the old offset until the period's last sample, dumps it and switches after it, as a single change from the old offset would, when that switch comes no later than the new change's own (interface guide, Tap changes). The disable case holds the seen failure (``L = 128``, delays 22, gate 40 to 39 on a boundary and back in the cycle of the switch) and an edge of the rule, and fails on the chip history of release 1.5.1.
* The hand-off writes the models' clock-to-output tables again from the timer at every index point of the writer's grid, since the writer moved each table by the interpolation error at the points it dropped. The grade's timing-model check passes with its tolerance unchanged.
* The grade sizes cells down on paths with slack after the setup repair on routed wires, and its floorplan stop stands at 60.5 %.
* In the clean-checkout ``make signoff`` of run K17 (commit 328beca) six levels gave SIGNOFF PASS. ``pmcw_asap7_eco1`` failed sign-off's DRC on one V1 corner spacing drawn by the routing ECO, which commit 0152b75 mends without a clean-checkout run. The grade ended at 63.56 % against the utilization check's 63.5 %. The own checks that compare with tables passed in K17's clone once 205f33b had written the tables from K17. ``make check-faults`` was not run for this release.

Known limits of release 1.5.2: the period lost when a single tap change lowers the offset, ``pmcw_asap7_eco1`` not signed off, the grade's utilization, the second surviving mutant, and the items listed in the README.

Release 1.5.1
-------------

Release 1.5.1 is commit 6204b7f. Later commits change documents, run records and comments of the Makefile only. It keeps the period before a tap change when a second change comes before the first one's switch, brings the 250 MHz grade back within its utilization check, and puts every flop of the ASAP7 levels into the scan chains. Every level is laid out again. The pins, pin order, outline and straps of every level are those of release 1.5.

* A frame start that changes a transmitter's delay or the gate before the switch of the previous tap change now keeps that switch, and the dump of the period before the previous change, whenever the switch comes no later than the new change's own would. The period is lost only where its dump would come after the new frame's own switch, which needs a smaller new offset and fewer than 32 cycles between the changes (interface guide, Tap changes). The disable case holds the seen failure (``L = 133``, delays 22, gate 40 to 41 on a boundary and back 30 cycles later) and two more second changes, and fails on the chip history of release 1.5.
* The 250 MHz grade allows ``sg13g2_buf_2`` at the leaves of its clock tree, repairs setup after the tree without pin swaps or rebuilt cones of logic, and swaps its flops for scan twins of drive 1. It ends at 63.39 % against the check's 63.5 % (64.24 % in release 1.5).
* On ASAP7 the fabric side's two core-reset flops take the scan chain through a scan mux of three cells in front of ``D``, since the kit has no scan flop with an asynchronous reset. Every register is in a chain on every level, and the floorplan check counts every register again (``make fault-scan-mux``).
* The ASAP7 floorplan stop derives from the utilization check's bound (59.5 % of the core) instead of the aim of 63 % (59.0 %), since synthesis drew the release 1.1 netlist at 59.03 %.
* The interface guide lists the ``COMMIT`` refused around a core reset among the ERROR responses, starts the hold on commits at the fall of ``core_rst_n``, lets a core reset end ``BUSY`` before the core has taken the commit, and bounds the old offset at a tap change by the switch.
* In the clean-checkout ``make signoff`` of run K15 (commit f1a3966) all seven levels gave SIGNOFF PASS in 98 minutes. The own checks that compare with tables of release 1.5 passed in K15's clone once 6204b7f had written the tables from K15, the derivative's timing-model check passed once 1c71099 had mended its reading of bare reference pins, and the grade's timing-model check fails (two ``hrdata`` arcs of the slow model 9.6 and 9.4 ps above flat timing, against 7.5 ps). K14, the run before, stopped at the floorplan of ``pmcw_asap7_eco1``, whose netlist exceeded the ASAP7 stop by 0.03 points. ``make check-faults`` caught all 21 faults in the clone of run K15, at commit 6204b7f.

Known limits of release 1.5.1: the period lost when a tap change lowers the offset, the grade's timing model at two ``hrdata`` outputs, and the items listed in the README.

Release 1.5
-----------

Release 1.5 is commit 4a9b684. Later commits change documents and run records only. It mends the loss of completed code periods at tap changes and the pending set that one order of the resets at power-up could fill with a set never committed, and it makes the final stage of the layout stop when the sign-off configuration's feed points are not the strap ends. Every level is laid out again. The pins, pin order, outline and straps of every level are those of release 1.4.1.

* At a frame start that changes a transmitter's delay or the gate, the correlators keep the old offset until the old frame's last chip has met its sample. A period that ends on the frame start is dumped with its own offset when the new offset is at least the old one, and lost when it is smaller, which the interface guide (Tap changes) states as a miss of the requirements. An enabling frame with new taps after a disabling one keeps the disabling frame's dump of the last period, unless it comes so soon after it that the dump falls after its switch (interface guide, Disabling and enabling).
* Two fabric flops, cleared by ``core_rst_n`` at once, hold the request to the core low and refuse every ``COMMIT`` (ERROR, ``REFUSED`` set) from the core reset until the second ``hclk`` edge after the core has left it, and the core never copies a request that is high when its reset ends. The pending set after power-up is the core reset's disabled set in every order of the resets. A ``COMMIT`` during a core reset, which release 1.4.1 accepted and carried out after the reset, is now refused. On ASAP7 the two flops stay out of the scan chains.
* The final stage stops before it writes the layout when the feed points of the sign-off configuration differ from the strap ends, are missing or cannot be read (``make fault-feed-points``).
* The release 1.1 levels are laid out afresh from the patched release 1.1 RTL in the release outline with the release pins, and no longer by the functional ECO on the release layouts. ECO 2 is made again on the new derivative.
* The interface guide corrects four statements: a shorter delay skips chips of the old frame and a longer one repeats them, the activation edge is ``c + 2`` for ``frame_start`` high in cycle ``c``, the bounds of the configuration crossing count from the end of the commit's data phase, and the integration notes say that the chip's reset control must tell software of a core reset.
* In the clean-checkout ``make signoff`` of run K13 (commit 2bc46d4) all seven levels gave SIGNOFF PASS in 92 minutes. The own checks that compare with tables of release 1.4.1 failed there, and passed in K13's clone once b65e2de had written the tables from K13, and the grade's utilization check fails (64.24 %). ``make check-faults`` caught all 20 faults in K13's clone at 4a9b684, which moves the reset fault into the patched copy. Every abstract equals release 1.4.1's, byte for byte on ASAP7 and but for antenna figures on IHP.

Known limits of release 1.5: the period lost when a tap change lowers the offset, the grade's utilization of 64.24 % against the check's 63.5 %, and the items listed in the README.

Release 1.4.1
-------------

Release 1.4.1 is commit 1477f88. Later commits change documents and run records only. It makes the ASAP7 shift files time every register in OpenSTA, and it makes ECO 2 again with a stage that counts its free spares correctly and reuses nets of the base. It changes no RTL, constraint, outline or layout but that of ``pmcw_asap7_8bin_eco2``.

* The stand-alone shift files of the four ASAP7 levels place the constant of ``scan_en`` on the scan enables of its flops (7,504 on ``pmcw_asap7`` and ``pmcw_asap7_eco1``, 9,452 on the derivative and the ECO 2 level) and leave the test enables of the 12 clock gates free, because OpenSTA disables the rising arc of the kit's ``ICGx1`` once its test enable is held at 1. Read as they stand, with the kit's Liberty, they leave no endpoint unconstrained (release 1.4: 10,189 to 13,241) and give exactly the shift figures of sign-off, and their port budgets count from the registers that sign-off picks. The integration notes no longer ask you to edit them (Scan).
* The check of the hand-off parasitics fails on any unconstrained endpoint, prints the paths into the free test enables with their slack, and compares the other paths with sign-off. ``make check-faults`` shows it failing on shift files that hold the port.
* ECO 2 is made again on the derivative's spares (run M3). The stage counts a spare flop whose output only continues its scan chain, directly or through hold buffers, as free, so it sees all 109 spare flops as free where release 1.4 saw 52, and it reports the free and taken spares by region, function and clock. The derivation reads nets of the base wherever they make the patch smaller, each proved equal to its function by SAT: the change takes 27 gates instead of 44, 25 spare gates from 5 groups instead of 42 from 8, and 54 nets on M1 to M7 instead of 90. The frozen table again finds no change, the netlist is proved equal to the ECO 2 RTL, and the level gives SIGNOFF PASS with setup +52.5 ps and hold +9.7 ps at FF.
* Each of the ECO 2 bench's three cycle-order tests now reads ``STATUS`` right behind an accepted ``COMMIT``, so each fails on RTL whose commit clears the bit, and ``make fault-eco2-commit-clears`` sees all three fail (run Q1). A derivation that records a base net with the complement of its function is caught by ``make fault-eco2-net-complement``.
* ``make check-release-views`` holds the IHP levels and the derivative to release 1.4's views, and the other ASAP7 levels too but for their two shift files, which must differ. Every view of the IHP levels is unchanged. The views that change are listed below.
* ``make signoff`` runs ``flow/signoff.sh``, which builds the levels, runs sign-off by lane, runs the own checks and prints the summary with the same steps, logs and lines as before.
* In the clean-checkout ``make signoff`` of run K11 all seven levels gave SIGNOFF PASS, and all 96 steps passed (101 minutes), the checks of the hand-off parasitics in both modes on every level among them. The derivative's routed DEF equals release 1.4's, and the ECO 2 level's equals run M3's.

.. list-table:: Views that change in release 1.4.1
   :header-rows: 1

   * - Level
     - Views
     - Reason
   * - ``pmcw_asap7``, ``pmcw_asap7_eco1``, ``pmcw_asap7_8bin``
     - ``pmcw_top_shift_slow.sdc``, ``pmcw_top_shift_fast.sdc``
     - The constant of ``scan_en`` stands on its flop loads, and the port budgets count from sign-off's reference registers.
   * - ``pmcw_asap7_8bin_eco2``
     - Every view but the abstract, the chain files and the slot script.
     - ECO 2 made again with the free spares and nets of the base (run M3), and the two shift files as above.

Release 1.4
-----------

Release 1.4 is commit 50a55bd, and release 1.4.1 changes its ASAP7 shift files and its ECO 2 level. It gives the eight-bin derivative ``pmcw_asap7_8bin`` spare cells and adds the level ``pmcw_asap7_8bin_eco2``, the first change made in metal alone on them. The five other levels and their views are unchanged, and release 1.3's derivative without spares still builds from commit fc9d919.

* The derivative carries 42 groups of spare cells (571 cells, 74.0 um2), placed after the floorplan in every region by its logic, so that every placed cell has a group within 16.3 um. A group holds two inverters, a buffer, a hold-delay cell, NAND2, NOR2, AOI22, OAI22, XOR2, two scan flops and its tie cells. The strips carry more flops for the configuration registers: 20 on ``hclk`` and ``snapshot_clk`` in the north strip, 25 on ``core_clk`` and the pending and active clocks in the south strip. The spare flops are on the clock trees and in the scan chains, and the spare-cell list is a hand-off view.
* The derivative keeps its RTL, constraints, outline, pins and abstract. It gives SIGNOFF PASS at 63.24% of the core with setup +52.5 ps at SS and hold +10.1 ps at FF (release 1.3: 62.15%, +54.8 ps and +10.2 ps), and a static drop of 1.68%.
* ``pmcw_asap7_8bin_eco2`` makes ``STATUS[3]`` the ``BUS_ERROR`` bit: set by any ERROR response and cleared by ``hresetn`` or a write of 1, never by a commit, with a write to ``STATUS`` answered OKAY. The change is derived by script from its patch and takes 42 spare gates and one spare flop on the ``hclk`` tree, joined by 90 nets on M1 to M7. Sign-off's frozen table finds the base layers, ports, pins, pin order, outline and clock trees unchanged, and the netlist is proved equal to the patched RTL. It gives SIGNOFF PASS with setup +52.0 ps and hold +10.1 ps.
* The ECO 2 bench tests every ERROR kind, the halfword write before a legal ``COMMIT``, both clears, the first read after ``hresetn`` and the cycle order, and it fails on the unpatched RTL and on RTL whose commit clears the bit.
* In the clean-checkout ``make signoff`` of run K10 all seven levels gave SIGNOFF PASS, and 94 of 96 steps passed (122 minutes). The five other levels' views equal release 1.3's. The two steps that failed are the check of the hand-off parasitics in shift mode on the derivative and the ECO 2 level, whose views read up to 4.3 ps more hold at SS than sign-off, because OpenSTA leaves the registers behind the clock gates untimed in that mode (README, Closed and open).
* CI runs the ECO level's bench, synthesis and early run in a lane of its own, and the derivative's chain places its spare groups.

The run record of release 1.4 gives the spare groups, the derivative's density and placed timing before and after them, the derived change, each spare that it took, the nets and layers that it changed, and the sign-off excerpts of both levels.

Release 1.3
-----------

Release 1.3 is commit fc9d919. Later commits change documents and run records, add the density report (``make density-<level>``) and start the derivative's CI chain later, and none of them changes a build. It adds the level ``pmcw_asap7_8bin``, a derivative of the ASAP7 block with eight range bins per transmit-receive pair, for a corner-radar derivative of the SoC. The function and the registers are those of release 1.1 at ``NUM_BINS = 8``, and the five released levels and their views are unchanged.

* The derivative is built from synthesis to GDS from the patched copy of release 1.1 with the default of ``NUM_BINS`` set to 8, under the ASAP7 constraints. It has an outline of its own (130.464 x 81.540 um, 1.6:1), sized from a first routed pass for 62%, with the pins on the edges and in the order of release 1.1.
* In the clean-checkout ``make signoff`` of run K9 all six levels gave SIGNOFF PASS, and all 80 steps passed (119 minutes), among them the own checks and the six view checks of the derivative and the comparison of the five released levels' views with release 1.2's, which are equal apart from the dates in the GDS and SPEF.
* It gives SIGNOFF PASS (trial N3, equal in K9) with setup +54.8 ps at SS in the accumulate loop, hold +10.2 ps at FF, 62.15% of the core, 19.25 mW at the workload and a static drop of 1.82%. Its grid has M9 straps of 2.4 um instead of 1.6 um.
* The bench's twelve runs pass on the eight-bin RTL with cases that the case generator writes at eight bins, the readout's zero slack and a walk through the 64-cycle readout included, and coverage and mutants pass. The six-bin cases are unchanged.
* The layout takes settings of its own (``flow/asap7/pmcw_asap7_8bin.tcl``): the outline, the floorplan stop, the strip shares of the slot script and the grid. The shared scripts gained a pin step that spreads the release pin order along new edges, strip shares as options of the slot generator, a port buffer for an input left bare by placement, and a check round in the routing ECO. None of them changes a released level.

The run record of the eight-bin derivative gives the cases, the trial synthesis, the outline, the density by region and the placed timing by path group of each trial, the grid with its drop by rail, and the sign-off excerpts.

Release 1.2
-----------

Release 1.2 is commit 625f115. Later commits change only documents and run records. It adds the level ``pmcw_ihp_250``, a speed grade of the IHP block with ``core_clk`` at 250 MHz (4.000 ns) for a chip rate of 500 Mchip/s. The function, the registers and the RTL are those of release 1.1, and the four released levels and their views are unchanged.

* The grade is built from synthesis to GDS from the patched copy of release 1.1 at ``NUM_BINS = 6``, with the constraints of the IHP release at the shorter core period. It keeps the outline, pins, pin order and TopMetal1 straps of release 1.1, so it drops into the chip floorplan where release 1.1 stands, and its abstract differs from release 1.1.1's in antenna figures alone.
* In the clean-checkout ``make signoff`` of run K8 all five levels gave SIGNOFF PASS, and all 67 steps passed (144 minutes), among them the own checks and the six view checks of the grade, the comparison of its abstract with release 1.1's, and the comparison of the released levels' views with those of release 1.1.1, which are equal apart from the dates in the GDS and SPEF.
* Worst setup at the slow corner is +0.039 ns of 4.000 ns, in the replica fan-out into the addend stage, and hold at the fast corner +62 ps. The layout holds 63.24% of the core against the check's 63.5%. The workload draws 104.1 mW at the slow corner and the static drop is 0.58%.
* The grade's layout takes three settings of its own (``flow/ihp/pmcw_ihp_250.tcl``): a floorplan stop of 59.6% from its own growth, setup repair at placement to zero slack, and a setup margin of 0.15 ns after the tree. The accumulators are the adders that synthesis builds at the period, with a prefix carry over the high bits and a ripple over the low ones, because a full parallel-prefix network does not fit the outline.
* The bench, coverage and mutants pass at the grade's clocks (5:1), and the grade is in CI.

The run record of the 250 MHz grade gives the trial, the placed timing by path group before and after each fix, the loop budgets that were tried, and the sign-off excerpts.

Release 1.1.1
-------------

Release 1.1.1 is commit 5516046. Later commits change only documents and run records. It changes the abstract (``pmcw_top.lef``) of all four levels and nothing else, so the views of release 1.1 (``make handoff``) and of release 1.0.1 (``make handoff-asap7``, ``make handoff-ihp``) both get it.

* Every signal pin and every VDD and VSS strap is cut out of the obstruction of its own layer, with a clearance of that layer's minimum spacing, which a chip wire keeps and cannot run along. The cut-out of a pin is open to its edge, that of a strap runs its length, and on ASAP7 it is open to both die edges, where the chip continues the strap. Every wiring layer (ASAP7 M1 to M9, IHP Metal1 to TopMetal1) stays obstructed elsewhere, and IHP's TopMetal2 stays open. Each obstruction layer carries the minimum width as its design-rule width.
* The ASAP7 abstract no longer obstructs the threshold implant layers. It still has no antenna figures, because the kit has no antenna data. The IHP abstract keeps its figures.
* In the clean-checkout ``make signoff`` of run K7 all four levels gave SIGNOFF PASS with the figures of release 1.1, and every own check passed, the new checks of the abstract included. Apart from the abstract, the views are those of release 1.1 (run K6), the GDS and SPEF apart from their dates.
* The view checks now route the harness with the project's router and with OpenROAD's, and a harness of its own joins a chip grid to every strap (ASAP7: M9 continued at both ends; IHP: TopMetal2 straps with TopVia2). Both routers reach every pin, and the IHP TopMetal2 net crosses straight over the block. A chip flow on OpenROAD's global router must route such nets in a pass of their own (integration notes, Routing over the block).

The run record of the view checks (Release 1.1.1) gives the clearance table, the harness results, the cause of the TopMetal2 detour, and what failed on the way.

Release 1.1
-----------

Release 1.1 is commit fd3dffe. Later commits change only documents and run records. It adds the outer code length ``M`` (register ``OUTER_LENGTH`` at 0x18, 1 to 64, reset 64), so that slow-time codes of 7, 15, 31 or 63 periods repeat within frames of any period count. A driver that never writes the register sees release 1.0.1, apart from 0x18, which now answers OKAY. The interface guide gives the register, its races and what each reset does to it.

The change was made as a functional ECO on the signed-off layouts of release 1.0.1, so the outline, pins, grid, the placement of every release cell and the clock trees stay. The release RTL in ``rtl/`` and the layout scripts of release 1.0.1 are unchanged and still build the release levels. The RTL, model and bench changes are patches in ``eco/``, and ``make`` applies them to a copy. The ECO levels ``pmcw_asap7_eco1`` and ``pmcw_ihp_eco1`` are signed off against the same locked limits, with a frozen table that holds the release layout and goals that bound the ECO's size.

* In the clean-checkout ``make signoff`` of run K6 all four levels gave SIGNOFF PASS, the release levels with the figures of release 1.0.1 and the ECO levels with the figures of the README, and every own check passed on all four, the checks of the hand-off views included (40 of 40 steps, 96 minutes). Run K4 of commit 61eddfd had given the same sign-off figures, with 16 own-check steps failed on two faults of make that fd3dffe fixes.
* The ECO netlists are proved equal to the patched RTL by the equivalence checker and by sign-off's ``equiv`` and ``rtl`` checks. No start cell was moved, removed or resized.
* Worst setup at the slow corner is +58.6 ps on ASAP7 (release 1.0.1: +64.4 ps) and +0.773 ns on IHP (+1.099 ns), because the ECO's last select follows two old next states. Hold stays at +10.1 ps and +58.5 ps.
* The hand-off views come from the ECO databases (``make handoff``). The ASAP7 abstract is byte-identical to release 1.0.1's, and the IHP abstract differs only in the antenna figures of four pins. The netlist, GDS, Liberty, SPEF and chain files are new (integration notes, Release 1.1).

The run record of the release 1.1 ECO says how the change was derived, what it added, and what failed on the way.

Release 1.0.1
-------------

Release 1.0.1 is commit 340b38a. It changes no part of the design: the RTL, the constraints and the layout scripts are those of release 1.0, and the clean-checkout ``make signoff`` of run K3 rebuilt the same databases and gave SIGNOFF PASS on both levels again, with every figure within the record's 2% of release 1.0 and every own check passing. What changed is the hand-off. Later commits change only documents, run records and comments.

* The views are checked as a chip flow reads them (``make handoff``, and ``make signoff`` after the sign-off runs). The netlist, the SPEF and the stand-alone constraints give sign-off's worst slacks in each mode at each corner within 1 ps, the timing models agree with flat timing at every port group within a tolerance derived from their tables, and the abstract routes in a harness die with the kit's technology LEF alone, with no violation and no wire over the block on a blocked layer. Its pins agree with the models, the netlist and the GDS.
* The timing models hold the on-chip variation in their clock-to-output and clock tree arcs, which release 1.0 left out (its ASAP7 outputs were up to 36 ps early at the slow corner).
* The parasitics come as one SPEF for each RC corner (``pmcw_top_slow.spef``, ``pmcw_top_fast.spef``). On IHP they carry sign-off's capacitance scale of 1.12 and 0.88, without which one file could not give sign-off's figures at both corners.
* The stand-alone constraints are written in OpenSTA, so they count the port budgets from the reference registers that sign-off picks. Release 1.0's files named other registers, which moved the port slacks by up to 15 ps on ASAP7 at FF.
* The integration notes say how to time the shift mode and the scan ports, and what the models leave out.

The run record of the view checks gives their tables, the faults that each check was seen to fail on, and the manifests of run K3.

Release 1.0
-----------

Release 1.0 is commit 554ea53. It is the commit whose RTL, constraints, flow and sign-off configuration the clean-checkout ``make signoff`` of run K2 built and signed off, and later commits change only documents and run records. In that run both levels gave SIGNOFF PASS with the specification's locked limits compared and the die-area goals checked, and every one of the project's own checks passed.

The release contains the PMCW code generator and range correlator at ``NUM_BINS = 6``, hardened flat on two kits from one RTL:

.. list-table::
   :header-rows: 1

   * - Level
     - Kit and clock
     - Die
     - Setup, slow corner
     - Hold, fast corner
     - Utilization
     - Static drop
   * - ``pmcw_asap7``
     - ASAP7, 1.0 GHz
     - 116.694 x 72.900 um
     - +64.4 ps
     - +10.1 ps
     - 61.8%
     - 2.26%
   * - ``pmcw_ihp``
     - IHP SG13G2, 166 MHz
     - 1,248.96 x 1,039.50 um
     - +1.099 ns
     - +58.1 ps
     - 61.9%
     - 0.33%

All figures are from run K2. For each level ``make handoff`` builds the GDS (merged, with fill), the LEF abstract, Liberty models at the slow and fast corners, the gate netlist, the SPEF, stand-alone SDC files for the functional and scan shift modes at each corner, the slot script and the scan chain order and polarity files, with a manifest that names the commit. The integration notes describe each view and what was run on it.

Changes since the first full pass
---------------------------------

* The ASAP7 routing ECO repairs hold on the routed database, on OpenROAD's extraction of the DEF, and clears every pin stub that a routed patch crosses. Hold at FF rose from +1.8 ps to +10.1 ps.
* Placement aims at the utilization target's density of 0.62 on both kits, which moves the whitespace into the bands.
* The hand-off views come from the database that each level is signed off on, and the stand-alone constraints give the slacks of the committed ones.
* ``make signoff`` builds both levels side by side.

Known limits
------------

These hold for release 1.0.1.

* The hold margins at the fast corner are +10.1 ps on ASAP7 and +58.1 ps on IHP, on top of the hold uncertainty of 8 ps and 50 ps.
* The sign-off DRC of ASAP7 samples 36 of 96 windows, and its report does not name them, so the coverage of several draws cannot be added up. Three draws were clean.
* In the ASAP7 shift mode OpenSTA leaves the 10,189 endpoints behind the clock gates untimed with the stand-alone shift constraints as written. The integration notes (Scan) give the way round it.
* The abstract blocks its pin layers over the pins too. OpenROAD's own router, in a trial, did not route over the IHP block on TopMetal2, and the ASAP7 abstract has no antenna figures.
* The placed cell counts (27,916 on ASAP7, 38,583 on IHP) differ from the estimates of the requirements (45,000 and 30,000), which the specification (Floorplan, Size) explains.

Release 1.0 also listed that no tool had read the LEF, the Liberty models or the SPEF as a chip flow would. Release 1.0.1 closes that limit.
