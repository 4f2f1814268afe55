250 MHz IHP grade
=================

The level ``pmcw_ihp_250`` builds the release 1.1 function on IHP SG13G2 with its core clock at 250 MHz (4.000 ns) instead of 166 MHz. Its RTL is the patched copy of release 1.1 that ``make eco-source`` writes, at ``NUM_BINS = 6``, checked by the unchanged bench and cases at the grade's own clocks (``+period_ns=4 +hclk_ns=20``). It keeps the outline, the pins and the TopMetal1 straps of release 1.1, so it drops into the transceiver's floorplan where release 1.1 stands. The speed comes from constraints, synthesis, sizing and repeaters alone. The functional constraints differ from the release's in the core period only, the shift mode is the release's, and the layout scripts take three settings of the grade (``flow/ihp/pmcw_ihp_250.tcl``) over the kit's.

Trial synthesis
---------------

Synthesis of the patched copy at 4.000 ns, with the layout derate of 5% and the scan swap of the floorplan stage (run G1):

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.1 copy at 6.024 ns
     - Grade at 4.000 ns (G1)
   * - Synthesized cells
     - 34,101
     - 34,379
   * - Registers
     - 7,535
     - 7,535
   * - Synthesized area
     - 622,283 um2
     - 627,945 um2
   * - Cells and taps after the scan swap, share of the 1,249,468 um2 core
     - 
     - 744,274 um2, 59.57%
   * - Estimate of synthesis
     - met with 0.02 ns to spare
     - missed by 0.08 ns (``u_chip_history.chip_data[0]`` to its port, before the tree)

The 4.000 ns netlist costs 5,662 um2 more than the release copy. Synthesis builds every accumulator "for speed" (729 um2 each against 722 um2), and it sizes the addend stages and selects for the shorter period. The release's own scan-swapped netlist took 735,670 um2 (58.88%).

Area budget
-----------

The utilization check allows at most 63.5% at the end, and its 62% target and tolerance stay. The first layout of the grade (trial A1) ended at 786,816 um2 of cells, 5.7% above the scan-swapped netlist, against the release's 5.3%. The grade's floorplan stop follows from its own growth as the release's did: ``0.63 / 1.057 = 59.6%`` of the core, so that the layout ends at the release's aim of 63%. G1 takes 59.57%, which fits, so the grade keeps the release outline and no new outline was made.

Placed timing by path group
---------------------------

``flow/common/path_groups.tcl`` times the detailed placement at the slow corner with the scan flops, the clock gates, 5% OCV and the setup uncertainty of 0.120 ns, with ideal clocks, and reports the worst slack of each group (``build/pmcw_ihp_250/place/reports/path_groups.tsv``). The groups are named by their endpoints, or by their startpoints for the fan-out of the band copies.

.. list-table::
   :header-rows: 1

   * - Group (worst slack in ns)
     - A1, release pins not kept
     - A2, release pins
     - A5, setup repair at placement
   * - Accumulate loop (``start`` or ``acc`` to ``acc``)
     - +0.310
     - +0.261
     - +0.260
   * - Addend stage
     - +0.008
     - -0.318
     - +0.216
   * - Sample fan-out (from the band copies of the samples)
     - +0.028
     - -0.034
     - +0.227
   * - Replica fan-out (from the band copies of chips and flags)
     - +0.008
     - -0.318
     - +0.216
   * - Sample and replica copies
     - +0.877
     - +0.932
     - +1.014
   * - First 8-way select (``*_slice``)
     - +0.890
     - +0.917
     - +0.916
   * - Second 8-way select (``*_word``)
     - +1.134
     - +1.579
     - +1.600
   * - Outer-code select into ``outer_chips``
     - +0.176
     - -0.300
     - +0.295
   * - Two-step LFSR
     - +0.467
     - +0.699
     - +0.630
   * - Readout and result select
     - -0.123
     - +0.377
     - +0.496
   * - Receive samples and frame start in
     - +1.204
     - +1.504
     - +1.503
   * - Chip bus out
     - +1.172
     - +1.281
     - +1.281
   * - Results out
     - +1.238
     - +1.390
     - +1.390
   * - AHB-Lite ports
     - +5.556
     - +5.675
     - +5.677
   * - Fabric to core crossings (bound 4.000 ns)
     - +2.858
     - +2.815
     - +2.815
   * - Core to fabric crossing (bound 4.000 ns)
     - +3.295
     - +3.327
     - +3.327
   * - Core reset (bound 4.000 ns)
     - +1.666
     - +1.775
     - +1.775
   * - Worst of all
     - -0.123
     - -0.318
     - +0.216

