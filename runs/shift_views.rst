Shift-mode views on ASAP7 (release 1.4.1)
==========================================

In run K10 (release 1.4) the check of the hand-off parasitics failed the shift mode of the derivative and of the ECO 2 level, and on every ASAP7 level the shift files left more than 10,000 endpoints unconstrained in OpenSTA, a fault that the check did not count. This record gives the cause at the clock gate, the change of the stand-alone shift files, and the figures of the four ASAP7 levels before and after. The "before" figures are those of run H1, a development ``make signoff`` of commit 950d30b, whose flow is release 1.4's: its derivative's views gave K10's failing figures to the thousandth of a ps. The "after" figures come from the new shift files written on H1's layouts and read by the new check (run H2), and run K11 repeats the check from a clean checkout.

Cause at the clock gate
-----------------------

The kit's ``ICGx1_ASAP7_75t_R`` has three timing groups from ``CLK`` to ``GCLK`` (sequential Liberty of each corner, cell ``ICGx1_ASAP7_75t_R``, pin ``GCLK``):

.. code-block:: text

   timing () { related_pin : "CLK"; timing_type : combinational_fall; when : "(ENA) + (!ENA * SE)"; cell_fall ... }
   timing () { related_pin : "CLK"; timing_type : combinational_fall; when : "(!ENA * !SE)"; cell_fall ... }
   timing () { related_pin : "CLK"; timing_sense : positive_unate; cell_rise ... cell_fall ... }

Only the third group, which has no ``when``, carries the rising edge. OpenSTA takes a group without a condition beside conditional groups of the same pins for the default arc, which holds only where no condition is true. With ``scan_en`` held at 1 the first condition is true on every gate, so the default arc is disabled and only a fall arc is left. OpenSTA's own report of the arcs of a gate with the shift constraints (``report_edges`` on ``g_band[0].u_band.g_chain[0].u_shadow_gate.u_cell``, slow corner):

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 24.20:26.63
     v -> v 23.84:25.91
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 23.84:25.91
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 23.62:25.64

The registers behind the gates are clocked on the rising edge, so they get no clock, and ``check_setup`` finds 10,189 endpoints unconstrained on ``pmcw_asap7``. The procedure that picks the reference register of the port budgets then averages the other registers alone and picks another register than sign-off. In release 1.3 the worst shift paths of every level ended at free registers, so the worst slacks agreed within 1 ps. With the spare flops stitched into the chains of release 1.4, the worst shift hold ends at ``u_cfg_cdc.pending_outer[115]``, behind the pending gate, and the check failed.

Sign-off reads a copy of the kit's sequential Liberty in its work folder, and that copy has no ``when`` on the first fall group (a ``diff`` of the copy of the RVT library at SS against the kit's file shows that line alone, taken out of each of the library's ten clock gate cells). No condition of the copy is true with ``SE`` at 1, so the default arc stays enabled and sign-off times every register behind the gates. A chip team reads the kit's Liberty as it ships, so the views must work with it unchanged.

Change
------

The hand-off step (``flow/common/handoff_sdc.tcl``, with ``flow/common/handoff_scan_enable.tcl``) writes the constant of ``scan_en`` on the loads of its buffer tree other than the clock gates' test enables: the ``SE`` pins of the 7,504 scan flops of ``pmcw_asap7`` and ``pmcw_asap7_eco1`` and of the 9,452 of the derivative and the ECO 2 level. The 12 test enables stay free, the gates' conditions are then unknown, and OpenSTA keeps the default arc. The step places the constant in the same way before it measures the clock arrival, so the reference register of each port budget is picked among all registers. The committed constraints keep the constant on ``scan_en``. They are read by the layout flow, whose shift-mode hold repair they steer, and release 1.4.1 changes no layout but ECO 2's, so they stay as they are. On IHP the gate's arcs have no such condition, and the files stay as they were.

The views now also time ``scan_en`` into the 12 test enables, which sign-off holds at a constant. The check of the hand-off parasitics prints those paths with their slack and leaves them out of the worst slacks that it compares with sign-off. It now also fails when the views leave any endpoint unconstrained, because sign-off's constrained check passes only when none is, and ``make fault-view-unconstrained`` (in ``make check-faults``) shows it failing on copies of the shift files that hold ``scan_en`` at the port again.

Figures
-------

