Runs
====

Each run that decided something has a record beside this table. Setup is the worst slack at the slow corner in functional mode, hold the worst at any corner in either mode. Area is the cell area, and cells are the placed cells without fill and taps, except in the synthesis rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Kit
     - Stage reached
     - Setup (WNS)
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - T1
     - both
     - synthesis, NUM_BINS 4 to 8
     - 
     - 
     - 
     - 
     - 
     - 
     - 18,743 to 43,765
     - ``nb_trial.rst``
   * - P1
     - ASAP7
     - detailed placement
     - +66 ps (ideal clock)
     - 0
     - 
     - 1 edge, free tracks
     - 
     - 4,814
     - 27,019
     - ``placement_trial.rst``
   * - P1
     - IHP
     - detailed placement
     - +0.74 ns (ideal clock)
     - 0
     - 
     - 0
     - 
     - 747,050
     - 36,985
     - ``placement_trial.rst``
   * - B1
     - ASAP7
     - GDS
     - +48.2 ps
     - 0
     - +6.0 ps
     - 0
     - router 0
     - 4,999
     - 28,226
     - ``backend_first_pass.rst``
   * - B1
     - IHP
     - GDS
     - +1.016 ns
     - 0
     - +61 ps
     - 0
     - router 0
     - 768,467
     - 38,133
     - ``backend_first_pass.rst``
   * - W1
     - ASAP7
     - whole sign-off
     - +69.7 ps
     - 0
     - +9.7 ps
     - 0
     - 4 (V1.S.3)
     - 4,996
     - 
     - ``backend_first_pass.rst``
   * - B4
     - ASAP7
     - GDS, sign-off checks
     - +67.7 ps
     - 0
     - +8.7 ps
     - 0
     - 0
     - 4,992
     - 28,013
     - ``backend_first_pass.rst``
   * - B3
     - IHP
     - GDS, sign-off checks
     - +1.263 ns
     - 0
     - +71 ps
     - 0
     - 0
     - 774,566
     - 38,402
     - ``backend_first_pass.rst``
   * - S1
     - ASAP7
     - whole sign-off
     - +60.9 ps
     - 0
     - +1.9 ps
     - 0
     - 2 (V0.M1.AUX.3)
     - 4,970
     - 27,882
     - ``signoff_s1.rst``
   * - S1
     - IHP
     - whole sign-off, SIGNOFF PASS
     - +1.067 ns
     - 0
     - +54.8 ps
     - 0
     - 0
     - 772,931
     - 38,417
     - ``signoff_s1.rst``
   * - S2
     - ASAP7
     - detailed route, stopped
     - 
     - 
     - 
     - 0
     - router 27,239
     - 
     - 
     - ``signoff_s1.rst``
   * - S3
     - ASAP7
     - detailed route, stopped
     - 
     - 
     - 
     - 0
     - router 2,045
     - 
     - 
     - ``signoff_s1.rst``
   * - E1
     - ASAP7
     - routing ECO, whole sign-off, SIGNOFF PASS
     - +61.0 ps
     - 0
     - +1.8 ps
     - 0
     - 0
     - 4,970
     - 27,882
     - ``eco_drc.rst``
   * - D1
     - ASAP7
     - placement density study, final stage of 6 variants
     - +58.1 ps (0.62)
     - 0
     - +3.5 ps
     - 0
     - router 0
     - 5,001
     - 
     - ``placement_density.rst``
   * - D1
     - IHP
     - placement density study, final stage of 6 variants
     - +1.086 ns (0.62)
     - 0
     - +74 ps
     - 0
     - router 0
     - 773,000
     - 
     - ``placement_density.rst``
   * - E2
     - ASAP7
     - hold repair in the routing ECO, whole sign-off, SIGNOFF PASS
     - +61.0 ps
     - 0
     - +10.0 ps
     - 0
     - 0
     - 4,971
     - 27,890
     - ``closure.rst``
   * - K1
     - both
     - clean-checkout make signoff of 02fab29, 14 of 14 passed
     - +61.0 ps, +1.067 ns
     - 0
     - +10.0 ps, +54.8 ps
     - 0
     - 0
     - 4,971 and 772,931
     - 27,890 and 38,417
     - ``closure.rst``
   * - K2
     - ASAP7
     - clean-checkout make signoff of 554ea53, SIGNOFF PASS (release 1.0)
     - +64.4 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 4,975
     - 27,916
     - ``closure.rst``
   * - K2
     - IHP
     - clean-checkout make signoff of 554ea53, SIGNOFF PASS (release 1.0)
     - +1.099 ns
     - 0
     - +58.1 ps
     - 0
     - 0
     - 773,720
     - 38,583
     - ``closure.rst``
   * - V1
     - both
     - hand-off views rebuilt from the databases of K2, view checks built and passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``view_checks.rst``
   * - K3
     - ASAP7
     - clean-checkout make signoff of 340b38a, SIGNOFF PASS, view checks passed (release 1.0.1)
     - +64.4 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 4,975
     - 27,916
     - ``view_checks.rst``
   * - K3
     - IHP
     - clean-checkout make signoff of 340b38a, SIGNOFF PASS, view checks passed (release 1.0.1)
     - +1.099 ns
     - 0
     - +58.1 ps
     - 0
     - 0
     - 773,720
     - 38,583
     - ``view_checks.rst``
   * - F1
     - ASAP7
     - release 1.1 ECO stage on the K3 database and sign-off of pmcw_asap7_eco1 (86fa6a5), every check passed but the bench of the unpatched ERROR test and the record
     - +58.6 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 5,018
     - 28,237
     - ``eco1.rst``
   * - F1
     - IHP
     - release 1.1 ECO stage on the K3 database and sign-off of pmcw_ihp_eco1 (86fa6a5), every check passed but the bench of the unpatched ERROR test and the record
     - +0.773 ns
     - 0
     - +58.5 ps
     - 0
     - 0
     - 779,357
     - 38,986
     - ``eco1.rst``
   * - F2
     - ASAP7
     - sign-off of pmcw_asap7_eco1 on the F1 layout with the patched bench, SIGNOFF PASS, figures recorded in ``signoff.csv``
     - +58.6 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 5,018
     - 28,237
     - ``eco1.rst``
   * - F2
     - IHP
     - sign-off of pmcw_ihp_eco1 on the F1 layout with the patched bench, SIGNOFF PASS, figures recorded in ``signoff.csv``
     - +0.773 ns
     - 0
     - +58.5 ps
     - 0
     - 0
     - 779,357
     - 38,986
     - ``eco1.rst``
   * - K4
     - all four
     - clean-checkout make signoff of 61eddfd: SIGNOFF PASS on pmcw_asap7, pmcw_ihp, pmcw_asap7_eco1 and pmcw_ihp_eco1 with the figures of K3 and F2, but 16 of 40 steps failed (the ECO levels' views, and the scan and reset checks, see ``eco1.rst``)
     - as K3 and F2
     - 0
     - as K3 and F2
     - 0
     - 0
     - 
     - 
     - ``eco1.rst``
   * - K6
     - all four
     - clean-checkout make signoff of fd3dffe: SIGNOFF PASS on all four levels and 40 of 40 steps passed, every own check and view check included (release 1.1)
     - as K3 and F2
     - 0
     - as K3 and F2
     - 0
     - 0
     - 
     - 
     - ``eco1.rst``
   * - V2
     - all four
     - hand-off views of the release 1.1.1 scripts (commit 5516046) written from the databases of K6 in a copy of its build folder: only the abstract changed, every view check passed with both routers and the chip grid, the TopMetal2 detour traced to the router's layer range
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``view_checks.rst``
   * - K7
     - all four
     - clean-checkout make signoff of 5516046: SIGNOFF PASS on all four levels with the figures of K6, 52 of 52 steps passed, the six view checks on every level included (release 1.1.1); only the abstract differs from K6's views
     - as K3 and F2
     - 0
     - as K3 and F2
     - 0
     - 0
     - 
     - 
     - ``view_checks.rst``
   * - G1
     - IHP 250 MHz
     - synthesis of the patched copy at 4.000 ns: 59.57% of the release core after the scan swap
     - missed by 0.08 ns (estimate)
     - 
     - 
     - 
     - 
     - 627,945
     - 34,379
     - ``ihp_250.rst``
   * - A1
     - IHP 250 MHz
     - GDS and sign-off: frozen failed on 143 pins placed anew, slack passed
     - +0.045 ns
     - 0
     - +0.082 ns
     - none reported
     - 0
     - 786,816
     - 39,261
     - ``ihp_250.rst``
   * - A2
     - IHP 250 MHz
     - GDS and sign-off with the release pins and a setup margin of 0.25 ns: SIGNOFF PASS, routed from a placement 0.318 ns short
     - +0.107 ns
     - 0
     - +0.059 ns
     - none reported
     - 0
     - 790,518
     - 39,834
     - ``ihp_250.rst``
   * - L1 to L4
     - IHP 250 MHz
     - GDS by the flow, loop budgets of 2.6 to 3.3 ns in synthesis: every one ends at 63.38% to 64.30% of the core
     - +0.182 to +0.255 ns (flow)
     - 0
     - 
     - 
     - 
     - 791,933 to 803,429
     - 
     - ``ihp_250.rst``
   * - A3, A4, A6
     - IHP 250 MHz
     - GDS by the flow, other repair margins: 63.55% to 63.98% of the core
     - +0.193 to +0.309 ns (flow)
     - 0
     - +0.068 to +0.081 ns (flow)
     - 
     - 
     - 793,994 to 799,475
     - 
     - ``ihp_250.rst``
   * - A5
     - IHP 250 MHz
     - GDS and sign-off with setup repair at placement to zero slack and a margin of 0.15 ns after the tree: SIGNOFF PASS at 63.24%, the six view checks and the own checks passed
     - +0.039 ns
     - 0
     - +0.062 ns
     - none reported
     - 0
     - 790,207
     - 39,572
     - ``ihp_250.rst``
   * - K8
     - all five
     - clean-checkout make signoff of 625f115: SIGNOFF PASS on all five levels, 67 of 67 steps passed in 144 minutes (release 1.2); the released levels with the figures and views of K7, the grade with the figures and views of A5
     - as K7, and +0.039 ns (grade)
     - 0
     - as K7, and +0.062 ns (grade)
     - 0
     - 0
     - as K7, and 790,207 (grade)
     - as K7, and 39,572 (grade)
     - ``ihp_250.rst``
   * - N1
     - ASAP7 eight bins
     - GDS at a trial outline of 295 rows and 2,384 sites with the release grid (flow's final figures, before the routing ECO); sets the outline, shows two rail stacks left out and the drop along the M9 straps
     - +42.8 ps (flow)
     - 0
     - +2.9 ps (flow)
     - none reported
     - 0
     - 6,295.5
     - 35,342
     - ``asap7_8bin.rst``
   * - N2
     - ASAP7 eight bins
     - GDS and sign-off at the fixed outline with M9 straps of 2.4 um and four cuts a row: SIGNOFF FAIL on one item, ``core_rst_n`` without a port buffer; the routing ECO's check round cleared three shorts
     - +55.3 ps
     - 0
     - +10.1 ps
     - none reported
     - 0
     - 6,289.6
     - 
     - ``asap7_8bin.rst``
   * - N3
     - ASAP7 eight bins
     - GDS and sign-off with the bare input buffered in the scan stitch stage: SIGNOFF PASS at 62.15%, IR drop 1.82%, the own checks and the six view checks passed
     - +54.8 ps
     - 0
     - +10.2 ps
     - none reported
     - 0
     - 6,290.7
     - 35,288
     - ``asap7_8bin.rst``
   * - K9
     - all six
     - clean-checkout make signoff of fc9d919: SIGNOFF PASS on all six levels, 80 of 80 steps passed in 119 minutes (release 1.3); the released levels with the figures and views of K8, the derivative with the figures of N3
     - as K8, and +54.8 ps (derivative)
     - 0
     - as K8, and +10.2 ps (derivative)
     - 0
     - 0
     - as K8, and 6,290.7 (derivative)
     - as K8, and 35,288 (derivative)
     - ``asap7_8bin.rst``
   * - R1
     - ASAP7 eight bins
     - GDS and sign-off with 42 spare groups, flop data tied low: SIGNOFF FAIL on ``equiv`` (2 spare flops undecided) and ``record``
     - 
     - 0
     - 
     - none reported
     - 0
     - 
     - 
     - ``asap7_8bin_eco2.rst``
   * - R2
     - ASAP7 eight bins
     - GDS and sign-off with the spare flops' data tied high: SIGNOFF PASS at 63.24% (recorded), IR drop 1.68%, own checks passed, the shift mode of the parasitics check failed
     - +52.5 ps
     - 0
     - +10.1 ps
     - none reported
     - 0
     - 6,402.0
     - 36,332
     - ``asap7_8bin_eco2.rst``
   * - M1
     - ASAP7 eight bins, ECO 2
     - ECO 2 on R1's spares: structure, crossings, frozen and ``rtl`` passed; the equivalence checker gave no answer on the ECO netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``asap7_8bin_eco2.rst``
   * - M2
     - ASAP7 eight bins, ECO 2
     - ECO 2 on R2's spares, 43 spares and 90 nets on M1 to M7: SIGNOFF PASS (recorded), frozen table unchanged, equivalence proved, own checks passed, the shift mode of the parasitics check failed
     - +52.0 ps
     - 0
     - +10.1 ps
     - none reported
     - 0
     - 6,402.0
     - 36,332
     - ``asap7_8bin_eco2.rst``
   * - M3
     - ASAP7 eight bins, ECO 2
     - ECO 2 again with free spare flops behind hold buffers and 4 decode nets of the base read: 27 gates, 26 spares from 5 groups and 54 nets on M1 to M7; SIGNOFF PASS, frozen table unchanged, equivalence proved, own checks passed, the shift mode of the parasitics check failed
     - +52.5 ps
     - 0
     - +9.7 ps
     - none reported
     - 0
     - 6,402.0
     - 36,332
     - ``asap7_8bin_eco2.rst``
   * - K10
     - all seven
     - clean-checkout make signoff of 50a55bd: SIGNOFF PASS on all seven levels, 94 of 96 steps passed in 122 minutes (release 1.4); the released levels with the views of K9, the derivative and the ECO 2 level equal to R2 and M2; the shift mode of the parasitics check failed on both
     - as K9 for the released levels, +52.5 ps (derivative), +52.0 ps (ECO 2)
     - 0
     - as K9 for the released levels, +10.1 ps (derivative and ECO 2)
     - 0
     - 0
     - as K9, and 6,402.0 (derivative and ECO 2)
     - as K9, and 36,332 (derivative and ECO 2)
     - ``asap7_8bin_eco2.rst``
   * - Q1
     - ASAP7 eight bins, ECO 2
     - bench, coverage and mutants of the ECO 2 copy with a commit in each cycle-order test: 12 of 12 runs passed, 100% of lines and branches, 30 of 30 mutants, 259 s; the three cycle-order tests fail on RTL whose commit clears the bit, and both ECO 2 fault targets caught their faults
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``asap7_8bin_eco2.rst``
   * - H1
     - all seven
     - development make signoff of 950d30b (the flow of release 1.4), stopped once the sign-off runs of pmcw_asap7 and of the ECO 2 level had passed; its derivative's views give K10's failing shift figures and the table of the derivative's views for check-release-views
     - as K10
     - 0
     - as K10
     - 
     - 
     - as K10
     - as K10
     - ``shift_views.rst``
   * - H2
     - ASAP7, four levels
     - shift files written on H1's layouts with the scan enable held at the flops, read by the new parasitics check: 0 unconstrained endpoints (before 10,189 to 13,241), shift setup and hold equal to sign-off's on every level
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``shift_views.rst``
   * - K11
     - all seven
     - clean-checkout make signoff of 1477f88: SIGNOFF PASS on all seven levels, 96 of 96 steps passed in 101 minutes (release 1.4.1); the view checks pass both modes on every level, the ASAP7 shift files with no endpoint unconstrained and sign-off's reference registers; the derivative equal to H1, the ECO 2 level to M3
     - as K10 for the other levels, +52.5 ps (ECO 2)
     - 0
     - as K10 for the other levels, +9.7 ps (ECO 2)
     - 0
     - 0
     - as K10
     - as K10
     - ``shift_views.rst``
   * - J1
     - both
     - development runs of the bench on the patched copies of release 1.5, before and after the mending patch: the tap-change cases and the power-up orders fail on the unmended RTL and pass on the mended one at every clock setting, bin count and start state tried
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_15.rst``
   * - J2
     - all seven
     - sign-off's bench, coverage and mutant checks on the patched copies of 5c9e7fc: PASS on every level, one equivalent surviving mutant each
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_15.rst``
   * - U1
     - all seven
     - first layouts of release 1.5: the ASAP7 routing ECO out of rounds on one stub, the release 1.1 ECO on the new IHP layout 98 ps short of setup, the grade's netlist above its floorplan stop
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_15.rst``
   * - U2
     - IHP 250 MHz
     - the grade with the stop at 60 %: 63.66 % utilization; with a buf_2 scan enable tree 63.77 %; with a setup margin of 0.12 ns 63.67 %
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_15.rst``
   * - K12
     - all seven
     - clean-checkout make signoff of 792b683, stopped in its own checks: the release levels' pins had moved from release 1.4.1's; ``pmcw_asap7`` gave SIGNOFF PASS, and gatesim passed on ``pmcw_ihp``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_15.rst``
   * - K13
     - all seven
     - clean-checkout make signoff of 2bc46d4 (release 1.5, tables in b65e2de): SIGNOFF PASS on all seven levels in 92 minutes; the twelve own checks that compare with tables or a tolerance pass at b65e2de, the grade's utilization check fails (64.24 %); check-faults catches all 20 faults at 4a9b684
     - +68.4 ps and +0.852 ns (release), +63.8 ps and +0.919 ns (release 1.1), +0.097 ns (grade), +55.1 ps (derivative, ECO 2)
     - 0
     - +10.1 ps, +56.4 ps, +10.2 ps, +72.8 ps, +43.9 ps, +9.7 ps, +9.7 ps
     - 0
     - 0
     - 
     - 28,028, 38,857, 28,102, 39,169, 40,441, 36,715, 36,715
     - ``release_15.rst``
   * - C1
     - ASAP7 clocks
     - testbench on the patched copy: the chip history of release 1.5 fails the disable case (first result out of step at core cycle 4,131), the mended one passes all nine runs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_151.rst``
   * - C2
     - six levels
     - sign-off's bench, coverage and mutants on the patched copies of the release, release 1.1, grade and derivative levels: all pass, one surviving mutant each
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_151.rst``
   * - X1
     - IHP 250 MHz
     - clock tree and global route on K13's placement: setup repair limited to steps that change few cells
     - 
     - 
     - 
     - 
     - 
     - 791,719
     - 
     - ``release_151.rst``
   * - X2
     - IHP 250 MHz
     - clock tree and global route on K13's placement: setup repair without pin swaps and cone rebuilds
     - 
     - 
     - 
     - 
     - 
     - 799,392
     - 
     - ``release_151.rst``
   * - X3
     - IHP 250 MHz
     - clock tree and global route on K13's placement: ``sg13g2_buf_2`` in the clock tree
     - 
     - 
     - 
     - 
     - 
     - 793,579
     - 
     - ``release_151.rst``
   * - X4
     - IHP 250 MHz
     - clock tree and global route on K13's placement: X2 and X3
     - 
     - 
     - 
     - 
     - 
     - 792,294
     - 
     - ``release_151.rst``
   * - X5
     - IHP 250 MHz
     - clock tree and global route on K13's placement: the bank gate 1.2 ns early during placement repair
     - 
     - 
     - 
     - 
     - 
     - 819,808
     - 
     - ``release_151.rst``
   * - X6
     - IHP 250 MHz
     - clock tree and global route on K13's placement: X4, setup margin 0.10 ns
     - 
     - 
     - 
     - 
     - 
     - 791,967
     - 
     - ``release_151.rst``
   * - X7
     - IHP 250 MHz
     - clock tree and global route on K13's placement: X4, buffering pass ahead of repair
     - 
     - 
     - 
     - 
     - 
     - 797,135
     - 
     - ``release_151.rst``
   * - X8
     - IHP 250 MHz
     - clock tree and global route on K13's placement: X4, clock slew 0.16 ns
     - 
     - 
     - 
     - 
     - 
     - 794,535
     - 
     - ``release_151.rst``
   * - Y1
     - IHP 250 MHz
     - floorplan to global route: X4's settings on the mended netlist
     - 
     - 
     - 
     - 
     - 
     - 793,907
     - 
     - ``release_151.rst``
   * - Y2
     - IHP 250 MHz
     - floorplan to global route: Y1 without placement repair
     - 
     - 
     - 
     - 
     - 
     - 795,602
     - 
     - ``release_151.rst``
   * - Y3
     - IHP 250 MHz
     - floorplan to global route: Y1 with scan twins at drive 1 (taken)
     - +0.21 ns
     - 
     - 
     - 
     - 
     - 792,075
     - 
     - ``release_151.rst``
   * - Y4
     - IHP 250 MHz
     - floorplan to global route: Y3 with placement that does not weigh timing
     - 
     - 
     - 
     - 
     - 
     - 810,267
     - 
     - ``release_151.rst``
   * - Y5
     - IHP 250 MHz
     - floorplan to global route: Y3, setup margin 0.12 ns
     - +0.20 ns
     - 
     - 
     - 
     - 
     - 793,961
     - 
     - ``release_151.rst``
   * - Y6
     - IHP 250 MHz
     - floorplan to global route: Y3, placement repair without pin swaps
     - +0.25 ns
     - 
     - 
     - 
     - 
     - 797,195
     - 
     - ``release_151.rst``
   * - Y7
     - IHP 250 MHz
     - floorplan to global route: Y3 on a netlist synthesized for area
     - 
     - 
     - 
     - 
     - 
     - 792,450
     - 
     - ``release_151.rst``
   * - Z1
     - ASAP7
     - ``pmcw_asap7`` with the scan mux, stopped in the hand-off: mux nets named as their instances
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_151.rst``
   * - Z2
     - ASAP7
     - ``pmcw_asap7`` with the scan mux: floorplan check, scan shift and sign-off pass but for the record (922 excepted endpoints against 924)
     - +58.8 ps
     - 0
     - +10.4 ps
     - 0
     - 0
     - 
     - 
     - ``release_151.rst``
   * - K14
     - all seven
     - clean-checkout make signoff of da05d0e, stopped: the floorplan stop (59.0 %) halted ``pmcw_asap7_eco1`` at 59.03 %; ``pmcw_asap7`` gave SIGNOFF PASS
     - +58.8 ps
     - 0
     - +10.4 ps
     - 
     - 
     - 
     - 
     - ``release_151.rst``
   * - K15
     - all seven
     - clean-checkout make signoff of f1a3966 (release 1.5.1, tables in 6204b7f): SIGNOFF PASS on all seven levels in 98 minutes; the nine own checks that compare with tables or read bare reference pins pass at 6204b7f, the grade's timing-model check fails (9.6 ps against 7.5 ps); ``make check-faults`` in its clone caught all 21 faults at 6204b7f
     - +58.8 ps and +1.138 ns (release), +53.2 ps and +1.036 ns (release 1.1), +0.042 ns (grade), +48.5 ps (derivative, ECO 2)
     - 0
     - +10.4 ps, +57.0 ps, +10.2 ps, +51.5 ps, +61.4 ps, +10.1 ps, +10.1 ps
     - 0
     - 0
     - 
     - 27,888, 38,668, 28,368, 39,008, 40,448, 36,586, 36,586
     - ``release_151.rst``
   * - C3
     - both kits' clocks
     - testbench on the patched copy: the release 1.5.1 chip history fails the disable case (core cycles 5,699 and 5,692), the mended one passes all nine runs at both
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_152.rst``
   * - C4
     - six levels
     - sign-off's bench, coverage and mutants on the patched copies: all pass, survivors 22 and 109 on each
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_152.rst``
   * - I1
     - IHP 250 MHz, IHP, ASAP7
     - timing models of K15 against the timer at their table points: the writer moves each clock-to-output table by the error at its dropped points (up to +9.3 ps); tables written again pass the timing-model check
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_152.rst``
   * - G1 to G9
     - IHP 250 MHz
     - layout trials of the mended netlist (60.30 % at the floorplan): 63.56 % to 64.56 % at global route, G7 (sizing down after the routed repair) the least
     - 
     - 
     - 
     - 
     - 
     - 794,183 to 806,635 (cell area at global route)
     - 
     - ``release_152.rst``
   * - K16
     - all seven
     - clean-checkout make signoff of aa00eb1, stopped: the grade's floorplan stop (60.0 %) halted it at 60.30 %
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_152.rst``
   * - K17
     - all seven
     - clean-checkout make signoff of 328beca (release 1.5.2, tables in 205f33b): SIGNOFF PASS on six levels, pmcw_asap7_eco1 fails one DRC marker (V1.S.3); the grade's utilization check fails (63.56 %); every timing-model check passes
     - +84.2 ps and +0.782 ns (release), +67.2 ps and +1.099 ns (release 1.1), +0.035 ns (grade), +44.6 ps (derivative, ECO 2)
     - 
     - +10.0 ps, +69.8 ps, +10.1 ps, +73.3 ps, +62.9 ps, +10.1 ps, +10.1 ps
     - 
     - 1 (pmcw_asap7_eco1), 0 elsewhere
     - 
     - 28,288, 39,263, 28,316, 40,226, 40,231, 36,686, 36,686
     - ``release_152.rst``
   * - E3
     - ASAP7
     - routing ECO of pmcw_asap7_eco1 again on K17's database with the grid cuts blocked in the check rounds: the rounds end clean and the V1 beside the grid cut is gone; the deck was not run
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_152.rst``
   * - K18
     - all seven
     - clean-checkout make signoff of 0c8dd9a, stopped after 30 minutes of building, once the grade's clock tree had changed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_153.rst``
   * - G10
     - IHP 250 MHz
     - layout of 0c8dd9a's grade netlist with a leaf slew of 180 ps in the clock tree: 63.39 %, the tree 16,143 um2 against 19,485 um2; sign-off in the trial clone passes every check but the frozen table, whose release 1.1 level the clone did not build
     - +0.040 ns
     - 
     - +43.9 ps
     - 
     - 0
     - 792,022
     - 40,461
     - ``release_153.rst``
   * - G11
     - IHP 250 MHz
     - G10 with a scan enable span of 160 um: 63.51 %, not taken
     - 0.000 ns (flow, extracted)
     - 
     - 
     - 
     - 
     - 793,597
     - 
     - ``release_153.rst``
   * - K19
     - all seven
     - clean-checkout make signoff of 06b0c54 (release 1.5.3, tables in fca6f05): SIGNOFF PASS on all seven levels; the three checks that compared with K17's tables fail, and pass at fca6f05
     - +84.2 ps and +0.782 ns (release), +67.2 ps and +1.099 ns (release 1.1), +0.040 ns (grade), +44.6 ps (derivative, ECO 2)
     - 
     - +10.0 ps, +69.8 ps, +10.1 ps, +73.3 ps, +43.9 ps, +10.1 ps, +10.1 ps
     - 
     - 0
     - 
     - 28,288, 39,263, 28,316, 40,226, 40,461, 36,686, 36,686
     - ``release_153.rst``
