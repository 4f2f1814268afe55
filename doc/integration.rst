Integration notes
=================

The block is delivered as a hard macro for each kit, placed flat from the same RTL. This page tells you what the surrounding chip must provide and what it gets back. The figures of the sections after Release 1.1 come from run K3, the clean-checkout ``make signoff`` of commit 340b38a (release 1.0.1), which builds the views, signs both levels off and then checks the views. Those of release 1.1 come from runs F2 and K6, those of the abstract of release 1.1.1 from runs V2 and K7, those of release 1.2 from trial A5 and run K8, those of release 1.3 from trial N3 and run K9, those of release 1.4 from trials R2 and M2 and run K10, those of release 1.4.1 from runs H2, M3 and K11, those of release 1.5 from the run record of release 1.5, those of release 1.5.1 from the run record of release 1.5.1, those of release 1.5.2 from the run record of release 1.5.2, and those of release 1.5.3 from the run record of release 1.5.3.

Release 1.5.3: every level signed off
-------------------------------------

Release 1.5.3 keeps the function, ports, outline, pins, pin order and straps of release 1.5.2. ``pmcw_asap7``, ``pmcw_asap7_eco1`` and the derivative are routed again by the mended routing ECO, ECO 2 is made again on the derivative, and the grade is laid out again with a smaller clock tree. Take the GDS, SPEF, Liberty models and stand-alone SDC of those five levels again, and the grade's netlist and abstract too. The netlists and abstracts of the ASAP7 levels are those of release 1.5.2, the grade's abstract differs from release 1.5.2's in antenna figures only, and the views of ``pmcw_ihp`` and ``pmcw_ihp_eco1`` are those of release 1.5.2 but for the dates in the GDS and SPEF.

* ``pmcw_asap7_eco1`` passes sign-off's DRC with no violation, and every level gives SIGNOFF PASS.
* ``pmcw_ihp_250`` ends at 63.39 % of its core, within the utilization check. Its clock tree reaches the registers with a slew of up to 0.18 ns at the slow corner instead of 0.12 ns, and its worst slacks are +0.040 ns (setup, slow) and +43.9 ps (hold, fast). The mean arrival of ``core_clk`` at its registers is 1.644 ns at the slow corner (early 1.561, late 1.726 ns) and that of ``hclk`` 1.070 ns, as its stand-alone SDC files state. Balance the chip's tree to these figures.

Release 1.5.3 has this known miss: when a single tap change makes the new offset smaller than the old one, the period that ended on the frame boundary is lost (interface guide, Tap changes).

Release 1.5.2: the period before a lowered offset, and the timing models
------------------------------------------------------------------------

Release 1.5.2 lays every level out again. The ports, outline, pins, pin order and straps are those of release 1.5.1, each transmitter's handover has one flop more, and the function changes in one case alone (interface guide, Tap changes and Races): a frame start that changes a transmitter's delay or gate before the switch of a previous change that lowered the offset on a period boundary now keeps the period before that change and dumps it with its own sums, unless the new offset is the smaller and that period's dump would come after the new frame's own switch. Release 1.5.1 lost it.

The clock-to-output tables of the timing models now come from the timer at every index point. The model writer had moved each table by the interpolation error at the points it dropped, so that late arcs read up to 9.3 ps (the grade), 4.4 ps (IHP) and 0.7 ps (ASAP7) later than the block's timing, and early arcs up to 1.1 ps earlier. Every view of every level changes, so take the views again and time the block again with the new models.

Release 1.5.2 has these known misses:

* When a single tap change makes the new offset smaller than the old one, the period that ended on the frame boundary is lost (interface guide, Tap changes).
* ``pmcw_asap7_eco1`` is not signed off: sign-off's DRC found one V1 corner-to-corner spacing of 27 nm against 30 nm at (36.11, 38.90). The routing ECO that drew it is mended at a later commit, which no clean-checkout run has built yet.
* ``pmcw_ihp_250`` ends at 63.56 % of its core, 0.06 points above the utilization check.

Release 1.5.1: second tap changes, the grade's area and full scan
-----------------------------------------------------------------

Release 1.5.1 lays every level out again. The registers, ports, outline, pins, pin order and straps are those of release 1.5, and the function changes in one case alone (interface guide, Tap changes and Races): a frame start that changes a transmitter's delay or gate before the switch of the previous tap change now keeps the period before that change and dumps it with its own sums, unless the new offset is the smaller and that period's dump would come after the new frame's own switch. Release 1.5 switched at once and lost the period whenever a second change came within 32 cycles.

On ASAP7 the fabric side's two core-reset flops are now in the scan chains, each behind a scan mux of three cells (Scan), so chain 7 of every ASAP7 level is two flops longer. Take the chain files of the new hand-off. The 250 MHz grade builds its clock tree with smaller leaf buffers and its scan flops at drive 1, and ends within the utilization check. Every view of every level changes but for the abstract, so take the views again and time the block again with the new models. The ASAP7 abstracts are byte-identical to release 1.5's, and the IHP abstracts differ only in the antenna figures of one scan output each.

Release 1.5.1 has these known misses:

* When a tap change makes the new offset smaller than the old one, the period that ended on the frame boundary is lost (interface guide, Tap changes).
* The slow model of ``pmcw_ihp_250`` gives the late arcs to ``hrdata[3]`` and ``hrdata[4]`` 9.6 and 9.4 ps later than flat timing of the views, against the check's tolerance of 7.5 ps. The model is pessimistic there, and both paths have at least 4.9 ns of slack.

Release 1.5: mended tap changes and reset order
-----------------------------------------------

