Release 1.1 ECO: outer code length
==================================

Release 1.1 makes the outer code length programmable (``OUTER_LENGTH``, see the interface guide) as a functional ECO on the layouts that release 1.0.1 was signed off on. The release RTL, bench, model and layout scripts stay as they are, and ``make`` still rebuilds the release databases. The RTL change, the model change and the bench change are patches in ``eco/``, which ``make eco-source`` applies to a copy in ``build/eco1``. The levels ``pmcw_asap7_eco1`` and ``pmcw_ihp_eco1`` sign off the ECO databases against the same locked limits as the release levels.

The figures below come from run F2, the sign-off runs of both ECO levels on the layouts that the ECO stage of commit 86fa6a5 built from the release databases of run K3, with the patched bench (run F1 was the same sign-off before the bench patch was in). Runs K4 and K6, the clean-checkout ``make signoff`` of commits 61eddfd and fd3dffe, rebuilt all four levels from nothing and gave the same figures. Run K6 passed all 40 steps: four builds, four sign-off runs with SIGNOFF PASS, and 32 own checks (see the run table).

How the cell-level change was derived
-------------------------------------

The patch touches three units (``pmcw_ahb_regs``, ``pmcw_cfg_cdc`` and ``pmcw_frame_ctrl``) and the wiring of ``pmcw_top``, which carries the three new buses between them. Synthesis of the patched copy with the release settings keeps every release register under its name and adds exactly the 31 registers of the plan: ``outer_length[6:0]``, ``snapshot_outer_last[5:0]``, ``pending_outer_last[5:0]``, ``active_outer_last[5:0]`` and ``period_next[5:0]``. The configuration carries ``M - 1`` in 6 bits, as it carries ``L - 1``.

The ECO keeps the release logic in place. Each register or output whose next state the patch changes gets a new next state, written in ``eco/pmcw_eco1_logic.sv`` as a function of its old next state in the release netlist, of the new registers and of the registers and port buffers around it:

* ``write_phase``, ``read_phase``, ``hresp`` and ``hreadyout`` serve 0x18 instead of answering ERROR, ``commit_phase``, ``refused`` and ``cut`` refuse a commit whose staged ``M`` is illegal, and ``hrdata[6:0]`` ORs in the field at the input of its port buffer (the release reads 0 at 0x18).
* ``period_index`` takes ``period_next`` at a period step, and ``outer_chips[0]`` of each transmitter takes the outer bit of a split word's second chip from a new 64-way select driven by ``period_next``, so the select starts at flops as the plan asks.
* The new registers get their own next states.

The step and the split are decoded again from the frame control's registers (``chip_index``, ``last_index``, ``second_last_index``, ``active_enable``, ``frame_start_reg``) and the reset synchronizer, because the old next states pass the core reset's buffer tree and arrive late. The old next state passes only the last select. The ECO logic is synthesized with the release libraries and exclusions for each kit's flop polarity (ASAP7's scan flops offer only QN), and the stage places its cells as they come.

The ECO stage (``flow/common/eco1_insert.tcl`` with ``flow/asap7/eco1.tcl`` or ``flow/ihp/eco1.tcl``, then ``flow/common/eco1_repair.tcl``) reads the release's final routed database and finds every object by query: the registers by the release synthesis record, the port buffers by their ports, and the clock, scan enable and tie nets by the flops of each register set. It then:

#. creates the new registers as scan flops (the master of their set's flops) and the ECO logic cells, and moves the 53 changed pins onto the new nets;
#. places each new cell at the mean of the pins around it, takes the fill out, legalizes the new cells with every release cell locked, and puts back every fill cell that no new cell overlaps, so no start cell moves;
#. joins each new flop to the clock net of its own register set: the staged registers ``hclk``, the snapshot ``snapshot_clk``, the pending and active sets ``pending_clk`` and ``active_clk``, and ``period_next`` the net of ``period_index``. On ASAP7 each flop joins the leaf of its nearest set flop. On IHP every leaf of the five sets already drives the kit's fanout of 8, so each set's new flops hang from a new leaf buffer, a copy of the nearest set leaf buffer on the same parent net;
#. stitches each new flop into the chain of its nearest set flop, just before that flop, with the same scan enable, so the fabric-clock flops join the fabric chain. On IHP each set's reset pins get a tie cell of their own, within the tie cell's fanout of 8;
#. routes the changed nets incrementally, with the grid cut blockages of the detailed route stage, and stops on any violation that the router leaves;
#. extracts the wires with OpenROAD, repairs slew, then hold in both modes and setup at the ends that miss, with every release cell kept as it is, routes again, runs the release's pin stub rounds on ASAP7, refills, and writes the DEF, the netlist, the chain files and the GDS.

