Placement density against the strips
====================================

Run D1 measured where the placed cells of both kits lie against the designed strips, columns and bands, and tried the placement density and the strip shares against each other. The committed flow places at a density of 0.70 with the strip shares of the specification (south 18%, north 8%, west 5% and east 6% of the core, bands between them). Its placed pictures show the south-west of the south strip and most of the north strip empty, while the bands are full.

Cell area was summed per region from the databases of global placement, detailed placement and global route, with each cell clipped to the region's box. Locked cells are the slot flops, and on ASAP7 the taps.

.. list-table:: Committed flow (density 0.70), cell area per region in um2
   :header-rows: 1

   * - Region
     - ASAP7 area
     - Global placement
     - Detailed placement
     - IHP area
     - Global placement
     - Detailed placement
   * - South strip
     - 1,458
     - 443 (30.4%)
     - 460 (31.5%)
     - 224,904
     - 75,931 (33.8%)
     - 78,253 (34.8%)
   * - South strip, west half
     - 729
     - 138 (18.9%)
     - 144 (19.8%)
     - 112,452
     - 23,738 (21.1%)
     - 27,042 (24.0%)
   * - South strip, east half
     - 729
     - 305 (41.8%)
     - 315 (43.3%)
     - 112,452
     - 52,193 (46.4%)
     - 51,211 (45.5%)
   * - North strip
     - 648
     - 194 (29.9%)
     - 211 (32.5%)
     - 99,958
     - 34,731 (34.7%)
     - 35,946 (36.0%)
   * - North strip, west half
     - 324
     - 42 (12.8%)
     - 46 (14.3%)
     - 49,979
     - 3,597 (7.2%)
     - 6,818 (13.6%)
   * - North strip, east half
     - 324
     - 152 (46.9%)
     - 164 (50.7%)
     - 49,979
     - 31,134 (62.3%)
     - 29,128 (58.3%)
   * - West column (locked 67 and 10,732)
     - 300
     - 82 (27.5%)
     - 90 (30.0%)
     - 46,230
     - 12,127 (26.2%)
     - 12,853 (27.8%)
   * - East column
     - 360
     - 209 (58.1%)
     - 204 (56.7%)
     - 55,476
     - 27,428 (49.4%)
     - 26,984 (48.6%)
   * - Band 0 (locked 343 and 59,722)
     - 1,334
     - 964 (72.2%)
     - 951 (71.3%)
     - 205,725
     - 145,282 (70.6%)
     - 145,173 (70.6%)
   * - Band 1
     - 1,334
     - 979 (73.4%)
     - 983 (73.7%)
     - 205,725
     - 149,775 (72.8%)
     - 149,034 (72.4%)
   * - Band 2
     - 1,334
     - 992 (74.3%)
     - 982 (73.6%)
     - 205,725
     - 149,479 (72.7%)
     - 150,309 (73.1%)
   * - Band 3
     - 1,334
     - 935 (70.1%)
     - 935 (70.1%)
     - 205,725
     - 151,652 (73.7%)
     - 150,576 (73.2%)
   * - Core (locked 1,466 and 250,015)
     - 8,102
     - 4,798 (59.2%)
     - 4,815 (59.4%)
     - 1,249,468
     - 746,404 (59.7%)
     - 749,128 (60.0%)

The combinational cells carry no hierarchy in their names, so each was given the unit of the registers that its nets reach. On ASAP7 the south strip holds the history (269 um2), band 0 logic (118), the core-side configuration (23) and the frame control (10). The north strip holds band 3 logic (89), the AHB slave (63) and configuration (35). The east column holds the AHB slave (70), the configuration (68), the code generators (26) and the readout (23). IHP shows the same split.

The strips are not much larger than their own logic. The history, frame control, code generators and configuration come to 651 um2 on ASAP7 (99,444 um2 on IHP), which at 62% would fill 72% of the south strip (71% on IHP). The AHB slave would fill 64% of the north strip (63%). Their logic is simply placed elsewhere. The configuration runs from the staged registers beside the AHB pins at the north-east, through the snapshot and the pending and active sets, to the generators and the history beside the chip pins at the south-east, so it lies along the east column and in the east halves of the strips.