Release 1.5 mends the function at tap changes and at power-up on every level, and lays every level out again from the mended RTL. The registers and ports are those of each level's previous release, and the function changes only as follows (interface guide, Tap changes, Races and Resets):

* A frame start that changes a transmitter's delay or gate keeps the old offset in force until the old frame's last chips have met their samples, and switches to the new one at most 32 cycles after the new frame's first chips reach ``chip_data``. When the new offset is at least the old one, a period that ended on the frame boundary is now dumped and read out, with the old offset. Release 1.4.1 discarded it.
* The pending set after power-up is the core reset's disabled set, in every order of the two resets and whether or not ``hclk`` runs during the core reset, until software commits. A request left by power-up or cut by a core reset is never copied into the pending set.
* Every ``COMMIT`` gets ERROR and sets ``REFUSED`` while the core is in reset and until the second ``hclk`` edge after the core has left it. ``BUSY`` does not show this.

Every level is laid out again, so every view of every level changes, the chain files and the timing models included, but for the abstract. The outline, every pin, the pin order and the supply straps stay those of release 1.4.1: the release levels keep release 1.4.1's pins from pin tables, and every other level takes its pins from them as before. The ASAP7 abstracts, the derivative's and the ECO 2 level's included, are byte-identical to release 1.4.1's, and the IHP abstracts equal it but for the antenna figures of their pins, which follow the routing (run record of release 1.5). Take every other view of the level again, and time the block again with the new models.

.. list-table::
   :header-rows: 1

   * - Level
     - How release 1.5 makes it
   * - ``pmcw_asap7``, ``pmcw_ihp``
     - The release RTL with the mending patch, laid out again
   * - ``pmcw_asap7_eco1``, ``pmcw_ihp_eco1``
     - The release 1.1 RTL, patched after the mending patch, laid out afresh in the release outline with the release pins, as the 250 MHz grade is. They are no longer made by the functional ECO on the release layouts.
   * - ``pmcw_ihp_250``, ``pmcw_asap7_8bin``
     - Their own RTL on top of the mending patch, laid out again
   * - ``pmcw_asap7_8bin_eco2``
     - ECO 2 made again by its stage on the new derivative's spares

The final stage of every layout now stops when the feed points of the sign-off configuration differ from the strap ends, so the static drop of every level is analysed with the feed points of Power. On ASAP7 the two new flops of the fabric side stay outside the scan chains (Scan).

Release 1.5 has these known misses:

* When a tap change makes the new offset smaller than the old one, the period that ended on the frame boundary is lost, because its last samples are also the first samples of the new frame's window. This misses the requirement that each correlator be dumped at each code-period end.
* ``pmcw_ihp_250`` ends at 64.24% utilization in run K13, above the check's 63.5%, because the change adds 3,856 um2 to its netlist in the frozen outline and repair grows it further.

Release 1.4.1: shift files and ECO 2 made again
-----------------------------------------------

Release 1.4.1 changes the two shift files of every ASAP7 level and makes ``pmcw_asap7_8bin_eco2`` again on the derivative's spares. The IHP levels and every other view of the ASAP7 levels are those of release 1.4. Read the ASAP7 shift files as they stand: they place the constant of ``scan_en`` on the scan enables of the flops and leave the clock gates' test enables free, so OpenSTA times every register with the kit's Liberty (Scan). The figures come from runs H2 and M3 of the run records of the shift views and of release 1.4.

.. list-table::
   :header-rows: 1

   * - Level
     - What changes
   * - ``pmcw_asap7``, ``pmcw_asap7_eco1``
     - ``pmcw_top_shift_slow.sdc`` and ``pmcw_top_shift_fast.sdc`` hold the 7,504 scan enables of the flops, and their port budgets count from the registers that sign-off picks (on ``pmcw_asap7`` at SS, ``g_band[3].u_band.g_bin[4].g_tx[0].u_corr.acc_q[3]`` for ``core_clk`` and ``u_ahb_regs.commit_phase`` for ``hclk``). Nothing else changes.
   * - ``pmcw_asap7_8bin``
     - The same two files, with the 9,452 scan enables of the derivative. Nothing else changes.
   * - ``pmcw_asap7_8bin_eco2``
     - The layout, netlist, parasitics, spare-cell list, timing models and stand-alone constraints of the change made again (run M3). It takes 25 spare gates from 5 groups and the same spare flop, joined by 54 nets on M1 to M7, and reads four decode nets of the base. The abstract, the chain files, the slot script and the registers are unchanged. At the slow corner the AHB-Lite inputs need 618.3 ps of setup (release 1.4: 618.4 ps) and the AHB-Lite outputs leave after 294.4 to 781.7 ps (294.4 to 815.4 ps). A chip that took release 1.4's ECO 2 changes the masks of M1 to M7 and V1 to V6 of the block again, and nothing of its own routing.

Release 1.4: spare cells and ECO 2
----------------------------------

Release 1.4 changes the derivative ``pmcw_asap7_8bin`` and adds ``pmcw_asap7_8bin_eco2``. The derivative keeps the function, registers, outline, pins and straps of release 1.3 and gains 42 groups of spare cells, which a later change can use in metal alone. ``pmcw_asap7_8bin_eco2`` is the first such change: ``STATUS[3]`` reads ``BUS_ERROR`` and a write to ``STATUS`` gets OKAY (interface guide, Registers and Bus responses). Every other register and result is unchanged. ``make handoff-asap7-8bin`` and ``make handoff-asap7-8bin-eco2`` build and check their views. The figures come from trials R2 and M2 of the run record of release 1.4.

