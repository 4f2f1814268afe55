Eight-bin ASAP7 derivative
==========================

The level ``pmcw_asap7_8bin`` builds the release 1.1 function on ASAP7 at 1.0 GHz with ``NUM_BINS = 8``, in an outline of its own. Its RTL is the patched copy of release 1.1 with the default of ``NUM_BINS`` in ``pmcw_top`` set to 8 (``make eight-bin-source``, checked by a diff against the patched copy), its constraints are the ASAP7 files, and the layout takes the settings in ``flow/asap7/pmcw_asap7_8bin.tcl`` over the kit's. Three trials were routed. N1 ran at a trial outline with the release grid, N2 at the fixed outline with the derivative's grid, and N3 added the port buffer that N2's sign-off found missing.

Cases and bench
---------------

The patched case generator writes the cases of the twelve bench runs at eight bins into ``build/8bin/tests/cases``. Its six-bin output is unchanged: ``python3 model/make_cases.py`` rewrites the locked cases byte for byte, and the 48 case files of the patched generator have the same MD5 sums as those of the release 1.2 build (run K8).

.. list-table::
   :header-rows: 1

   * - Case at eight bins
     - Cycles
     - Frames
     - Dumps
     - Results
     - Least readout slack
   * - workload
     - 6,144
     - 3
     - 156
     - 4,992
     - 4
   * - echo
     - 3,030
     - 8
     - 63
     - 2,016
     - 0
   * - lengths
     - 9,687
     - 6
     - 32
     - 1,024
     - 12
   * - frames
     - 12,793
     - 114
     - 224
     - 7,168
     - 1
   * - disable
     - 1,815
     - 6
     - 20
     - 640
     - 3
   * - commit
     - 2,520
     - 7
     - 48
     - 1,536
     - 3
   * - outer
     - 27,762
     - 19
     - 842
     - 26,944
     - 10
   * - outer_long
     - 35,659
     - 8
     - 408
     - 13,056
     - 4

The ``echo`` case reaches the readout's zero slack in its frames with equal taps at L = 128, where both transmitters dump in one cycle and the 64th result leaves on the edge of the next reload. With the second transmitter moved two chips earlier in those frames (``tests/faults/echo_taps_apart.py``), the generator stops with ``make_cases: the cases at eight bins have a smallest readout slack of 1, not 0`` (``make fault-case-slack``). The ``frames`` walk at L = 156 reaches offsets from -7 to 66 cycles around the 64-cycle readout, with its own budget of 13,000 cycles.

The twelve runs pass on the eight-bin RTL, with coverage of 418 of 419 lines (99.76%) and 99.34% of branches, and 30 of 30 mutants caught. Sign-off gives their simulation time as 1.28 s (``rtl_simulation_s``), against its limit of 40 s for all runs together (the six-bin ECO levels take 1.1 s). The line not reached is the empty ``default`` of the write decode in ``pmcw_ahb_regs``.