``build/LEVEL_eco1/eco/reports/start_cells.txt`` lists the start cells that the stage removed (fill) or resized, by class.

Proof
-----

The equivalence checker proves the ECO netlist equal to the patched RTL on both kits (``make equivalence-asap7-eco1 EQUIVALENCE_STAGE=final`` and ``equivalence-ihp-eco1``, verdict EQUIVALENT, with ``scan_en`` held at 0 and the clock gates proved as enables). Sign-off's ``equiv`` check compares the ECO netlist with the synthesis of the patched copy and its ``rtl`` check with the patched RTL, and both passed in runs F1, F2, K4 and K6. The crossing check passed with the release's entries: the new snapshot bits are named ``snapshot_*``, so the existing qualified crossing covers them.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - ASAP7
     - IHP
   * - New flops (scan flops)
     - 31
     - 31
   * - ECO logic cells
     - 290
     - 349
   * - New tie cells
     - 0
     - 5
   * - New leaf clock buffers
     - 0
     - 5
   * - Repair cells
     - 0
     - 13
   * - Cells added (sign-off's ``cells_added``)
     - 321
     - 403
   * - Start cells moved, removed or resized
     - 0
     - 0
   * - Start fill cells that gave way
     - 424
     - 684
   * - Nets rerouted (sign-off's ``nets_rerouted``)
     - 1,392
     - 913

The ECO logic is larger than the plan's few tens of gates. Most of it is the two new 64-way selects of the outer bit, which the plan's fix of E1 requires, and the two 12-bit word decodes that keep the step off the reset tree. Sign-off's placement check leaves fill out, so the fill that gave way is listed by the stage but counted by no check. The rerouted nets are the nets that the ECO joined or cut (569 on ASAP7, 648 on IHP) and the neighbours that the router ripped up beside them.

.. image:: pmcw_asap7_eco1_cells.png
   :alt: ASAP7 layout with the ECO's cells marked

.. image:: pmcw_ihp_eco1_cells.png
   :alt: IHP layout with the ECO's cells marked

The pictures mark the ECO logic, the repair cells, the leaf buffers, the tie cells and the new flops (``make runs/pmcw_asap7_eco1_cells.png`` and ``runs/pmcw_ihp_eco1_cells.png``). The logic sits beside the AHB slave, the configuration and the frame control, and a few gates stand halfway between the snapshot and the pending set, which they join.

Frozen figures and size goals
-----------------------------

Each ECO level has a ``[frozen]`` table whose start is the release's final DEF and whose keep list is ports, pins, pin order, outline, placement and clock tree. The exceptions name only the 31 new flops, which are new sinks of their sets' clock nets, and on IHP the five new leaf buffers. The ECO's other cells are new, and sign-off counts a new cell as no change of the start layout. ``frozen`` passed with no change of ports, pins, pin order, outline or placement in runs F1, F2, K4 and K6.

The size goals were set from the plan and the ECO logic netlist before the layout run: cells added at most the 31 flops, the ECO logic netlist (290 and 349 cells), the tie cells and leaf buffers (IHP) and one repair buffer for each new flop and each of the 53 moved pins (405 and 474), no start cell moved, removed or resized, and at most 2,400 nets rerouted (about 600 nets with new pins and up to three neighbours ripped up for each). All goals passed.

Timing and power
----------------

.. list-table:: Sign-off figures of release 1.0.1 (run K3) and the ECO level (run F2)
   :header-rows: 1

   * - Figure
     - ASAP7 release
     - ASAP7 ECO
     - IHP release
     - IHP ECO
   * - Setup, functional, slow
     - +64.4 ps
     - +58.6 ps
     - +1.099 ns
     - +0.773 ns
   * - Setup, functional, typical
     - +326.0 ps
     - +326.2 ps
     - +2.244 ns
     - +2.243 ns
   * - Setup, functional, fast
     - +388.5 ps
     - +388.2 ps
     - +2.568 ns
     - +2.569 ns
   * - Setup, shift, slow
     - +3,956 ps
     - +3,876 ps
     - +15.433 ns
     - +14.440 ns
   * - Hold, functional, fast
     - +10.1 ps
     - +10.1 ps
     - +58.1 ps
     - +58.5 ps
   * - Hold, shift, fast
     - +10.1 ps
     - +10.1 ps
     - +58.1 ps
     - +58.6 ps
   * - Hold, functional, slow
     - +30.3 ps
     - +30.3 ps
     - +283.5 ps
     - +283.5 ps
   * - Power at the workload
     - 14.985 mW
     - 15.007 mW
     - 68.476 mW
     - 68.601 mW
   * - Static IR drop
     - 2.26%
     - 2.26%
     - 0.33%
     - 0.33%
   * - Utilization
     - 61.78%
     - 62.31%
     - 61.92%
     - 62.38%

The ECO's worst setup paths run through the last select of an old next state. On ASAP7 it is the core reset's path from ``u_core_reset_sync.q`` through the reset tree into ``period_index[4]`` (+58.6 ps), which the select of ``period_next`` now ends. The release's worst path, the accumulate loop at +64.4 ps, is unchanged. On IHP it is the release's path from ``period_index`` through the outer select of the first chip into ``outer_chips[0]`` (+0.773 ns), which now passes the two gates of the split word's select. Those gates stand about 300 um from the history column, where the ECO logic landed beside the configuration, and the path lost 0.33 ns. The new 64-way select from ``period_next`` into ``outer_chips[0]`` keeps +398 ps at SS on ASAP7 and +1.63 ns at the slow corner on IHP (the ECO stage's own extraction of the F2 layouts), so the plan's concern (E1) does not arise.

Hand-off views
--------------

The views of release 1.1 come from the ECO databases (``make handoff``), and all three view checks passed on both kits on the views of run F2 and in run K6. The netlist, the SPEF of each RC corner and the stand-alone constraints give the worst slacks of run F2 within 1 ps, with every loaded net annotated. The largest difference is again the ASAP7 shift setup at SS, 0.86 ps, where the stand-alone file names another reference register (integration notes, Scan). The timing models agree with flat timing at every port group within the tolerances of release 1.0.1 (3 ps and 7 ps), and the abstract routes in the harness die with no violation.

The ASAP7 abstract is byte-identical to release 1.0.1's. The IHP abstract differs only in the antenna figures of ``hrdata[0]``, ``hrdata[5]``, ``hrdata[10]`` and ``hwdata[0]``, whose nets the router rerouted beside the ECO's wires. The port tables of the models move most at the AHB-Lite ports, whose paths now pass the decode and legality logic of the register (integration notes, Release 1.1).

What failed on the way
----------------------

* The first ECO logic found the period step by comparing the old next state of ``period_index`` with its value. That next state passes the core reset's buffer tree and arrives about 1.14 ns after the edge at SS, so ``period_next`` missed setup by 210 ps on ASAP7. The step and the split are now decoded from the frame control's registers.
* The first build read the AHB inputs from the port nets instead of behind their port buffers, and sign-off's electrical check failed on 21 ports (``port_buffers``). The stage now takes the net behind each port's buffer and stops if a port has any other load.
* On IHP all 31 new flops joined existing leaves, and eight leaves then drove up to 15 flops against the kit's fanout of 8. The new leaf buffers fixed it.
* On ASAP7 a hold buffer that the repair put beside the east edge at (113.65, 40.09) could not be routed ("more nets than tracks"), and the stage wrote the open net, which sign-off's LVS and parasitics checks found. The stage now stops when the router leaves a violation, and the repair aims at the flow's hold margin of 8 ps instead of the 10 ps of the release's routing ECO. The release end that led to the buffer (``u_ahb_regs.seed[13]``) keeps 9.6 ps on the ECO's extraction, and sign-off's worst hold is +10.1 ps as in release 1.0.1.
* The ECO levels' power run first named the workload without its case folder, which sign-off refused.
* The clean-checkout run K4 (commit 61eddfd) gave SIGNOFF PASS on all four levels with the figures of runs K3 and F2, but 16 of its 40 steps failed. The ECO levels' chain files were written only by their scan check, which ran after the hand-off had tried to gather them, so both ECO levels' views and their six view checks failed. The scan shift simulation and the four-state reset check of all four levels failed too, because they read the kit's files through ``FLOW_HOME`` (and the IHP reset check through ``PDK_ROOT``), which make did not pass to its recipes, and run K4 started from an empty environment. The ECO stage now writes the chain files, and make exports both variables. In the clone of run K4 with that fix, the views of both ECO levels were built and every failed step passed: the scan and reset checks of all four levels and the six view checks of the ECO levels.

Not checked: the ECO logic netlist is proved only as part of the ECO netlist, and no test drives the ECO logic alone.