.. list-table::
   :header-rows: 1

   * - View
     - ``pmcw_asap7_8bin`` against release 1.3
     - ``pmcw_asap7_8bin_eco2`` against the derivative
   * - Abstract
     - Byte-identical.
     - Byte-identical.
   * - Layout (GDS)
     - New base layers. The spares stand in every region, and the spare flops are on the clock trees and in the scan chains.
     - The base layers, M8, M9, V7 and V8 are those of the derivative. M1 to M7 and V1 to V6 change on 90 nets.
   * - Netlist, parasitics
     - New, with the spare cells (``spare_*``).
     - The derivative's cells, with 43 spares joined to the change.
   * - Spare-cell list (``spares.tsv``)
     - New. Each spare's cell, place, clock at the root and the leaf, clock gate, group and region, all free.
     - The same list, with the 43 spares that ECO 2 took marked by the patch node that each serves.
   * - Slot script, chain files
     - The slot script is unchanged. The chains hold the spare flops (9,452 flops in eight chains).
     - Those of the derivative.
   * - Timing models
     - New. At the slow corner, from ``core_clk`` at the block's pin, the chip bus leaves after 398.0 to 467.1 ps (release 1.3: 394.5 to 464.7 ps) and the results after 383.5 to 464.8 ps (383.6 to 520.4 ps). The AHB-Lite inputs need 494.0 ps of setup (529.4 ps), because ``hclk`` reaches its registers about 30 ps later with the spare flops on its tree.
     - The AHB-Lite inputs need 618.4 ps of setup and the AHB-Lite outputs leave after 294.4 to 815.4 ps, through the spare gates of the change. The core ports are those of the derivative.
   * - Stand-alone constraints
     - Those of ``pmcw_asap7``, written for the layout.
     - The same, written for the ECO layout.

The spare flops take clock power, and the workload draws 19.32 mW (19.25 mW in release 1.3), and the static drop is 1.68% on VDD and 1.33% on VSS. The mean clock arrival at the core registers is 328 ps at the slow corner (325 ps in release 1.3). A chip that takes ECO 2 changes only the masks of M1 to M7 and V1 to V6 of the block, and its routing to the block stays as it is.

Release 1.3: the eight-bin derivative
-------------------------------------

Release 1.3 adds the level ``pmcw_asap7_8bin``, the release 1.1 function on ASAP7 at 1.0 GHz with eight range bins per transmit-receive pair, for the corner-radar derivative of the SoC. Its registers and behaviour are those of release 1.1 (interface guide) with ``NUM_BINS = 8``: ``INFO`` reads 8 in ``NUM_BINS``, ``res_bin`` counts 0 to 7, and a dump of a transmitter gives 32 results (4 receivers, 8 bins) instead of 24, in the order of the interface guide. The clocks, port budgets and modes are those of ``pmcw_asap7``. ``make handoff-asap7-8bin`` builds and checks its views into ``build/pmcw_asap7_8bin/handoff/``, and the manifest names the level. The figures come from trial N3 of the run record of the eight-bin derivative.

.. list-table::
   :header-rows: 1

   * - View
     - Against the ASAP7 views of release 1.1.1
   * - Abstract
     - A new outline of 130.464 x 81.540 um (release: 116.694 x 72.900 um). The 250 signal pins stand on the same edges in the same order, with the same layers and sizes, spread along the longer edges in proportion (``core_clk`` at x = 65.196 um, the middle of the south edge). Sign-off's frozen check holds the ports and the pin order against release 1.1. The supply straps are on M9 at the release's pitch of 10.8 um, 2.4 um wide instead of 1.6 um, and run the height of the die.
   * - Layout, netlist, parasitics, slot script, chain files
     - New. The slot script is generated from the eight-bin RTL with the derivative's strip shares. The chains keep their ports and clocks.
   * - Timing models
     - New. At the slow corner, from ``core_clk`` at the block's pin, the chip bus leaves after 394.5 to 464.7 ps (release 1.1: 386.0 to 452.6 ps) and the results after 383.6 to 520.4 ps (376.7 to 458.0 ps), and the AHB-Lite inputs need 529.4 ps of setup (678.6 ps). The tables are in ``build/handoff-work/pmcw_asap7_8bin/port_timing.tsv``.
   * - Stand-alone constraints
     - Those of ``pmcw_asap7``, written for the derivative's layout.

Feed the derivative as you feed release 1.1, at both ends of every M9 strap, continuing each strap from the die edge. At the workload's power of 19.25 mW (15.0 mW for release 1.1) the static drop inside the block is 1.82% of the supply on VDD and 1.37% on VSS, against 3%. The mean clock arrival at the registers is 325 ps at the slow corner (313 ps for release 1.1), so balance the chip's ``core_clk`` tree to the derivative with that figure.

Release 1.2: the 250 MHz grade
------------------------------

