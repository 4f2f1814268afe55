Routing ECO for the last ASAP7 markers
======================================

Run E1 is a scripted ECO stage (``flow/common/eco_route.tcl``, ``make eco-asap7``) on the final ASAP7 database of run S1, built from commit 637ddc4. It clears the 2 markers of V0.M1.AUX.3 that S2 and S3 could not clear by routing the whole block again.

The stage finds by query every OR2x2 pin-B stub that an M1 wire of its own net crosses. It found 6 nets, the 2 marked ones among them (``_04667_`` at 24.617, 44.955 and ``_04353_`` at 35.809, 33.345). The other 4 probably lie in deck windows that the sign-off run does not draw, since it checks 36 of 96. V1 is blocked beside those stubs for the cell's row height, stopping one V1 spacing short of the pin's bar, together with the grid-cut keepouts of the detailed route stage. The 6 nets' wires are destroyed and routed again incrementally, and the blockages are removed before the database is saved. A first try that only grew the stub left one net crossing, because the router ran M1 straight through it.

.. code-block:: none

   signoff run ... --only routing,drc,lvs,slack,electrical   (ECO layout)
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - E1
   * - V0.M1.AUX.3 markers
     - 2
     - 0
   * - Setup, slow corner
     - +60.9 ps
     - +61.0 ps
   * - Hold, worst corner
     - +1.9 ps
     - +1.8 ps
   * - Router violations
     - 0
     - 0

The whole sign-off run on the ECO layout, with ``--record``, then passed every check:

.. code-block:: none

   SIGNOFF PASS pmcw_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.061041 hold_slack_ns=0.001793 utilisation_pct=61.72 ir_drop_pct=2.17 power_mw=14.85 drc_violations=0

The router derives its small patches anew over the whole block, so 4,804 other nets lost short M1 end pieces or M2 patches and 357 got different ones. Their routed segments are unchanged, and routing, drc and lvs pass. The query run again on the result finds no crossed stub, and a second run of the ECO gives the same DEF. The hand-off abstract, parasitics and timing models of ASAP7 are still written from the database before the ECO.
