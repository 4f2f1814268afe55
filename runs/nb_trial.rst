Range bin count from trial synthesis
====================================

The first synthesis was run at NUM_BINS 4 to 8 on both kits, at the slow corner, with every RTL register kept. The bin count sets the number of correlators (``8 * NUM_BINS``) and so most of the cells. The figures are synthesized cells, before the scan swap, taps and repair buffers. The placed run at NUM_BINS 6 (run P1 in the run table) added 7% on ASAP7 and 9% on IHP.

.. list-table::
   :header-rows: 1

   * - NUM_BINS
     - Flops
     - ASAP7 cells
     - IHP cells
     - ASAP7 placed, estimate
     - IHP placed, estimate
   * - 4
     - 5,696
     - 18,743
     - 24,730
     - 20,100 (-55%)
     - 27,000 (-10%)
   * - 5
     - 6,600
     - 21,473
     - 29,253
     - 23,000 (-49%)
     - 31,900 (+6%)
   * - 6
     - 7,504
     - 25,207
     - 33,946
     - 27,019 placed (-40%)
     - 36,985 placed (+23%)
   * - 7
     - 8,408
     - 28,260
     - 38,600
     - 30,300 (-33%)
     - 42,100 (+40%)
   * - 8
     - 9,312
     - 31,514
     - 43,765
     - 33,800 (-25%)
     - 47,700 (+59%)

The percentages are against the planned 45,000 placed cells on ASAP7 and 30,000 on IHP. No bin count comes near both, because the IHP netlist has 1.35 times the cells of the ASAP7 one where the plan assumed two thirds. NUM_BINS 6 gives the smallest worst error (40%) and the smallest sum of squared errors, so it stays at the planned value. NUM_BINS 5 would have the smallest sum of plain errors (55 points against 63), at the cost of ASAP7 falling to half its plan.

The ASAP7 count will still grow with the clock tree and hold repair, and the IHP count with the clock tree, so both figures move up from here.

Runs: trial synthesis of commit a15d5ac with the parameter overridden at elaboration, and the flow's own synthesis and placement of commit 895293d at NUM_BINS 6.