Release 1.2 adds the level ``pmcw_ihp_250``, the release 1.1 function on IHP SG13G2 with ``core_clk`` at 250 MHz (4.000 ns) and ``hclk`` at 50 MHz, for a product that needs 500 Mchip/s. Its registers and behaviour are those of release 1.1 (interface guide). It drops into the transceiver's floorplan where the release 1.1 block stands: the outline, every pin, the pin order and the TopMetal1 straps are those of release 1.1, which sign-off's frozen check holds. ``make handoff-ihp-250`` builds and checks its views into ``build/pmcw_ihp_250/handoff/``, and the manifest names the level. The figures come from trial A5 of the run record of the 250 MHz grade, and run K8 rebuilt them from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Against the IHP views of release 1.1.1
   * - Abstract
     - Same size, pins, pin shapes, straps and obstructions (``make check-lef-ihp-250``). The antenna figures of 229 of the 249 signal pins differ, because every net is routed anew. Use the grade's figures for the chip's antenna check.
   * - Layout, netlist, parasitics, slot script, chain files
     - New. The slot script is the release's, generated from the grade's own RTL copy. The chains keep their ports and clocks, and their order follows the new placement.
   * - Timing models
     - New, for the 4.000 ns constraints. At the slow corner, from ``core_clk`` at the block's pin, the chip bus leaves after 1.810 to 2.065 ns (release 1.1: 1.883 to 2.121 ns) and the results after 1.848 to 2.217 ns (1.818 to 2.245 ns), and the AHB-Lite inputs need 2.77 ns of setup (3.28 ns). The budgets at 4.000 ns count from the mean clock arrival at the registers (Port budgets), and sign-off's port checks passed with them. The tables are in ``build/handoff-work/pmcw_ihp_250/port_timing.tsv``.
   * - Stand-alone constraints
     - The functional mode at 4.000 ns. The shift mode is that of release 1.1.

The chip feeds the grade as it feeds release 1.1, at both ends of every TopMetal1 strap. At the workload's power of 104.1 mW at the slow corner (68.6 mW for release 1.1) the static drop inside the block is 0.58% of the supply, against the block's share of 2%. The mean clock arrival at the registers is 1.50 ns at the slow corner, so the chip's tree balances ``core_clk`` to the grade as to release 1.1 (1.54 ns).

Release 1.1.1
-------------

Release 1.1.1 changes the abstract alone, on all four levels. Its obstructions leave every pin and every supply strap free on its own layer, with a cut-out that a chip wire can enter but not run along (Routing over the block), and the ASAP7 abstract no longer obstructs the threshold implant layers. The pins, the size, the antenna figures and every other view are those of release 1.1, and the GDS and SPEF differ from release 1.1's only in their dates. The layouts are not touched. Take the abstract of release 1.1.1 with the other views of release 1.1 or 1.0.1, as ``make handoff``, ``make handoff-asap7`` and ``make handoff-ihp`` write it.

Release 1.1
-----------

Release 1.1 adds the outer code length register ``OUTER_LENGTH`` at 0x18 (interface guide, Registers). A driver written for release 1.0.1 never writes it, and the block then behaves exactly as release 1.0.1 did, apart from an access to 0x18, which now gets OKAY instead of ERROR. The block was changed by a functional ECO on the signed-off layouts of release 1.0.1 (the run record of the release 1.1 ECO), so the outline, the pins, the grid, the placement of every release cell and the clock trees are those of release 1.1's predecessor.

Until release 1.5 the views of release 1.1 came from the ECO databases. Since release 1.5 the two levels are laid out afresh (Release 1.5), and ``make handoff`` builds and checks their views into ``build/pmcw_asap7_eco1/handoff/`` and ``build/pmcw_ihp_eco1/handoff/``, and the manifest names the level. ``make handoff-asap7`` and ``make handoff-ihp`` still write the views of release 1.0.1. For the chip, the views change as follows (runs F2 and K6).

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 1.0.1
   * - Abstract
     - Byte-identical on ASAP7. On IHP the antenna figures of four pins (``hrdata[0]``, ``hrdata[5]``, ``hrdata[10]``, ``hwdata[0]``) differ, because the router rerouted their nets beside the ECO's wires. Every pin shape, the size and every obstruction are identical, and sign-off's check of the frozen pins found no change.
   * - Layout
     - New. The pin shapes are those of release 1.0.1.
   * - Netlist
     - New. It holds the 31 registers of the change, the ECO logic and, on IHP, five leaf clock buffers.
   * - Timing models
     - New. The AHB-Lite ports change the most, because the register's decode and legality check sit on their paths: on ASAP7 the inputs' setup grows from 583 to 679 ps and ``hrdata``'s clock to output from at most 703 to at most 802 ps at SS, and on IHP from 2.18 to 3.28 ns and from 3.54 to 4.39 ns at the slow corner, all within the AHB-Lite budget of half the ``hclk`` period. The other ports move by a few ps on ASAP7 and tens of ps on IHP, and the tables of each release are in the run record of the view checks and in ``build/handoff-work/LEVEL/port_timing.tsv``.
   * - Parasitics
     - New.
   * - Constraints
     - The same committed constraints. The stand-alone files keep every value and name another reference register, which the procedure picks anew on the new layout, because the mean clock arrival at the registers moved by at most 0.17 ps on ASAP7 and 1.5 ps on IHP.
   * - Slot script
     - Unchanged. The ECO places no sliced flop.
   * - Scan chains
     - New. The new flops join chains 5, 6 and 7 on IHP and chains 6 and 7 on ASAP7, so those chains are longer (ASAP7: 1,025 and 476 flops, IHP: 1,010, 1,022 and 476). Take the chain files of the same hand-off.

The power at the workload grows from 14.985 to 15.007 mW on ASAP7 and from 68.476 to 68.601 mW on IHP, and the static drop is unchanged (2.26% and 0.33%).

Views
-----

