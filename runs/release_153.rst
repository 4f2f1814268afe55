Release 1.5.3: tables of the clean-checkout run, and the grade's clock tree
==========================================================================

A clean-checkout ``make signoff`` of commit 0c8dd9a (release 1.5.2 and the routing ECO mended at 0152b75) exits with 2, on two machines. Every level gives SIGNOFF PASS, and three own checks fail:

.. code-block:: text

   pmcw_top_slow.spef  55500608  5064264a...  5dde299c...  changed FAIL
   view compare: FAIL
   FAIL  check-utilization-ihp-250
   FAIL  view-parasitics-asap7-8bin-eco2
   FAIL  check-release-views
   signoff: 94 passed, 3 failed

This record gives the cause of each, the change and the runs that show it. K18 is a clean-checkout ``make signoff`` of 0c8dd9a that was stopped, G10 and G11 are trials of the grade's layout, and K19 is the clean-checkout ``make signoff`` of the release.

The tables that the checks compare with
---------------------------------------

``check-release-views`` compares every hand-off view of every level with the tables in ``runs/release_views/``, and the parasitics check compares the worst slacks that it reads from the views with ``runs/signoff_timing*.csv``. Commit 205f33b wrote those tables from run K17, which built commit 328beca. Commit 0152b75 then changed the routing ECO stage (``flow/common/eco_route.tcl``), which ``pmcw_asap7``, ``pmcw_asap7_eco1`` and the derivative run, and ECO 2 starts from the derivative's routed database, so a build of 0c8dd9a draws other ASAP7 layouts than K17 did. The first check round of each of the three levels routes nets anew (98, 187 and 176 nets beside 7, 8 and 5 violations), and with the grid cuts now blocked there the router takes other ways. The tables no longer described the build, and the checks failed as they should. The ECO 2 level's worst setup at the fast corner moved by 1.34 ps, beyond the parasitics check's tolerance of 1 ps, and the worst slacks of the other ASAP7 levels are unchanged to 1 fs.

K19 writes the tables again from a clean-checkout run of commit 06b0c54, which holds every build stage of the release, and the commits after it change no input of a build stage. In K19 against K17's tables, the views of ``pmcw_ihp`` and ``pmcw_ihp_eco1`` are equal but for the dates in the GDS and SPEF, the GDS of ``pmcw_asap7`` changes and its other views are equal, and the GDS, SPEF, Liberty models and stand-alone SDC of ``pmcw_asap7_eco1``, the derivative and the ECO 2 level change, while their netlists and abstracts are equal. The stand-alone SDC files name the register nearest the mean clock arrival, which can move with the wires. K17's files were not kept, so the lines that differ were not read. The grade changes in every view (below).

.. list-table::
   :header-rows: 1

   * - Level, worst slack
     - K17
     - K19
   * - ``pmcw_asap7_8bin_eco2``, setup at FF
     - +358.690 ps
     - +357.350 ps
   * - ``pmcw_asap7_8bin_eco2``, hold at SS
     - +30.453 ps
     - +30.540 ps
   * - ``pmcw_asap7_8bin_eco2``, shift setup at SS
     - +3,826.337 ps
     - +3,828.769 ps

The grade's area
----------------

Rebuilt at 0c8dd9a, the grade's layout repeats K17's: 794,183 um2 of cells, 63.56 % of the core, against the utilization check's 63.5 %. By group, from the routed database:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - Flops
     - 7,573
     - 480,974
   * - Logic
     - 24,325
     - 246,884
   * - Buffers of synthesis and repair
     - 5,705
     - 35,628
   * - Clock tree
     - 1,188
     - 19,485
   * - Scan enable tree
     - 1,351
     - 9,921
   * - Ties of the flops' reset pins
     - 953
     - 6,917
   * - Hold delay cells
     - 89
     - 1,292

The flops, logic, ties and scan enable tree are set by the netlist and the library's fan-out limit of 8. The clock tree is not. It built its leaves for the kit's leaf slew of 120 ps at the slow corner, and at that slew it sized 674 of its 972 leaves to ``sg13g2_buf_4`` or larger (298 ``buf_2``, 461 ``buf_4``, 210 ``buf_8``, 3 ``buf_16``). A 4 ns period does not need clock edges that sharp. A leaf of ``sg13g2_buf_2`` that drives eight scan flops (2.75 fF each) and its wire sees about 40 fF, which gives about 140 ps at the slow corner by the library's table, so the grade lets its leaves reach 180 ps (``clock_max_slew 0.18``). G10 lays the grade out with that limit alone, G11 with it and a scan enable span of 160 um instead of 80 um:

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock tree cells
     - Clock tree area (um2)
     - Largest slew at a register
     - Cell area (um2)
     - Utilization
     - Setup in the final stage (flow, extracted)
   * - 0c8dd9a, as K17
     - 1,188 (317 of drive 2)
     - 19,485
     - 123.0 ps
     - 794,183
     - 63.56 %
     - +0.101 ns
   * - G10
     - 1,384 (1,125 of drive 2)
     - 16,143
     - 178.5 ps
     - 792,022
     - 63.39 %
     - +0.098 ns
   * - G11
     - 1,196 (710 of drive 2)
     - 17,502
     - 177.4 ps
     - 793,597
     - 63.51 %
     - 0.000 ns

