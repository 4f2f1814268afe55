First pass to GDS on both kits
==============================

Runs B1 to B4 took both kits from the placed netlist to GDS at NUM_BINS 6, with the RTL of commit bf3cb5a. Each stage takes one to two minutes, so every change was judged on a complete run. W1 was the first whole sign-off run, on ASAP7 only.

B1: first pass
--------------

The flow reached GDS on both kits. The only stop was on ASAP7, where the fill step ended with DPL-0050 because only the R fill cells were named. With the L fill cells added the run finished.

.. code-block:: none

   ASAP7  setup +48.2 ps  hold +6.0 ps (FF)   clock slew 23.0 ps (60)  port skew 12.3 ps   66.3 %
   IHP    setup +1.016 ns hold +61 ps (fast)  clock slew 76.6 ps (150) port skew 86 ps    64.8 %

B2: tie names on IHP
--------------------

The power check stopped on IHP with "Cannot add cell \scan_tie_0 because a signal with the same name was already created". The scan swap had given each shared reset tie and its net the same name. The nets are now ``scan_tie_high_N``. Every figure of B1 came out the same.

W1: first whole sign-off run, ASAP7
-----------------------------------

.. code-block:: none

   SIGNOFF FAIL pmcw_asap7 (not signed off): 19 passed; failed: mutants, rtl, structure, crossings, power, ir, drc, electrical, record
   fail unread_input: htrans[0]
   fail other/core_rst_n: core_rst_n: matches no crossing that an earlier entry has not taken
   error run: power.workload is plusargs, or one of the bench's runs
   fail slew/func/SS: 162 pins over; worst ...u_corr.held_i[4]$_DFF_P_/SE 0.3466 ns (at most 0.32)
   fail rule/V1.S.3: 4 of 'Min. corner-to-corner spacing between two V1 instances ... : 30nm'

The mutants and rtl items failed because the run read the RTL while a copy of the snapshot gate with a deliberate fault stood in the working tree for a bench test. They passed on the next runs and are not design faults. The configuration was fixed for the rest: ``htrans[0]`` is listed as unread with its reason, the shift-mode reset entry that matched nothing was dropped, and the workload is named with its plusargs. The record item needs ``runs/signoff.csv``, written by a run with ``--record``.

B3: scan-enable slew and V1 corner spacing
------------------------------------------

The slew misses were all on the scan-enable tree in the sparse north strip, whose clusters spanned up to half the die, and repair never saw these nets because the constraints hold ``scan_en`` constant. A cluster now closes when the next load lies more than 8 um (ASAP7) or 80 um (IHP) from its first one, and the global-route stage repairs slew with the case analysis lifted. Electrical then passed on both kits.

The deck's V1.S.3 asks 30 nm between V1 cuts that meet at a corner, where the technology LEF asks 18. Every marker stood beside a grid via stack under an M9 strap. Each grid cut on V1 is now covered by a routing blockage grown by 12 nm during detailed routing. The markers fell from 31 to 10 in the windows that sign-off checks.

B4: V1 cuts inside the scan flops
---------------------------------

All 10 markers left lay between a grid cut and a cut inside an SDFHx1 cell, which a blockage cannot move. Leaving out the 73 crowded grid vias raised the flow's VSS drop from 0.60% to 1.48%. Replacing each of them with a copy that keeps its other cut left the drop at 0.75%, and the deck then passed.

.. list-table::
   :header-rows: 1

   * - Check (B4 ASAP7, B3 IHP)
     - ASAP7
     - IHP
   * - slack, electrical, clocks, placement, routing, grid
     - PASS
     - PASS
   * - setup / hold
     - +67.7 ps / +8.7 ps
     - +1.263 ns / +71 ps
   * - power and ir (VDD / VSS)
     - 2.11% / 1.98% (3%)
     - 0.33% / 0.32% (2%)
   * - drc and lvs
     - PASS
     - PASS
   * - utilization
     - 66.6%
     - 65.3%

The utilization misses the target of 62% on both kits, because the outline was sized at 62% of the synthesized cells and the tree, repair and hold buffers added 7% of area. Run S1 sizes the outline from the final cell area.