``make handoff-asap7`` or ``make handoff-ihp`` builds the views of a release 1.0.1 level and checks them (``make handoff-views-<kit>`` builds without the checks). ``make handoff`` does so for the release 1.1 levels (see Release 1.1), whose views are made and checked the same way. Each view is made from the database that the level is signed off on, which is ``build/pmcw_asap7/eco/`` on ASAP7 (after the routing ECO) and ``build/pmcw_ihp/final/`` on IHP, and is gathered into ``build/<level>/handoff/``. ``MANIFEST.tsv`` in that folder lists every file with its size and SHA-256, the commit that it was built from and whether the tree was clean. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - What was run on it
   * - Layout
     - ``pmcw_top.gds``
     - Merged with the kit's cell layouts and fill, copied from the signed-off folder
     - The sign-off run (DRC, LVS and the layout checks, which read it with the DEF). The view check holds its die and pin shapes to the abstract.
   * - Abstract
     - ``pmcw_top.lef``
     - Written by the router from the database, with every layer in use blocked over the die, then given a cut-out around every pin and supply strap by ``scripts/handoff_abstract.py``
     - The check of its obstructed layers against the routed DEF and of the pin edges, and the geometry check of its cut-outs. The view checks place it in a harness die with the kit's technology LEF alone, route a net to every pin with the project's router and with OpenROAD's, join a chip grid to every strap, and compare its pins with the models and the netlist.
   * - Timing models
     - ``pmcw_top_slow.lib``, ``pmcw_top_fast.lib``
     - Functional mode, each corner in a session with that corner alone, from that corner's stand-alone constraints without ``set_driving_cell``, with the derates in every arc
     - The view check times the block as this cell in a wrapper against flat timing of the netlist, at each corner, and synthesizes the wrapper with it
   * - Netlist
     - ``pmcw_top.v``
     - Written from the signed-off database, without taps and fill
     - The scan shift simulation and the four-state reset check read this file, and the view checks time it flat. The sign-off run reads the same netlist from the DEF and proves it equal to the RTL.
   * - Parasitics
     - ``pmcw_top_slow.spef``, ``pmcw_top_fast.spef``
     - Extracted by OpenROAD from the DEF with the kit's rules, once, and written for each RC corner with the capacitance unit that sign-off gives that corner (IHP 1.12 and 0.88, ASAP7 1 at both)
     - The view check reads them with the netlist and the stand-alone constraints, finds every loaded net annotated and repeats the worst slacks of sign-off in each mode at each corner
   * - Constraints
     - ``pmcw_top_func_slow.sdc``, ``pmcw_top_func_fast.sdc``, ``pmcw_top_shift_slow.sdc``, ``pmcw_top_shift_fast.sdc``
     - Written in OpenSTA from the committed constraints of each mode at each corner, with every value resolved
     - The readback against the committed constraints, and the view checks of the parasitics and the models
   * - Slot script
     - ``slots.tcl``
     - Generated from the RTL by ``scripts/gen_slots.py``
     - The slice report of the signed-off placement
   * - Scan chains
     - ``scan_chains.txt``, ``scan_order.txt``
     - Written by the scan stitch of the layout
     - The scan shift simulation of the signed-off netlist (``make check-scan-<kit>``)

On ASAP7 the technology LEF has no via resistance, so the flow settings give the cuts the figures of the kit's RC script (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8) before the extraction, as the sign-off run does.

The view checks read only the files of the hand-off folder, and the run record of the view checks gives their tables. In run K3 the worst slacks from the netlist, the SPEF and the stand-alone constraints equalled those of sign-off within 0.5 ps, the models agreed with flat timing within 1.0 ps on ASAP7 and 3 ps on IHP at every port group, and the abstract routed in the harness with no violation and no wire inside the outline. The tools that read the views are the project's router, OpenROAD's router, the project's synthesis and OpenSTA. If your flow finds a fault in a view, the database and the scripts in ``flow/common/`` rebuild it.

In runs V2 and K7 the abstract of release 1.1.1 routed in the harness with both routers on all four levels: every pin net joined with no violation and no pin-access failure, every crossing net of a blocked layer outside the outline, and on IHP the TopMetal2 crossing net straight over the block. The chip grid of the harness reached every supply strap of the abstract. The ASAP7 abstract has no antenna figures, because the kit's cell LEFs have none, so your flow cannot check antennas into the ASAP7 pins from it. The IHP abstract gives them on every pin that has a gate or a diffusion.

Pins
----

Every signal pin stands on its edge, as the abstract of run K3 shows.

.. list-table::
   :header-rows: 1

   * - Edge
     - ASAP7 layer
     - IHP layer
     - Ports
   * - West
     - M4
     - Metal3
     - ``rx_valid``, ``rx_data`` (97 pins)
   * - East
     - M4
     - Metal3
     - ``res_valid``, ``res_data``, ``res_pair``, ``res_bin`` (45 pins)
   * - South
     - M5
     - Metal2
     - ``chip_data``, ``frame_start``, ``core_clk``, ``core_rst_n`` (7 pins)
   * - North
     - M5
     - Metal2
     - AHB-Lite ports, ``hclk``, ``hresetn``, ``scan_en``, ``scan_in``, ``scan_out`` (101 pins)

``core_clk`` enters at the middle of the south edge (x = 58.32 um of 116.694 um on ASAP7, 624.38 um of 1,248.96 um on IHP) and ``hclk`` at the north edge (x = 101.28 um and 1,127.42 um).

Clocks
------

``core_clk`` and ``hclk`` are asynchronous. The block contains every synchronizer that the crossings need, so the chip needs no timing relation between them. In scan shift both clocks run at the shift frequency.

.. list-table::
   :header-rows: 1

   * - Clock
     - ASAP7, functional
     - IHP, functional
     - Scan shift
   * - ``core_clk``
     - 1.0 GHz
     - 166 MHz (6.024 ns)
     - 100 MHz (ASAP7), 25 MHz (IHP)
   * - ``hclk``
     - 250 MHz
     - 50 MHz
     - 100 MHz (ASAP7), 25 MHz (IHP)