Shift mode of the views against sign-off (ps), and the endpoints that OpenSTA leaves unconstrained in the shift files of each corner. The sign-off figures are those of the committed tables that the check reads (runs K2, F1, R2 and M2). H1's sign-off runs of ``pmcw_asap7`` and of release 1.4's ECO 2 level gave them again, to the picosecond's thousandth, before H1 was stopped to free the machine for run K11.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Sign-off
     - Views before (H1)
     - Views after (H2)
   * - ``pmcw_asap7``
     - setup SS / FF
     - 3,956.012 / 4,341.892
     - 3,955.724 / 4,342.385
     - 3,956.012 / 4,341.892
   * -
     - hold SS / FF
     - 30.273 / 10.088
     - 30.273 / 10.088
     - 30.273 / 10.088
   * -
     - unconstrained SS / FF
     - 0 / 0
     - 10,189 / 10,189
     - 0 / 0
   * - ``pmcw_asap7_eco1``
     - setup SS / FF
     - 3,876.170 / 4,300.508
     - 3,875.315 / 4,300.041
     - 3,876.170 / 4,300.508
   * -
     - hold SS / FF
     - 30.283 / 10.088
     - 30.283 / 10.088
     - 30.283 / 10.088
   * -
     - unconstrained SS / FF
     - 0 / 0
     - 10,207 / 10,207
     - 0 / 0
   * - ``pmcw_asap7_8bin``
     - setup SS / FF
     - 4,015.889 / 4,363.597
     - 4,018.097 / 4,365.556
     - 4,015.889 / 4,363.597
   * -
     - hold SS / FF
     - 28.407 / 10.072
     - 32.660 / 9.658
     - 28.407 / 10.072
   * -
     - unconstrained SS / FF
     - 0 / 0
     - 13,241 / 13,241
     - 0 / 0
   * - ``pmcw_asap7_8bin_eco2`` (release 1.4's layout)
     - setup SS / FF
     - 3,891.025 / 4,306.251
     - 3,893.199 / 4,308.205
     - 3,891.025 / 4,306.251
   * -
     - hold SS / FF
     - 28.625 / 10.072
     - 32.639 / 9.608
     - 28.625 / 10.072
   * -
     - unconstrained SS / FF
     - 0 / 0
     - 13,241 / 13,241
     - 0 / 0

Every difference after the change is below 0.001 ps. On the ECO 2 layout of run M3 (run record of release 1.4), the new files give sign-off's shift figures exactly as well: setup +3,891.375 ps at SS and +4,306.285 ps at FF, hold +27.020 ps and +9.706 ps, and no endpoint unconstrained. The functional mode was exact before and is unchanged. The paths from ``scan_en`` into the test enables, which the views alone time, have at least +3,430.4 ps of setup at SS and +186.6 ps of hold at FF on every level (``u_cfg_cdc.u_active_gate.u_cell/SE`` is the worst for setup).

The reference registers of the shift files now equal sign-off's: on ``pmcw_asap7`` at SS, sign-off's constraints as read (``effective.sdc`` of its shift run in H1) count the ``core_clk`` budgets from ``g_band[3].u_band.g_bin[4].g_tx[0].u_corr.acc_q[3]$_DFF_P_/CLK`` and the ``hclk`` budgets from ``u_ahb_regs.commit_phase$_SDFF_PP0_/CLK``, as the new file does, where release 1.4's file named ``u_chip_history.g_tx[0].code_chips[63]$_SDFF_PP0_/CLK`` and ``u_ahb_regs.outer[31]$_SDFFE_PP0P_/CLK``. The readback of the stand-alone files against the committed constraints (``compare.txt`` of the hand-off) passes with differences of 0.000 ps.

Run K11
-------

K11 was ``make signoff`` in a fresh clone of commit 1477f88 with the locked limits beside it, started with an empty HOME. It built the seven levels in 48 minutes, signed them off in three lanes, and ran the own checks four at a time, in 101 minutes in all. All seven levels gave SIGNOFF PASS, and all 96 steps passed:

.. code-block:: text

   PASS  view-parasitics-asap7
   PASS  view-parasitics-asap7-eco1
   PASS  view-parasitics-asap7-8bin
   PASS  view-parasitics-asap7-8bin-eco2
   PASS  check-release-views
   signoff: 96 passed, 0 failed

The shift figures of the views equal the H2 figures above on the first three ASAP7 levels, and those of the ECO 2 layout of M3 on the fourth, with no endpoint unconstrained at either corner. ``make check-release-views`` found the two shift files of each of ``pmcw_asap7``, ``pmcw_asap7_eco1`` and ``pmcw_asap7_8bin`` changed and every other view of those levels and of the three IHP levels equal to release 1.4's tables. For all four ASAP7 levels at both corners, the reference registers of the stand-alone shift files are those of sign-off's constraints as read in K11. The derivative's routed DEF equals H1's, and the ECO 2 level's equals M3's.

``make check-faults`` in the K11 clone afterwards caught all 19 faults, ``view_case_at_port`` among them.

The hand-off manifest of ``pmcw_ihp_250`` records one uncommitted change, ``runs/pmcw_asap7_8bin_routed.png``, which the derivative's build was writing again in the other lane at that moment. The picture came out equal to the committed one, and the manifest is not one of the compared views.

Not done
--------

The layout flow's own shift-mode hold repair still reads the committed constraints with ``scan_en`` held at the port, so it does not see the registers behind the clock gates. Sign-off times them, and their worst shift hold (+10.1 ps at FF) is that of the functional mode, so no layout needed more repair. Changing the flow's constraints would change every ASAP7 layout and was left out of this release.