Trial synthesis
---------------

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.1 copy, six bins
     - Derivative, eight bins
     - Estimate of the plan
   * - Synthesized cells
     - 25,220
     - 31,598
     - about 31,500
   * - Registers
     - 7,535
     - 9,343
     - 
   * - Synthesized area
     - 4,165.2 um2
     - 5,238.5 um2
     - 
   * - Cells and taps after the scan swap
     - 
     - 5,958.5 um2 (58.11% of N1's core)
     - 
   * - Placed cells of the final layout, without fill and taps
     - 28,237 (release 1.1 ECO layout)
     - 35,288 (N3)
     - about 35,000

Outline
-------

N1 ran at a trial outline of 295 rows and 2,384 sites (128.736 x 79.650 um of core, a die of 130.896 x 81.810 um) with the release grid. Its final layout held 6,295.5 um2 of cells and 38.8 um2 of taps (61.78%), 6.3% above the scan-swapped netlist. The core for 62% is ``6,295.5 / (0.62 - 38.8 / 10,253.8) = 10,217 um2``. At 1.6:1 with margins of 1.08 um, 294 rows and 2,376 sites (10,184.8 um2, a die of 130.464 x 81.540 um, 1.6000:1) lie nearest, and 295 rows with 2,384 sites (10,253.8 um2) next. The outline was fixed at 294 rows and 2,376 sites, with the die-area goal of 10,638.1 um2 and the floorplan stop of ``0.63 / 1.063 = 59.2%``. N2 and N3 start at 58.50% and end at 62.12% and 62.15%.

Placement density by region
---------------------------

The strips are 13% (south) and 6% (north) of the core height. The density is the share of each region's area held by cells, the locked slots included, at detailed placement, as ``make density-asap7-8bin`` (``scripts/region_density.tcl``) reports it.

.. list-table::
   :header-rows: 1

   * - Region
     - N1
     - N2 and N3
   * - South strip
     - 39.2%
     - 39.3%
   * - North strip
     - 31.0%
     - 31.7%
   * - West column
     - 23.0%
     - 23.1%
   * - East column
     - 51.8%
     - 52.3%
   * - Bands 0 to 3
     - 65.6%, 68.9%, 69.7%, 67.6%
     - 66.9%, 69.4%, 70.0%, 67.7%
   * - Core
     - 59.4%
     - 59.9%

At the release's shares the six-bin bands held 70% to 74%. The eight-bin bands, a third larger in logic, hold 67% to 70%: in N3 the 240 bins of the density map (24 x 16 over the core) that lie inside the bands average 68.8%, the fullest is at 77.8%, and none reaches 80%, so the addend and fan-out logic and its repeaters stay in their columns.

The strips are filled at 31% to 39% by their own logic and the band 0 and band 3 logic beside them. The south strip's own units (history 335.4 um2, core-side configuration 247.2 um2, code generators 44.7 um2, frame control 41.6 um2) would fill 10.6% of the core height at 62%, and the AHB slave (265.5 um2) 4.2%. The plan's 13% and 6% leave that logic room beside the band logic that the placer puts there.

Placed timing by path group
---------------------------

``flow/common/path_groups.tcl`` times the detailed placement at the slow corner with the scan flops, the clock gates, 5% OCV, the setup uncertainty of 30 ps and ideal clocks. Worst slack of each group in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - N1
     - N2
     - N3
   * - Accumulate loop (``start`` or ``acc`` to ``acc``)
     - +51
     - +65
     - +65
   * - Addend stage
     - +51
     - +75
     - +75
   * - Sample fan-out from the band copies
     - +53
     - +75
     - +75
   * - Replica fan-out from the band copies
     - +51
     - +83
     - +83
   * - Sample copies
     - +322
     - +370
     - +370
   * - Replica copies
     - +273
     - +390
     - +390
   * - First and second select
     - +279, +386
     - +202, +383
     - +202, +383
   * - Outer select
     - +183
     - +147
     - +147
   * - LFSR
     - +181
     - +204
     - +204
   * - Readout
     - +234
     - +337
     - +337
   * - Ports (inputs, chip bus, results, AHB-Lite)
     - +456, +317, +319, +1,195
     - +456, +323, +316, +1,191
     - +456, +323, +316, +1,191
   * - Crossings
     - +788, +856
     - +795, +855
     - +795, +855
   * - Core reset into its synchronizer
     - +486
     - +508
     - +515

The placement repairs setup with the kit's margin, so the tight groups stand near +50 ps and every group is positive at the point where routing starts. The fixed outline of N2 is 0.7% smaller than N1's, and the placement found more room for the fan-out of the band copies there. The accumulate loop is the release's: synthesis maps it onto a ripple of full-adder cells, 20 cells from ``acc_i[0]`` to ``acc_i[18]``.

Power grid
----------

In N1, with the release grid (M9 straps of 1.6 um at a pitch of 10.8 um), the flow's estimate at the default activity gave 4.74% on VDD and 6.72% on VSS. The drop rose from about 12 mV at the strap ends to 30 mV in the middle of the core, along straps 12% longer than the release's. VSS was worse in two places only, at (79.38, 52.92) and (57.78, 61.02): the detailed route stage had left out two stacks from the rail to M9, because cells' own V1 cuts crowded both of their cuts (``2 are left out``), and those rails reached the next stack 10.8 um away.

.. list-table::
   :header-rows: 1

   * - 
     - N1, release grid
     - N2, derivative's grid
     - N3
   * - M9 straps
     - 1.6 um at 10.8 um
     - 2.4 um at 10.8 um
     - 2.4 um at 10.8 um
   * - Cuts a row in the rail stacks
     - 2
     - up to 4
     - up to 4
   * - Stacks thinned and left out by the router's cut rule
     - 113 and 2
     - 96 and 0
     - 96 and 0
   * - Flow estimate at the default activity, VDD and VSS
     - 4.74%, 6.72%
     - 3.11%, 3.28%
     - 3.26%, 3.31%
   * - Sign-off at the workload's power, VDD and VSS
     - 2.27%, 2.23% at 19.29 mW
     - 1.61%, 1.52% at 19.10 mW
     - 1.82%, 1.37% at 19.25 mW

N1's figures at the workload come from a sign-off run of the power and IR checks alone on its final layout, before the routing ECO, built again in a worktree with N1's settings. Its worst VSS node is the rail at (78.759, 52.92), beside a stack that was left out. The largest drop by 10 um of core height, in mV at the workload:

.. list-table::
   :header-rows: 1

   * - Rail, trial
     - 0
     - 10
     - 20
     - 30
     - 40
     - 50
     - 60
     - 70
     - 80 um
   * - VDD, N1
     - 11.2
     - 10.2
     - 14.3
     - 14.8
     - 15.9
     - 15.9
     - 13.2
     - 10.2
     - 4.1
   * - VSS, N1
     - 8.3
     - 10.8
     - 11.3
     - 13.2
     - 12.2
     - 15.6
     - 13.3
     - 8.7
     - 2.9
   * - VDD, N3
     - 8.1
     - 10.1
     - 12.1
     - 11.7
     - 10.6
     - 12.7
     - 10.7
     - 9.3
     - 2.6
   * - VSS, N3
     - 6.3
     - 8.2
     - 8.6
     - 9.2
     - 9.6
     - 8.8
     - 8.3
     - 7.0
     - 1.2

The wider straps take about a third off the drop in the middle of the core, and the extra cuts keep every stack joined to its rail. The M8 straps over every 21st rail are unchanged. The plan's bound with the release grid was 2.9%, and N1 read 2.27%. The release's own drop is 2.26% at 15.0 mW.

Sign-off
--------

N2's sign-off failed on one item: ``fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n``. The timing-driven global placement had left one of its own buffers on ``core_rst_n``, so the port buffering of the scan stitch stage skipped that input, and the incremental placement after it took the buffer out. The scan stitch stage now buffers any input that is still bare after its placement. The released levels have no such input, so the step does nothing there.

N2's first routing ECO left three shorts on M1 of one net (``_21252_``) beside a majority cell, where the blockage over a crossed stub had pushed it (``3 violations are left after 13 rounds; this layout does not close``). Routing that net alone again left it open, because it found no free track beside its pins. The ECO stage now checks the routed layout and routes the signal nets of every cell within 1.5 um of each violation again, without the blockages, and stops if a stub is crossed again or violations are left after three rounds. On N2 the first round routed 88 nets again and the second check found no violation. In N3 the first check found none. The released levels' ECO finds none either, so the round does nothing there.

N3 gave SIGNOFF PASS, 28 checks passed:

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS pmcw_asap7_8bin: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

* Worst setup at SS: +54.8 ps, from ``g_band[0].u_band.g_bin[0].g_tx[1].u_corr.start`` to ``acc_q[18]`` of the same correlator, the accumulate loop.
* Worst hold at FF: +10.2 ps in both modes, from ``g_band[3].u_band.g_bin[0].g_tx[1].u_corr.acc_i[1]`` to the scan input of ``g_band[2].u_band.g_bin[0].g_tx[1].u_corr.shadow_q[18]``, a stitch of the scan chain.
* Power at the workload: 19.25 mW (``+test=workload``, TT), against the plan's 18.8 mW.
* IR drop: ``1.8157 % (at most 3), 12.7 mV at input1491 (1.323, 52.11)`` on VDD and ``1.3716 % (at most 3), 9.6 mV`` on VSS.
* Frozen: ``0 changes`` to the ports and to the pin order of release 1.1. Size: 31,589 cells, buffers and ties aside, against 72,000 planned.
* DRC: the deck ran on 36 of the die's 126 windows, with the classes that stock blocks break too left unjudged. Three more draws of the DRC check alone on the same layout (``--only drc --seed 2``, 3 and 4) passed too, each on 36 windows. How many windows the four draws share was not counted.

Derivative against the six-bin release
--------------------------------------

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.1, ASAP7 (run F2)
     - Derivative (N3)
   * - Worst setup at SS
     - +58.6 ps
     - +54.8 ps
   * - Worst hold at FF
     - +10.1 ps
     - +10.2 ps
   * - Cell area and utilization
     - 4,974.7 um2, 62.31%
     - 6,290.7 um2, 62.15%
   * - Placed cells, without fill and taps
     - 28,237
     - 35,288
   * - Power at the workload
     - 15.01 mW
     - 19.25 mW
   * - Static IR drop
     - 2.26%
     - 1.82%
   * - Outline (die)
     - 116.694 x 72.900 um, 8,506.99 um2
     - 130.464 x 81.540 um, 10,638.03 um2
   * - Sliced flops
     - 3,937
     - 5,153

What was not run: the N1 and N2 layouts were not taken through the own checks or the view checks, and N1 had no whole sign-off run.

Clean-checkout run K9
---------------------

Run K9 was ``make signoff`` in a fresh clone of fc9d919 with the locked limits beside it, started with an empty environment and HOME. All six levels gave SIGNOFF PASS, and all 80 steps passed in 119 minutes. The derivative's figures equal N3's (sign-off's record check compared them with ``runs/signoff.csv``), its own checks (scan shift through all 8 chains, the four-state reset check, utilization 62.15%, SLVT 0%, slice report) and its six view checks passed, and ``make check-release-views`` found the views of the five released levels equal to those of release 1.2 (run K8), slot scripts included, the GDS and SPEF apart from their dates. ``make check-faults`` in the K9 clone afterwards caught all 15 faults, ``echo_taps_apart`` of the case generator among them.