The empty west halves are whitespace that the placer never used. The placer fills each bin up to the target density, with locked area counted in it. The movable cells need only half of the free area (``GPL-1004 Minimum Feasible Density 0.5021`` on ASAP7, 0.4967 on IHP), so at 0.70 about 28% of the free area stays unused, and it collects where no net pulls logic. The bands, where the slots already lock 26% of the area, are packed to the target. After global route they stand at 72 to 76%, and 70 of the 220 band bins on ASAP7 (88 on IHP) are at 80% or more.

Variants
--------

Each variant changes one setting against the committed flow, and all were taken to the final stage on both kits. The placer's seed alone moves the timing noticeably, so the committed flow and the 0.62 variant were also run with a second seed (``global_placement -random_seed 2``).

* Density 0.62, the utilization target. The band bins can then hold at most 26% + 0.62 x 74% = 72%, and the movable cells still leave 19% of the free area unused at global placement.
* Density 0.56, which brings the band limit to 67%, near the final utilization, and leaves the placer 12% above its minimum feasible density.
* Strip shares south 12% and north 6% at density 0.70, sized from the measured strip logic, which makes each band 11% taller.

.. list-table:: ASAP7 at global route and after the final stage
   :header-rows: 1

   * - Variant
     - Setup
     - TNS
     - Hold
     - Overflow
     - Band bins at 80% or more
     - Hold buffers (clock tree, global route)
     - Routed setup
     - Routed hold
     - Router DRC
     - Static drop, functional estimate
     - Area (um2)
   * - 0.70, seed 1
     - +52.4 ps
     - 0
     - +8.2 ps
     - 1 edge, free tracks
     - 70 of 220
     - 927, 372
     - +54.8 ps
     - +5.2 ps
     - 0
     - 4.51%
     - 5,001
   * - 0.70, seed 2
     - +33.9 ps
     - 0
     - +9.7 ps
     - 1 edge, free tracks
     - 80 of 220
     - 1,033, 338
     - +38.4 ps
     - +0.9 ps
     - 0
     - 4.36%
     - 5,014
   * - 0.62, seed 1
     - +56.5 ps
     - 0
     - +9.0 ps
     - 0
     - 11 of 220
     - 872, 358
     - +58.1 ps
     - +3.5 ps
     - 0
     - 4.12%
     - 5,005
   * - 0.62, seed 2
     - +73.8 ps
     - 0
     - +9.0 ps
     - 0
     - 7 of 220
     - 778, 391
     - +73.2 ps
     - +8.0 ps
     - 0
     - 4.03%
     - 4,990
   * - 0.56
     - +31.9 ps
     - 0
     - +9.0 ps
     - 0
     - 0 of 220
     - 910, 320
     - +35.6 ps
     - +3.0 ps
     - 0
     - 4.28%
     - 5,005
   * - Strips 12% and 6%
     - +43.0 ps
     - 0
     - +9.8 ps
     - 0
     - 67 of 260
     - 929, 354
     - +41.6 ps
     - +6.0 ps
     - 0
     - 4.84%
     - 5,006

.. list-table:: IHP at global route and after the final stage
   :header-rows: 1

   * - Variant
     - Setup
     - TNS
     - Hold
     - Overflow
     - Band bins at 80% or more
     - Repair buffers (global route)
     - Routed setup
     - Routed hold
     - Router DRC
     - Static drop, functional estimate
     - Area (um2)
   * - 0.70, seed 1
     - +1.08 ns
     - 0
     - +70 ps
     - 0
     - 88 of 220
     - 406
     - +1.048 ns
     - +58 ps
     - 0
     - 1.00%
     - 772,931
   * - 0.70, seed 2
     - +1.16 ns
     - 0
     - +60 ps
     - 0
     - 89 of 220
     - 383
     - +1.143 ns
     - +62 ps
     - 0
     - 1.00%
     - 775,065
   * - 0.62, seed 1
     - +1.13 ns
     - 0
     - +90 ps
     - 0
     - 14 of 220
     - 411
     - +1.086 ns
     - +74 ps
     - 0
     - 0.77%
     - 773,720
   * - 0.62, seed 2
     - +0.94 ns
     - 0
     - +90 ps
     - 0
     - 4 of 220
     - 321
     - +0.895 ns
     - +61 ps
     - 0
     - 0.87%
     - 770,258
   * - 0.56
     - +0.92 ns
     - 0
     - +60 ps
     - 0
     - 0 of 220
     - 427
     - +0.928 ns
     - +76 ps
     - 0
     - 0.80%
     - 773,867
   * - Strips 12% and 6%
     - +0.98 ns
     - 0
     - +90 ps
     - 0
     - 76 of 260
     - 363
     - +0.923 ns
     - +83 ps
     - 0
     - 0.91%
     - 773,314