A1 placed the pins anew, so sign-off's frozen check failed on 143 pins and 131 pin-order changes. The floorplan stage now takes every signal pin of the release floorplan, with its layer, box and placement status (``flow/common/pins_kept.tcl``), and in A2 and later the frozen check passes.

With the release's pins, A2 missed by 0.318 ns at placement, 8% of the period. Two causes showed in the paths:

* The replica flags of a band copy (``u_chip_history.g_band[1].west_restart[0]``) drive the flag logic of six bins through an ``and2_2`` and a single ``buf_1``, and an ``o21ai_1`` then drives 37 fF at a slew of 0.61 ns into the three-term sum.
* The outer-code select from ``u_frame_ctrl.period_index[0]`` ends in one ``a21oi_1`` that drives the wire from the frame control to ``outer_chips`` in the south strip, 98 fF at a slew of 1.27 ns (1.0 ns of delay).

Both are cells that synthesis sized for a wire that the placement made longer, which the release's flow repaired only after the clock tree. The grade repairs setup at placement too, to zero slack (``place_setup_margin``), and A5 placed with +0.216 ns in every group. The accumulate loop keeps +0.26 ns in every trial, and the core reset's bound keeps +1.78 ns with ideal clocks. At sign-off, where the tree's latency counts against it, it kept +0.248 ns in A1 and +0.328 ns in A5.

The accumulate loop
-------------------

Synthesis builds the loop from its timing, and ``path_groups.tcl`` counts the cells from ``acc_i[0]`` of one correlator to each bit of ``acc_i`` (``accumulate_depth.tsv``). The release's ripple adds a cell or two with every bit. At 4.000 ns the count grows over the low bits and stays flat over the high ones, so the carry into the sign-extended bits is a parallel-prefix network, while the low bits, which have time, stay a ripple. The clear is one gate in front of the adder on every bit.

.. list-table::
   :header-rows: 1

   * - Cells from ``acc_i[0]`` to bit
     - 0
     - 2
     - 4
     - 6
     - 8
     - 10
     - 12
     - 14
     - 16
     - 18
   * - Release 1.0.1 placement at 6.024 ns
     - 2
     - 4
     - 7
     - 11
     - 13
     - 15
     - 17
     - 19
     - 21
     - 22
   * - Grade G1 at 4.000 ns (A5 placement)
     - 2
     - 3
     - 6
     - 9
     - 12
     - 14
     - 13
     - 14
     - 15
     - 15
   * - Netlist of trial L1, loop budget 2.6 ns
     - 2
     - 3
     - 5
     - 7
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8

A full parallel-prefix network, as the specification planned it, follows only from a budget well below the period. Synthesis was given a shorter budget for the loop alone (``set_max_delay`` from ``acc`` and ``start`` to ``acc``, in a constraints file that synthesis alone read), and each netlist was taken to GDS with the release pins, the kit's repair margins and no repair at placement. The last column counts the cells in the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Trial
     - Loop budget
     - Cells at the floorplan
     - Final cells, share of the core
     - Final setup (flow)
     - Cells from ``acc_i[0]`` to bit 18
   * - A1
     - the period
     - 744,274 um2, 59.57%
     - 786,816 um2, 62.97%
     - +0.092 ns
     - 14
   * - L3
     - 3.3 ns
     - 749,737 um2, 60.00%
     - 791,933 um2, 63.38%
     - +0.182 ns
     - 13
   * - L2
     - 3.0 ns
     - 753,094 um2, 60.27%
     - 793,912 um2, 63.54%
     - +0.198 ns
     - 11
   * - L4
     - 2.6 ns, from ``acc`` only
     - 752,573 um2, 60.23%
     - 795,562 um2, 63.67%
     - +0.243 ns
     - 10
   * - L1
     - 2.6 ns
     - 762,340 um2, 61.01%
     - 803,429 um2, 64.30%
     - +0.255 ns
     - 8