The port budgets are counted from the mean clock arrival at the block's registers, not from the clock pin. The chip's registers on a port path must therefore see their clock edge when the block's registers see theirs, which is the latency below after the edge at the block's pin. The constraints count from the clock pin of the register nearest the mean (``-reference_pin``), and the timer takes the early or the late arrival of that register, whichever is pessimistic for the check.

.. list-table:: Clock latency inside the block, run K3
   :header-rows: 1

   * - Level
     - Clock
     - Slow corner: mean, early, late
     - Fast corner: mean, early, late
   * - ``pmcw_asap7``
     - ``core_clk``
     - 313.2, 288.8, 337.5 ps
     - 161.6, 149.0, 174.2 ps
   * - ``pmcw_asap7``
     - ``hclk``
     - 174.8, 161.8, 187.8 ps
     - 89.8, 82.6, 97.0 ps
   * - ``pmcw_ihp``
     - ``core_clk``
     - 1.542, 1.464, 1.619 ns
     - 0.653, 0.621, 0.686 ns
   * - ``pmcw_ihp``
     - ``hclk``
     - 0.979, 0.932, 1.030 ns
     - 0.418, 0.399, 0.441 ns

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget, share of the port clock's period
   * - ``rx_valid``, ``rx_data``
     - west
     - input delay 40%
   * - ``frame_start``
     - south
     - input delay 40%
   * - ``chip_data``
     - south
     - output delay 50%
   * - ``res_valid``, ``res_data``, ``res_pair``, ``res_bin``
     - east
     - output delay 45%
   * - AHB-Lite ports, ``hresetn``
     - north
     - input and output delay 50% of ``hclk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - 50% of the shift period, and in functional mode 40% (inputs) and 45% (outputs) of the chain's clock

``core_rst_n`` is asynchronous. It enters the core through a two-flop synchronizer and clears the fabric side's two core-reset flops directly, and the constraints bound its paths to one core period and check no hold or removal on them.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints find the reference register with a Tcl procedure of the sign-off installation, which your tools do not have. The hand-off files need no such procedure and source nothing. They hold the clocks, uncertainties, derates, case analysis, drivers, loads and every exception with its reason as a comment, and each port delay names its reference register as a pin (``-reference_pin [get_pins {...}]``). The timer then takes that pin's arrival at whatever corner you time, and an output keeps the credit of the clock path that its register shares with the reference register.

The procedure picks the register anew at each corner, and it picks different registers at the slow and the fast corner, so there is one file per mode and corner. The files are written in OpenSTA, whose timer picks the registers that sign-off picks, and each gives exactly the worst slacks and the port slacks of the committed constraints at its corner. The ASAP7 shift files are the exception (see Scan). The readback is recorded with the hand-off views in the runs.

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/handoff_ports.py`` reads the two timing models and gives, for each group of ports, the worst setup and hold at the clock pin, and the range of clock-to-output delay at the load of the constraints. That load is 4 fF on ASAP7 and 10 fF on IHP, and 10 fF and 25 fF on ``chip_data``. Both checks are read at zero transition on the clock and the data pin. The figures are from run K3.

Every arc of the models already holds the block's 5% on-chip variation, early and late. Set a derate of 1.0 on the block's instance if your constraints derate every cell, or it is derated twice. The models give no output the credit of the clock path that its register shares with the block's reference register, which flat timing of the block gives, so they are pessimistic at the outputs by up to 12 ps on ASAP7 and 63 ps on IHP at the slow corner. A negative setup means that the data may arrive after the clock edge at the pin, because the clock reaches the registers a tree later.

.. list-table:: ASAP7, ps
   :header-rows: 1

   * - Ports
     - Budget
     - Setup, slow and fast
     - Hold, slow and fast
     - Clock to output, slow
     - Clock to output, fast
   * - ``rx_valid``, ``rx_data``
     - input 400
     - -109.1, -64.4
     - 207.0, 116.9
     - 
     - 
   * - ``frame_start``
     - input 400
     - -116.8, -65.3
     - 199.2, 111.2
     - 
     - 
   * - ``chip_data``
     - output 500
     - 
     - 
     - 385.9 to 452.5
     - 199.6 to 229.7
   * - ``res_*``
     - output 450
     - 
     - 
     - 376.3 to 457.5
     - 193.5 to 231.7
   * - AHB-Lite inputs, ``hresetn``
     - input 2000
     - 595.6, 278.1
     - 101.1, 57.2
     - 
     - 
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - output 2000
     - 
     - 
     - 274.5 to 748.1
     - 138.4 to 376.9

.. list-table:: IHP, ns
   :header-rows: 1

   * - Ports
     - Budget
     - Setup, slow and fast
     - Hold, slow and fast
     - Clock to output, slow
     - Clock to output, fast
   * - ``rx_valid``, ``rx_data``
     - input 2.410
     - -0.686, -0.310
     - 1.032, 0.440
     - 
     - 
   * - ``frame_start``
     - input 2.410
     - -0.656, -0.297
     - 0.962, 0.419
     - 
     - 
   * - ``chip_data``
     - output 3.012
     - 
     - 
     - 1.883 to 2.120
     - 0.792 to 0.888
   * - ``res_*``
     - output 2.711
     - 
     - 
     - 1.817 to 2.244
     - 0.752 to 0.910
   * - AHB-Lite inputs, ``hresetn``
     - input 10
     - 2.296, 0.813
     - 0.422, 0.184
     - 
     - 
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - output 10
     - 
     - 
     - 1.458 to 4.033
     - 0.598 to 1.598