The tree of G10 has more cells, but 3,342 um2 less area, and the layout as a whole ends 2,161 um2 smaller. Sign-off of G10's layout in its trial clone passed every check but the frozen table, which needs the release 1.1 level that the clone did not build: setup +0.040 ns at the slow corner, hold +43.9 ps at the fast corner, 97.9 mW. G11's wider scan enable clusters changed the placement, and its tree and repair came out larger, so it is not taken. The grade takes G10's setting. Its floorplan stop follows the layout's growth of 5.1 % and stands at 60.4 %, below which the check's 63.5 % holds. The scan-swapped netlist takes 60.30 %.

The clean-checkout run
----------------------

K18, a clean-checkout ``make signoff`` of 0c8dd9a, was stopped after half an hour, once the grade's change was made. K19 is the clean-checkout ``make signoff`` of commit 06b0c54, with the locked limits beside it and an empty HOME, started at 03:56 and ended at 05:41 (105 minutes). Every level gives SIGNOFF PASS, ``pmcw_asap7_eco1`` with no DRC violation:

.. code-block:: text

   SIGNOFF PASS pmcw_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pmcw_asap7_eco1: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pmcw_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pmcw_ihp_eco1: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pmcw_ihp_250: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS pmcw_asap7_8bin: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pmcw_asap7_8bin_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (slow)
     - Hold
     - Utilization
     - Placed cells
   * - ``pmcw_asap7``
     - +84.2 ps
     - +10.0 ps
     - 62.47 %
     - 28,288
   * - ``pmcw_ihp``
     - +0.782 ns
     - +69.8 ps
     - 62.43 %
     - 39,263
   * - ``pmcw_asap7_eco1``
     - +67.2 ps
     - +10.1 ps
     - 62.67 %
     - 28,316
   * - ``pmcw_ihp_eco1``
     - +1.099 ns
     - +73.3 ps
     - 63.38 %
     - 40,226
   * - ``pmcw_ihp_250``
     - +0.040 ns
     - +43.9 ps
     - 63.39 %
     - 40,461
   * - ``pmcw_asap7_8bin``
     - +44.6 ps
     - +10.1 ps
     - 63.49 %
     - 36,686
   * - ``pmcw_asap7_8bin_eco2``
     - +44.6 ps
     - +10.1 ps
     - 63.49 %
     - 36,686

The grade's routed DEF equals G10's byte for byte. Its workload draws 97.9 mW at the slow corner (99.8 mW in K17) with a static drop of 0.53 %. Of the own checks, 94 passed and 3 failed: ``check-release-views``, ``view-parasitics-ihp-250`` and ``view-parasitics-asap7-8bin-eco2``, which compared with the tables of K17. Commit fca6f05 writes those tables from K19 and changes no input of a build stage. At fca6f05 in K19's clone the seven parasitics checks, ``check-release-views`` and the grade's utilization check all pass. A clean-clone rehearsal of CI at 06b0c54 with an empty HOME passed all 35 steps in 18 minutes.

``make check-faults`` in K19's clone at fca6f05 stopped at ``fault-case-slack``, whose fault it missed, and the five targets after it were then run with ``make -k``. Every other fault was caught (21 in all):

.. code-block:: text

   disable: 5907 cycles, 35 frames, 82 dumps, 2624 results, slack 0
   wrote 8 cases to build/faults/case_slack/cases
   fault echo_taps_apart: missed

The fault moves tx1 two chips earlier in the echo frames with equal taps, so that the echo case no longer has both transmitters dump in one cycle at ``L = 128``, and the case generator must then refuse the cases at eight bins. Since release 1.5.2 the disable case holds frames at ``L = 128`` with both delays 22, and its readout slack of 0 meets the generator's rule, so the fault no longer makes the generator fail. The check stays as it is, and its miss is listed in the README. The fault layout of the TopMetal2 check is not a target of ``make check-faults``. Run by hand in the same clone, ``scripts/check_topmetal2.py`` fails on it with one pair of wide lines 3.00 um apart.