Every budget that gives a prefix network over the low bits ends above the 63.5% that the utilization check allows, in the release outline, and the loop meets 4.000 ns with +0.26 ns at placement without it. So the grade keeps the adder that synthesis builds at the period, with the clear as its only extra gate, and buys no speed that the loop does not need. That it is not a full parallel-prefix adder is listed as open.

Repair margins
--------------

Sign-off read the addend stage 47 ps below the flow's own final figure in A1 (+0.045 ns against +0.092 ns), so the tree and global-route stages repair setup with a margin of 0.15 ns on the grade instead of the kit's 0.1 ns. The margins move the area by more than their own cells, because each repair draws the placement anew:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup repair at placement
     - Setup margin after the tree
     - Placed worst slack
     - Final cells, share of the core
     - Final setup, flow
     - Final hold, flow
   * - A1 (release pins not kept)
     - none
     - 0.1 ns
     - -0.123 ns
     - 786,816 um2, 62.97%
     - +0.092 ns
     - +0.089 ns
   * - A2
     - none
     - 0.25 ns
     - -0.318 ns
     - 790,518 um2, 63.27%
     - +0.189 ns
     - +0.050 ns
   * - A3
     - 0.25 ns margin
     - 0.25 ns
     - +0.414 ns
     - 795,631 um2, 63.68%
     - +0.193 ns
     - +0.081 ns
   * - A4
     - to zero slack
     - 0.25 ns
     - +0.216 ns
     - 799,475 um2, 63.98%
     - +0.309 ns
     - +0.068 ns
   * - A6
     - to zero slack
     - 0.2 ns
     - +0.216 ns
     - 793,994 um2, 63.55%
     - +0.240 ns
     - +0.068 ns
   * - A5 (the grade)
     - to zero slack
     - 0.15 ns
     - +0.216 ns
     - 790,207 um2, 63.24%
     - +0.107 ns
     - +0.065 ns

A5 is the only setting that places within 5% of the period and ends inside 63.5%.

Sign-off
--------

The sign-off run on the layout of A5 gave SIGNOFF PASS with 29 checks passed and the record written. Run K8, the clean-checkout ``make signoff`` of commit 625f115, rebuilt the same layout (its DEF byte-identical, its views equal apart from the dates in the GDS and SPEF) and gave SIGNOFF PASS with the same figures and the record check passed, and every own check and view check of the grade passed there. The sign-off run on A2 had passed too (+0.107 ns setup, +0.059 ns hold at 63.27%), but A2 was routed from a placement 8% short of the period. Sign-off's figures of A5:

.. code-block:: none

   SIGNOFF PASS pmcw_ihp_250: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   figures: ... cell_area_um2=7.9021e+05 ... power_mw=104.09 period_ns=4 setup_slack_ns=0.03901 hold_slack_ns=0.062165 ...
   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed

Worst setup path at the slow corner (functional mode, ``timing/func/slow_1p08V_125C/setup.rpt``), the replica fan-out into the addend stage:

.. code-block:: none

   Startpoint: u_chip_history.g_band[2].middle_start[2]$_SDFF_PP0_
   Endpoint: g_band[2].u_band.g_bin[0].g_tx[1].u_corr.addend_i[7]$_DFF_P_
        7   30.5905    0.1224    0.4747    2.0115 v u_chip_history.g_band[2].middle_start[2]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_2)
        6   26.1859    0.3532    0.3505    2.3621 ^ _35632_/Y (sg13g2_nor2_1)
        4   25.7813    0.1765    0.3586    2.7207 ^ _35633_/X (sg13g2_and2_1)
        2   39.5471    0.3806    0.4157    3.1364 v _35638_/Y (sg13g2_nand2_1)
        ...
                                           4.9411   data arrival time
                                 -0.1200    5.2834   clock uncertainty
                                 -0.3334    4.9801   library setup time
                                           0.0390   slack (MET)