Setup is the worst slack in the functional mode over both corners, which the slow corner sets, and hold the worst at either corner. A band bin is one of a 24 by 16 grid that lies wholly inside the bands. The static drop was estimated on the global-route database in the functional mode with the default activity, fed at the strap ends as in the final stage. It serves only to compare the variants, because the default activity gives 39 mW on ASAP7 against 14.9 mW for the workload.

Results
-------

The strip shares do not set the local density. With the strips at 12% and 6% the slots move apart, but the placer packs the taller bands to the same 73 to 75%, and the west halves of the strips stay empty (8% and 7% on ASAP7). The bands gain no whitespace, and setup at global route came out 9 ps lower on ASAP7 and 0.1 ns lower on IHP, inside the seed spread.

The density decides where the whitespace lies. At 0.62 the bands end at 71% on both kits and their crowded bins almost disappear (70 and 80 of 220 on ASAP7 become 11 and 7, 88 and 89 on IHP become 14 and 4). The repair cells follow. On ASAP7 the hold buffers that stand in bins at 80% or more fall from 391 of 1,299 to 57 of 1,230, and on IHP the repair buffers in such bins fall from 851 of 2,650 to 118 of 2,617. The logic that no longer fits in the bands spreads into the strips, whose west halves rise from 20% and 15% to 45% and 29% on ASAP7. Wire length at global placement grows by 4% on ASAP7 and 5% on IHP. The router reports no overflow, where the committed flow had one gcell edge over its derated capacity on ASAP7.

Setup and hold at 0.62 lie within the seed spread of the committed flow, and on ASAP7 both seeds came out above both seeds of the committed flow (+58.1 and +73.2 ps against +54.8 and +38.4 ps routed). Density 0.56 spreads the logic further and adds 10% of wire. Its routed setup on ASAP7 (+35.6 ps) lies at the bottom of the committed flow's spread and below both draws at 0.62, so 0.62 is the better point. The layout of 0.62 (seed 1) was also timed by the sign-off command:

.. code-block:: none

   signoff run signoff/pmcw_asap7.toml --only slack   (final DEF, no routing ECO)
   0.70   figures: period_ns=1 setup_slack_ns=0.060909 hold_slack_ns=0.001933
   0.62   figures: period_ns=1 setup_slack_ns=0.064296 hold_slack_ns=0.004125
   signoff run signoff/pmcw_ihp.toml --only slack
   0.70   setup_slack_ns=1.06651 hold_slack_ns=0.054788   (run S1)
   0.62   figures: period_ns=6.024 setup_slack_ns=1.0988 hold_slack_ns=0.058078

At 0.62 the slice report stays clean and the floorplan check passes on both kits, the equivalence checker proves the placed netlists of both kits equal to the RTL, and the early sign-off run passes:

.. code-block:: none

   slice report: 3937 of 3937 sliced flops checked, 0 more than 2 rows from their slots, farthest 0.00 rows
   check_floorplan: PASS utilization: 59.5 % of the core at placement, for 62 % in the final layout   (IHP 59.9 %)
   check_floorplan: 10 passed, 0 failed   (IHP 11 passed, 0 failed)
   SIGNOFF PARTIAL pmcw_asap7 (not signed off): 4 passed   (--early, IHP 3 passed)

The placement density is therefore set to 0.62 on both kits, and the strip shares stay as they are.

What followed
-------------

The variants were run before the routing ECO took on hold repair, and on the ECO of that time, which stopped when it found no crossed stub. On the 0.62 layout the present ECO stage (run E2) found the stub patches anew. A sign-off DRC of the 0.62 layout after the first ECO showed one V0.M1.AUX.3 marker, on the A2 stub of an AOI21x1 that the search then still skipped (it looked at OR2x2 B alone), and the search now takes every stub beside a pin's bar. The whole sign-off of the 0.62 layouts is run K2. Until the functional constraints were read again before it, the final stage's drop figure was computed at the shift clocks (4.0 mW on ASAP7), and it still uses the timer's default activity, so only the sign-off figure at the workload counts.