The models cover the functional mode at the boundary alone. Inside the block they leave out every path between registers, the crossings between ``core_clk`` and ``hclk`` (the request and acknowledge synchronizers and the pending set, bounded by the block's own ``set_max_delay`` constraints). Sign-off times all of these on the block. The models count no driver on an input, so your flow adds the driving cell of the chip. The scan ports appear in the models with ``scan_en`` held at 0, as ports of the functional mode at the functional clocks, and ``scan_en`` has no arc. The shift mode is not in the models (see Scan).

Power
-----

The grid has M1 rails with straps on M8 and M9 on ASAP7, and Metal1 rails with straps on TopMetal1 on IHP. Every top strap runs the height of the core and is a supply pin of the abstract. Feed the block from the chip's grid at both ends of every top strap. On ASAP7 continue each M9 strap from the die edge onto its end, inside its cut-out. On IHP land TopVia2 from your TopMetal2 straps on the TopMetal1 straps, which are free along their whole length. The static drop was analysed with feed points at the strap ends alone, so vias along the IHP straps only lower it. The harness grid of the view checks joined every strap of the abstract in both ways (runs V2 and K7).

.. list-table::
   :header-rows: 1

   * - 
     - ASAP7
     - IHP
   * - Top straps
     - M9, 1.6 um wide, 10.8 um apart within a net
     - TopMetal1, 2.2 um wide, 50.4 um apart within a net
   * - Lower straps
     - M8, 0.36 um wide, over every 21st rail
     - none
   * - ``VDD`` straps
     - 10, centred at x = 9.18 + 10.8 k um
     - 24, centred at x = 47.88 + 50.4 k um
   * - ``VSS`` straps
     - 11, centred at x = 3.78 + 10.8 k um
     - 25, centred at x = 22.68 + 50.4 k um
   * - Feed points
     - y = 1.871 and 71.029 um (``VDD``), 1.840 and 71.060 um (``VSS``)
     - y = 12.22 and 1,027.69 um (``VDD``), 11.81 and 1,027.28 um (``VSS``)
   * - Static drop, against the limit
     - 2.26% of 0.63 V, against 3% (K3)
     - 0.33% of 1.08 V, against 2% (K3)

Routing over the block
----------------------

The abstract obstructs every layer that the block wires on over the whole die, apart from a cut-out around each pin shape. A cut-out is the pin shape grown by the layer's minimum spacing on every side. The cut-out of a signal pin is open to the outline edge that the pin stands on, so your wire enters it on the pin's axis and keeps legal spacing to the obstruction. The cut-out of a supply strap runs the strap's whole length, and on ASAP7 it is open to both die edges, where your M9 continues the strap. The gap between a pin and the obstruction is one spacing, so no wire fits in it, which needs two spacings and a width. Neighbouring pins stand at least two tracks apart, so a strip of obstruction stays between their cut-outs.

.. list-table:: Clearance of the cut-outs, from the technology LEF (um)
   :header-rows: 1

   * - Kit, layers
     - Minimum width w
     - Minimum spacing s
     - Clearance, at least s and under 2s + w
   * - ASAP7, M4 and M5 (signal pins)
     - 0.024
     - 0.024
     - 0.024, under 0.072
   * - ASAP7, M9 (straps)
     - 0.040
     - 0.040
     - 0.040, under 0.120
   * - IHP, Metal2 and Metal3 (signal pins)
     - 0.20
     - 0.21
     - 0.21, under 0.62
   * - IHP, TopMetal1 (straps)
     - 1.64
     - 1.64
     - 1.64, under 4.92

Each obstruction layer carries the layer's minimum width as its design-rule width (``DESIGNRULEWIDTH``), so your router spaces its wires from the obstruction as from a minimum-width wire. Without it a router takes the obstruction as one wide shape, and on ASAP7's M4 and M5 the spacing table then asks 0.072 um, which no cut-out can give while staying too narrow for a wire. Without it, OpenROAD's router found no access point on the ASAP7 pins and the project's router left 159 of them unjoined (run record of the view checks, Release 1.1.1).

.. list-table:: Layers of the abstract
   :header-rows: 1

   * - Layers
     - Obstructed
     - Reason
   * - ASAP7 M1 to M7, IHP Metal1 to Metal5
     - yes, apart from the pin cut-outs
     - The block's cells, rails and signal wiring
   * - ASAP7 M8 and M9, IHP TopMetal1
     - yes, apart from the strap cut-outs
     - The block's grid
   * - Cut layers between the obstructed metals
     - no
     - A via needs metal on both of its layers, and the obstruction of those layers refuses it
   * - IHP TopVia2 and TopMetal2, ASAP7 V9 and Pad
     - no
     - The chip's layers over the block. Your TopVia2 may land on the block's TopMetal1 straps anywhere along their length
   * - ASAP7 LVTN, LVTP, RVTN, RVTP
     - no
     - Threshold implants, which no router reads. Your placer keeps cells off the block's outline, not off its implants

On IHP the block has no TopMetal2 shape (``make check-topmetal2-ihp``), and TopMetal2 belongs to the chip. Your TopMetal2 lines over the block must keep the kit's rule TM2.bR: 5 um between two TopMetal2 lines where one is wider than 5 um and they run side by side for more than 50 um, power straps and rings included. The harness grid of the view checks (TopMetal2 straps of 10 um, 40 um apart) keeps it.

If your flow uses OpenROAD's global router, route the nets that cross the IHP block on TopMetal2 in a global-route pass of their own, with the routing layers set to TopMetal2 alone (``set_routing_layers -signal TopMetal2-TopMetal2``), and the other nets in a pass whose range ends at TopMetal1, then join the guides of both passes and detail-route with the full range. With TopMetal1 in its range and TopMetal2 at the top of it, that router removes all TopMetal2 capacity over every gcell in which a block obstructs TopMetal1, so it takes a TopMetal2 net round the block, as the first trial of release 1.0.1 showed. The abstract cannot avoid this, because TopMetal1 carries the block's wiring. The run record of the view checks (Release 1.1.1) gives the log lines and the rule. The project's router keeps the capacity and needs no such setting.

Scan
----

The block has eight chains. The functional mode holds ``scan_en`` at 0, and the shift mode at 1. ``scan_chains.txt`` gives each chain's clock, length and whether its ``scan_out`` returns the pattern inverted, and ``scan_order.txt`` lists every flop of every chain in shift order with its parity. A parity of 1 marks a flop that holds its ``scan_in`` bit inverted. The ASAP7 scan flops have an inverting output, and the IHP ones do not.

The chains are the same on every level, and their lengths change with every layout:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 6
     - ``core_clk``
     - The core flops, cut west to east into strips of nearly equal count
   * - 7
     - ``hclk``
     - The fabric flops

Take each chain's length and the inversion of its ``scan_out`` from ``scan_chains.txt`` of the same hand-off. The figures of earlier releases do not hold for a new layout.

The fabric side's two core-reset flops, ``u_ahb_regs.core_ready[0]`` and ``[1]``, have an asynchronous reset, which is the ``core_rst_n`` pin itself on both kits, so hold ``core_rst_n`` high during shift and capture, as for the rest of the core. On ASAP7 each is a plain flop that takes its chain through a scan mux of three cells in front of ``D`` (``scan_mux_0_*`` and ``scan_mux_1_*``), because the kit has no scan flop with an asynchronous reset. The chain files list them like any other flop. While ``core_ready[1]`` is 0 the fabric side holds its request to the core low and refuses ``COMMIT``.

No chain mixes the clocks, so no lockup latch is needed. The chains are stitched by location, so a new layout gives a new order, and you take the order from the files of the same hand-off.

Time the shift mode and the scan ports flat, from the netlist, the SPEF of each corner and the shift files (``pmcw_top_shift_slow.sdc`` and ``pmcw_top_shift_fast.sdc``), read as they stand with the kit's Liberty as it ships. The files hold the scan enables at 1 and run both clocks at the shift frequency, and every register and port is timed. On IHP they hold ``scan_en`` itself. On ASAP7 they hold the scan enable pin ``SE`` of each scan flop of the block (every load of the ``scan_en`` buffer tree but the clock gates) and leave the test enables of the 12 clock gates free. The kit's ``ICGx1`` carries the rising edge of ``GCLK`` on an arc without a ``when`` condition, beside two fall arcs that have one, and OpenSTA takes the arc without a condition for the default arc, which it disables once ``SE`` is held at 1. With the constant on ``scan_en`` itself, the rising edge would stop at each gate and the registers behind the gates would stay untimed. If you write shift constraints of your own for the chip, hold the block's scan enable beyond its clock gates in the same way.

The committed constraints, which sign-off reads, hold ``scan_en`` at its port. Sign-off's copy of the Liberty gives the gate's first fall arc no condition, so sign-off times the registers behind the gates with the port held. The shift files differ from the committed constraints in that one statement alone, and the hand-off step places the constant as the files give it before it picks the reference register of each port budget, so the registers are those that sign-off picks. Your timer also times ``scan_en`` into the 12 test enables, which sign-off holds at a constant. Those paths have more than 3.4 ns of setup and 0.18 ns of hold slack on every ASAP7 level (run record of the shift views). With the files as they stand, OpenSTA gives exactly the shift figures of sign-off on every level.

Resets and start-up
-------------------

Both resets must be applied at power-up, each for at least its minimum length (8 ``core_clk`` cycles and 4 ``hclk`` cycles). They may be applied and released in any order, and ``hclk`` need not run during the core reset. ``hresetn`` must be asserted and released synchronously to ``hclk``, as AHB-Lite requires. Until software commits an enabled set, the pending set is the core reset's disabled set, ``chip_data`` stays 0 and no result appears. The interface guide (Interface, Resets) gives what each reset does alone. After both are released, software configures the block:

1. Write the staged registers (polynomials, seeds, delays, outer codes, code length, range gate, ``CTRL.ENABLE``).
2. Write ``COMMIT`` and check that the response is OKAY. The fabric side refuses every ``COMMIT`` (ERROR, ``REFUSED`` set) until the second ``hclk`` edge after the core has left its reset, and ``BUSY`` does not show it, so write ``COMMIT`` again if it is refused then.
3. Poll ``STATUS`` until ``BUSY`` is clear.
4. Pulse ``frame_start``. The set takes effect at this frame.

Software must commit again after every core reset, because the core reset clears the pending and active sets. No register shows a core reset, so the chip's reset control must tell software of one. The results of a frame arrive on the result stream without any register access.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - ASAP7
     - IHP
   * - Slow, setup and hold
     - SS, 0.63 V, 100 C
     - slow, 1.08 V, 125 C
   * - Fast, hold
     - FF, 0.77 V, 0 C
     - fast, 1.32 V, -40 C

Both corners are timed with 5% on-chip variation on cells and nets, early and late. The kit's extraction rules hold one process corner. Sign-off times the IHP slow corner with that capacitance raised by 12% and the fast corner with it lowered by 12%, and the two SPEF files of the hand-off carry the same scale (``*C_UNIT 1.12 PF`` and ``0.88 PF``). On ASAP7 both files are the same. Read the SPEF of each corner with that corner (``read_spef -corner``). The sign-off runs also time a typical corner, which the hand-off does not model.