Worst hold path at the fast corner (``timing/func/fast_1p32V_m40C/hold.rpt``), a receive input into its register, behind one hold buffer:

.. code-block:: none

   Startpoint: rx_data[87] (input port clocked by core_clk)
   Endpoint: u_sample_pipe.input_samples[87]$_DFF_P_
        1    2.8634    0.0129    0.0363    0.6450 v input4872/X (sg13g2_buf_1)
        1    3.2813    0.0137    0.0371    0.6821 v hold9441/X (sg13g2_buf_1)
                                 0.0500    0.7121   clock uncertainty
                                           0.0622   slack (MET)

The workload run of the bench at the grade's clocks draws 104.09 mW at the slow corner (internal 76.62 mW, switching 27.45 mW, of which the clock 17.52 mW), and the static drop at that power is 0.58% (7.0 mV) against 2%. The flow's own final report gives setup +0.107 ns and hold +0.065 ns, so sign-off reads setup 68 ps lower, from its extraction of the slow RC corner.

The grade against the 166 MHz release
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pmcw_ihp_eco1`` at 166 MHz (run K7)
     - ``pmcw_ihp_250`` at 250 MHz (A5)
   * - Worst setup, slow corner
     - +0.773 ns of 6.024 ns
     - +0.039 ns of 4.000 ns
   * - Worst hold, fast corner
     - +0.059 ns
     - +0.062 ns
   * - Synthesized cells
     - 34,101
     - 34,379
   * - Placed cells, without fill
     - 38,986
     - 39,572
   * - Cell area, share of the core
     - 779,357 um2, 62.38%
     - 790,207 um2, 63.24%
   * - Power at the workload
     - 68.60 mW
     - 104.09 mW
   * - Static IR drop
     - 0.33%
     - 0.58%
   * - Wire length
     - 1.97 m
     - 2.05 m
   * - Mean clock arrival at the registers, slow corner
     - 1.54 ns
     - 1.50 ns
   * - Outline, pins, pin order, TopMetal1 straps
     - release 1.1
     - the same (sign-off's frozen check, ``make check-lef-ihp-250``)

The grade's abstract equals the IHP abstract of release 1.1.1 in its size, its 252 pins and their shapes, its straps and its obstructions (``scripts/lef_compare.py``), and the antenna figures of 229 of its 249 signal pins differ, since every net is routed anew. The six view checks pass on its hand-off views (``make handoff-ihp-250``). Two new faults show the comparisons failing: a slot script with one changed line (``fault-release-views``) and an abstract with one pin moved by a track (``fault-lef-compare``). ``make check-faults`` in the clone of run K8 caught all 14 faults, these two included.

.. image:: pmcw_ihp_250_routed.png

Failures on the way
-------------------

* A1 placed the pins anew and failed sign-off's frozen check on 143 pins, and the first version of the kept pins stopped the floorplan, because the database names DEF's ``FIXED`` status ``FIRM``.
* A1 also showed sign-off 47 ps below the flow's final setup figure, and A5 68 ps.
* The loop budgets of L1 to L4 fit the floorplan stop of 0.62 that the trials used, but each ends above 63.5% after layout, and the grade's stop of 59.6% refuses all of them.
* The setting of A3 (setup repair at placement with the tree's margin of 0.25 ns) placed with +0.414 ns but ended at 63.68%.

Not checked
-----------

The trials were taken to GDS by the flow, and only A1, A2 and A5 went through sign-off. The depth of the accumulators was counted on one correlator, ``g_band[0].u_band.g_bin[0].g_tx[0]``, for its ``acc_i`` bits. The other 95 accumulators were not counted, and the path groups give only the worst loop of all 96.
