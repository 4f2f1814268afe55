Release notes
=============

Release 1.0
-----------

Release 1.0 is commit 554ea53. It is the commit whose RTL, constraints, flow and sign-off configuration the clean-checkout ``make signoff`` of run K2 built and signed off, and later commits change only documents and run records. In that run both levels gave SIGNOFF PASS with the specification's locked limits compared and the die-area goals checked, and every one of the project's own checks passed.

The release contains the PMCW code generator and range correlator at ``NUM_BINS = 6``, hardened flat on two kits from one RTL:

.. list-table::
   :header-rows: 1

   * - Level
     - Kit and clock
     - Die
     - Setup, slow corner
     - Hold, fast corner
     - Utilization
     - Static drop
   * - ``pmcw_asap7``
     - ASAP7, 1.0 GHz
     - 116.694 x 72.900 um
     - +64.4 ps
     - +10.1 ps
     - 61.8%
     - 2.26%
   * - ``pmcw_ihp``
     - IHP SG13G2, 166 MHz
     - 1,248.96 x 1,039.50 um
     - +1.099 ns
     - +58.1 ps
     - 61.9%
     - 0.33%

All figures are from run K2. For each level ``make handoff`` builds the GDS (merged, with fill), the LEF abstract, Liberty models at the slow and fast corners, the gate netlist, the SPEF, stand-alone SDC files for the functional and scan shift modes at each corner, the slot script and the scan chain order and polarity files, with a manifest that names the commit. The integration notes describe each view and what was run on it.

Changes since the first full pass
---------------------------------

* The ASAP7 routing ECO repairs hold on the routed database, on OpenROAD's extraction of the DEF, and clears every pin stub that a routed patch crosses. Hold at FF rose from +1.8 ps to +10.1 ps.
* Placement aims at the utilization target's density of 0.62 on both kits, which moves the whitespace into the bands.
* The hand-off views come from the database that each level is signed off on, and the stand-alone constraints give the slacks of the committed ones.
* ``make signoff`` builds both levels side by side.

Known limits
------------

* The hold margins at the fast corner are +10.1 ps on ASAP7 and +58.1 ps on IHP, on top of the hold uncertainty of 8 ps and 50 ps.
* The sign-off DRC of ASAP7 samples 36 of 96 windows. Three draws were clean, and no run covered every window.
* No tool has read the LEF, the Liberty models or the SPEF as a chip flow would.
* The placed cell counts (27,916 on ASAP7, 38,583 on IHP) differ from the estimates of the requirements (45,000 and 30,000), which the specification (Floorplan, Size) explains.
