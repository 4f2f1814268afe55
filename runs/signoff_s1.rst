Frozen outline and the whole sign-off runs
==========================================

Run S1 froze the outline and ran the sign-off command whole on both levels, on the layouts built from commit a4ca78d (RTL frozen, NUM_BINS 6). S2 and S3 were two tries at the last DRC markers on ASAP7.

S1: outline for 62% in the final layout
---------------------------------------

The first pass sized the core from the scan-swapped netlist over 0.62, and the layout then added the scan-enable tree, repair, clock and hold buffers (6.7% on ASAP7, 5.3% on IHP), so the routed layouts ended at 66.6% and 65.3%. The core is now fixed from the routed cell area of the first pass: 4,991.6 / (0.62 - 29.6 / 7,543.5) = 8,102 um2 on ASAP7, where the taps grow with the core, and 774,566 / 0.62 = 1,249,299 um2 on IHP. The larger core also cut the layout's own growth a little.

.. code-block:: none

   signoff run signoff/pmcw_asap7.toml --record
   FAIL  drc          3 of 4 items passed, 866 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
           perpendicular to the M1 length' at (24.63, 44.95) in pmcw_top, (35.79, 33.34) in pmcw_top; stock blocks have none
   SIGNOFF FAIL pmcw_asap7 (not signed off): 26 passed; failed: drc
   figures: setup_slack_ns=0.060909 hold_slack_ns=0.001933 utilisation_pct=61.72 ir_drop_pct=2.17 power_mw=14.85

   signoff run signoff/pmcw_ihp.toml --record
   SIGNOFF PASS pmcw_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: setup_slack_ns=1.06651 hold_slack_ns=0.054788 utilisation_pct=61.86 ir_drop_pct=0.33 power_mw=68.20

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7 before (B4)
     - ASAP7 after (S1)
     - IHP before (B3)
     - IHP after (S1)
   * - Utilization
     - 66.6%
     - 61.7%
     - 65.3%
     - 61.9%
   * - Setup, slow corner
     - +67.7 ps
     - +60.9 ps
     - +1.263 ns
     - +1.067 ns
   * - Hold, worst corner
     - +8.7 ps
     - +1.9 ps
     - +71 ps
     - +54.8 ps
   * - Static drop
     - 2.11%
     - 2.17%
     - 0.33%
     - 0.33%

The own checks all pass on S1: utilization, SLVT share (0% on ASAP7), the slice report (3,937 flops, none off its slot), the four-state reset check on the RTL and the final netlists, the scan shift simulation (8 chains per kit, no mismatch) and the TopMetal2 spacing on IHP (no TopMetal2 shape). The hold margin on ASAP7 at FF is small, though positive.

S2 and S3: V0.M1.AUX.3 on ASAP7
-------------------------------

Both markers lie in OR2x2 cells, at the V0 cut on the short M1 stub of pin B. The router set V1 cuts just above and below the stub and joined each with an upright M1 patch that crosses the V0. S2 blocked V1 over every short M1 pin stub (143,840 blockages), and the router was left with 27,239 violations after 29 minutes. S3 blocked only the stubs of OR2x2 cells (6,356 blockages), and the router stalled near 2,000 violations, where a normal run reaches none in seven passes. Both runs were stopped and their changes taken out. A rebuild with the scripts as committed gave the same DEF, netlist and GDS as S1, so the markers stand in ``signoff/pending``. An ECO that reroutes only the two nets with the stub blocked has not been tried.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran end to end on a fresh clone of commit f17c308, before the ECO. It rebuilt both levels from the RTL, gave the same DEF on both kits as the runs above, and ran the sign-off command and the own checks:

.. code-block:: none

   PASS  build pmcw_asap7 to GDS
   PASS  build pmcw_ihp to GDS
   FAIL  sign-off run of pmcw_asap7: SIGNOFF OPEN pmcw_asap7 (not signed off): 26 passed; open: drc
   PASS  sign-off run of pmcw_ihp: SIGNOFF PASS pmcw_ihp: 28 passed
   PASS  check-scan-asap7, check-scan-ihp, check-reset-asap7, check-reset-ihp
   PASS  check-utilization-asap7, check-utilization-ihp, check-vt-share-asap7
   PASS  check-slice-asap7, check-slice-ihp, check-topmetal2-ihp
   N/A   flat timing across a hierarchy: both levels are flat blocks with no partitions
   signoff: 13 passed, 1 failed

The lock check was not applicable there, because the clone had no copy of the locked files beside it. The record check compared the figures with ``runs/signoff.csv`` and passed.
