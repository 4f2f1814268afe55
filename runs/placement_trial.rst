Trial placement on both kits
============================

Run P1 placed the first full netlists (NUM_BINS 6) on the designed floorplans: outline from 62% of the scan-swapped cell area at 1.6:1 (ASAP7) and 1.2:1 (IHP), pins on their edges, the grid, and the accumulator, shadow and sample-pipeline flops locked at their slots before global placement.

.. code-block:: none

   ASAP7  worst slack max 66.14 ps   tns 0   Design area 4814 um^2 64% utilization   27,019 cells
   IHP    worst slack max 0.74 ns    tns 0   Design area 747050 um^2 63% utilization  36,985 cells
   slice report: 3937 of 3937 sliced flops checked, 0 more than 2 rows from their slots

The worst ASAP7 paths ran from the band sample copies to the addend registers (+66 ps). On an earlier netlist the west copy fed the lower bins, which stand at the east end of each band, and that was the only failing path on IHP (-0.69 ns). The west copy now feeds the upper bins and the middle copy the lower ones, which gave +0.69 ns on IHP in a trial. The accumulate loop came next, at +85 ps on ASAP7 and +0.74 ns on IHP.

Global routing of the placed design found one gcell edge over its derated capacity on ASAP7, with free tracks, and none on IHP.
