Closure: the clean-checkout sign-off
====================================

Run K2 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 554ea53, with a copy of the specification's locked limits beside the clone, so that the lock was compared. It rebuilt both levels from the RTL to GDS side by side, the ASAP7 routing ECO and the hand-off views included, ran the sign-off command whole on each level with 4 threads, and then the project's own checks. It took 39 minutes. Commit 554ea53 is release 1.0.

.. code-block:: none

   PASS  lock         2 of 2 items passed
   PASS  goals        4 of 4 items passed          (die_area_um2 8506.99 and 1298293.92)
   SIGNOFF PASS pmcw_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pmcw_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   signoff: summary
     PASS  build pmcw_asap7 to GDS
     PASS  build pmcw_ihp to GDS
     PASS  sign-off run of pmcw_asap7
     PASS  sign-off run of pmcw_ihp
     PASS  check-scan-asap7, check-scan-ihp, check-reset-asap7, check-reset-ihp
     PASS  check-utilization-asap7, check-utilization-ihp, check-vt-share-asap7
     PASS  check-slice-asap7, check-slice-ihp, check-topmetal2-ihp
     N/A   flat timing across a hierarchy: both levels are flat blocks with no partitions
   signoff: 14 passed, 0 failed

The record check is not applicable in a run with ``--record``, which writes the figures into ``runs/signoff.csv`` instead of comparing them. The file as K2 wrote it is committed. The manifests of both hand-off folders record commit 554ea53 and a clean tree.

.. list-table:: Run K2
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP
   * - Setup, slow corner, functional
     - +64.4 ps
     - +1.099 ns
   * - Hold, fast corner, functional and shift
     - +10.1 ps
     - +58.1 ps
   * - Utilization
     - 61.78%
     - 61.92%
   * - Static drop at the workload
     - 2.26% (14.98 mW)
     - 0.33% (68.5 mW)
   * - Placed cells, without fill and taps
     - 27,916
     - 38,583
   * - SLVT share
     - 0%
     - no SLVT class
   * - DRC, routing, LVS
     - clean
     - clean

The sign-off DRC of ASAP7 runs its deck on 36 of the die's 96 windows. Two more draws on the layout of K2 (``signoff run signoff/pmcw_asap7.toml --only drc --seed 2`` and ``--seed 3``) passed as well.

Run K1 was the same command on commit 02fab29, before the density change and the wider stub search. It also gave SIGNOFF PASS on both levels with the lock compared and 14 of 14 steps passed (ASAP7 setup +61.0 ps, hold +10.0 ps; IHP as in run S1). Run E2 was the first whole ASAP7 sign-off of the hold-repairing ECO on a rebuilt database (SIGNOFF PASS, setup +61.0 ps, hold +9.96 ps), run from a working copy.

Hold on ASAP7
-------------

The routed layout of run E1 held +1.8 ps of hold at FF in both modes, against the flow's margin of 8 ps, which the flow repairs to before routing. The worst ends, read from the sign-off timing at FF, were:

.. list-table:: Run E1, fast corner, both modes
   :header-rows: 1

   * - Slack
     - Path
     - Class
   * - +1.8 ps
     - ``scan_in[4]`` to the first flop of chain 4 (``held_q[6]`` of a correlator)
     - port, scan input
   * - +5.8 ps
     - ``rx_valid`` to ``u_sample_pipe.input_valid``
     - port, receive input
   * - +8.7 ps
     - ``addend_q[2]`` of bin 3 to ``shadow_q[5]`` of bin 4, at ``SI``
     - scan shift into a neighbour
   * - +9.6 ps
     - ``u_readout.res_data`` bits, at ``SI``
     - scan shift into a neighbour

No synchronizer or shadow chain was among them. The flow repaired these paths on estimated wires before routing and checked them after routing with the router's own extraction, which gave the scan-input path 5.8 ps where an OpenROAD extraction of the same DEF, the one that sign-off makes, gave 1.6 ps (sign-off: 1.8 ps). The flow therefore never saw the miss. A second source of difference was the fast RVT SIMPLE library, which the kit ships in two releases. The flow read both, so the later one's delays were used, while sign-off reads the first. The flow now names each release.

The ECO stage now repairs hold on the routed database (``flow/common/eco_route.tcl``). It reads an OpenROAD extraction of the final DEF, in a session with the fast corner alone, reads each mode's constraints after the parasitics, and repairs to 10 ps only the ends below it, moving no other cell. The new buffers are legalized with every other cell locked, their nets are routed incrementally, and the stub search of the DRC ECO then runs on the new wires. ``make eco-asap7`` also times the result at each corner in a session of its own. In run K2 the stage found 10 ends under 10 ps (worst +3.9 ps, and the five worst, which it prints, are scan shifts into a neighbour), added 10 buffers and resized one cell.

.. list-table:: ASAP7, sign-off figures
   :header-rows: 1

   * - Run
     - Layout
     - Setup, SS
     - Hold, FF func
     - Hold, FF shift
   * - E1
     - density 0.70, DRC ECO alone
     - +61.0 ps
     - +1.8 ps
     - +1.8 ps
   * - E2
     - density 0.70, hold repair in the ECO
     - +61.0 ps
     - +10.0 ps
     - +10.0 ps
   * - K2
     - density 0.62, hold repair in the ECO
     - +64.4 ps
     - +10.1 ps
     - +10.1 ps

Every class reaches the margin. After the repair the worst ends at FF are scan shifts into a neighbour (``strip_chips[2]`` into ``code_chips[46]`` of the history, +10.1 ps) and the scan input ``scan_in[6]`` (+10.6 ps). Setup did not move.

Worst paths
-----------

``make record-paths-asap7`` and ``make record-paths-ihp`` time the signed-off layouts of K2 with K2's own parasitics, one corner and mode a session, and write the excerpts below (``build/LEVEL/records/excerpts``). They agree with the figures of K2 within 0.03 ps on ASAP7 and 0.4 ps on IHP at the excerpted paths. At the fast corner the setup figures differ by 10 to 40 ps, because the constraints pick the reference register for the port budgets anew in each timer. Those are not excerpted.

Setup, slow corner, functional mode. On both kits it is the accumulate loop of one correlator, from its own ``start`` through the clear and the 19-bit adder.

.. code-block:: none

   ASAP7  Startpoint: g_band[3].u_band.g_bin[5].g_tx[0].u_corr.start$_SDFF_PP0_
          Endpoint:   g_band[3].u_band.g_bin[5].g_tx[0].u_corr.acc_q[18]$_DFF_P_
    333.1 ^ ...u_corr.start$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     61.3  394.5 v .../QN
     24.7  419.2 ^ _41612_/Y (INVx1_ASAP7_75t_L)
     67.7  486.9 ^ rebuffer1660/Y (BUFx3_ASAP7_75t_L)
     44.8  531.7 ^ _41727_/Y (OR2x2_ASAP7_75t_L)
    ... 17 adder cells (FAx1, MAJx2, AOI21x1) ...
     46.4 1201.7 ^ _41780_/Y (XOR2x2_ASAP7_75t_L)      data arrival time 1201.7
   1286.5 ^ ...acc_q[18]/CLK, uncertainty -30.0, reconvergence +39.1, setup -29.6
           data required time 1266.0, slack 64.4 (MET)

   IHP    Startpoint: g_band[3].u_band.g_bin[2].g_tx[1].u_corr.start$_SDFF_PP0_
          Endpoint:   g_band[3].u_band.g_bin[2].g_tx[1].u_corr.acc_q[18]$_DFF_P_
    1.628 ^ ...u_corr.start$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    0.415 2.043 v .../Q
    0.213 2.256 ^ rebuffer6413/Y (sg13g2_inv_1)
    ... 23 adder cells (and2, nand2, a21oi, nor2) ...
    0.149 5.973 ^ _39144_/Y (sg13g2_xnor2_1)          data arrival time 5.973
    7.477 ^ ...acc_q[18]/CLK, uncertainty -0.181, reconvergence +0.108, setup -0.333
          data required time 7.071, slack 1.098 (MET)

On ASAP7 the cells take 862 ps of the path and the wires 6 ps, and the launch clock is 47 ps later than the capture clock, of which the reconvergence credit returns 39 ps. The path is limited by the cells of the loop. If it were short, the first step would be to drop the inverter and buffer behind ``start`` (92 ps together) by keeping ``start`` in the register in the polarity that the clear needs, since the scan flop has only an inverted output, and the next to let the setup repair upsize the full adders of the carry chain. On IHP the path has 18% of the period to spare.

Hold, fast corner. The worst path is the same in both modes on each kit.

.. code-block:: none

   ASAP7  u_chip_history.strip_chips[2]$_DFF_P_ to u_chip_history.g_tx[0].code_chips[46]$_SDFF_PP0_/SI
    148.0 ^ launch CLK, 39.2 clock to QN, 0.2 wire          arrival 187.4
    170.2 ^ capture CLK, uncertainty +8.0, reconvergence -6.6, hold +5.7   required 177.3
          slack 10.1 (MET)

   IHP    u_cfg_cdc.active_poly[27]$_SDFF_PP0_ to g_band[0]...g_bin[0].g_tx[0].u_corr.shadow_q[6]$_DFF_P_/SCD
    0.601 ^ launch CLK, 0.139 clock to Q                     arrival 0.740
    0.741 ^ capture CLK, uncertainty +0.050, reconvergence -0.013, hold -0.096   required 0.682
          slack 0.058 (MET)

Both are scan shifts into a neighbour with no cell between the flops, and the capture flop's clock arrives later than the launch flop's (22 ps on ASAP7, 140 ps on IHP). On ASAP7 the ECO repaired them to its margin. If they were short, the next step would be to stitch the chains so that each scan input comes from a flop of the same clock leaf, which takes the skew out of these paths.

The crossing bounds, slow corner, functional mode. Each ``set_max_delay`` group has one worst path:

.. list-table::
   :header-rows: 1

   * - Bound
     - Worst path
     - ASAP7
     - IHP
   * - ``core_rst_n``, one core period
     - ``core_rst_n`` through the input buffer into ``u_core_reset_sync.first``
     - +198.4 ps
     - +1.414 ns
   * - hclk to core_clk, one core period
     - ``u_ahb_regs.snapshot_last_index[0]`` through one NAND2 into ``u_cfg_cdc.pending_last_index[0]``
     - +802.4 ps
     - +4.728 ns
   * - core_clk to hclk, one core period
     - ``u_cfg_cdc.acknowledge`` through one inverter into ``u_cfg_cdc.u_acknowledge_sync.first``
     - +865.8 ps
     - +5.285 ns

.. code-block:: none

   ASAP7  core_rst_n (input port clocked by core_clk) to u_core_reset_sync.first$_DFF_P_/D
    400.0  742.3 ^ input external delay
     27.3  769.6 ^ input1109/Y (BUFx2_ASAP7_75t_R)
      0.2  769.8 ^ u_core_reset_sync.first$_DFF_P_/D
   1000.0 max_delay, setup -31.7, required 968.3, slack 198.4 (MET)

The reset bound is the tightest, because the port's input delay of 40% of the period counts from the reference register's arrival (342 ps on ASAP7) even though the bound ignores clock latency. The path itself is one buffer. If it were short, the first step would be to give ``core_rst_n`` no clock-referenced input delay, since the bound alone times it. The crossings of the configuration pass one gate and have most of the period to spare.

Exceptions and their reach
--------------------------

The same sessions count, per mode, the endpoints that each exception of the constraints covers, with the exception's own ``-from`` and ``-to``, and fail when one reaches a register outside its crossing. Both kits give the same counts in both modes and at every corner:

.. list-table:: Run K2, endpoints per mode
   :header-rows: 1

   * - Exception
     - Endpoints
     - Registers reached
     - Crossing of the specification
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``core_rst_n``
     - 1 and 1
     - ``u_core_reset_sync.first``
     - core reset synchronizer
   * - ``set_max_delay`` and ``set_false_path -hold`` from hclk to core_clk
     - 224 and 224
     - ``u_cfg_cdc.u_request_sync.first`` (1), ``pending_enable`` (1), ``pending_last_index`` (12), ``pending_gate`` (6), ``pending_poly`` (32), ``pending_seed`` (32), ``pending_delay`` (12), ``pending_outer`` (128), from ``u_ahb_regs.request`` and ``u_ahb_regs.snapshot_*`` alone
     - commit request, and the snapshot into the pending set
   * - ``set_max_delay`` and ``set_false_path -hold`` from core_clk to hclk
     - 1 and 1
     - ``u_cfg_cdc.u_acknowledge_sync.first``
     - acknowledge

The six exceptions cover 452 endpoints per mode, 904 over the two modes, which is the figure of ``runs/signoff.csv``. Nothing outside the crossings is reached. A copy of the constraints with the reset bound widened to ``-from [all_inputs]`` was refused (``make record-wide-asap7``):

.. code-block:: none

   record: FAIL exception 3 (set_max_delay -ignore_clock_latency -from [list [get_ports {core_clk}] [get_ports {core_rst_n}] [...) names no crossing of the specification
   record: FAIL 27 exception reaches lie outside the crossings of the specification
   record wide: PASS the widened exception was refused

Placement density
-----------------

Run D1 (its own record) read the placed density against the strips. At the old density of 0.70 the bands were packed to 72 to 76% after global route while the west halves of the south and north strips stayed under 20%, because the movable cells need only half of the free area and the placer fills each bin up to the target. Resizing the strips to their measured logic did not change that. Placing at 0.62, the utilization target, moves the whitespace into the bands and the logic into the strips:

.. list-table:: Before and after, ASAP7 (IHP)
   :header-rows: 1

   * - Figure
     - Density 0.70
     - Density 0.62
   * - Band bins at 80% or more, after global route
     - 70 of 220 (88)
     - 11 of 220 (14)
   * - Hold or repair buffers in such bins
     - 391 of 1,299 (851 of 2,650)
     - 57 of 1,230 (118 of 2,617)
   * - Global-route overflow
     - 1 edge (0)
     - 0 (0)
   * - Sign-off setup
     - +61.0 ps, run E2 (+1.067 ns, run S1)
     - +64.4 ps, run K2 (+1.099 ns)
   * - Sign-off hold at the fast corner
     - +10.0 ps, run E2 (+54.8 ps)
     - +10.1 ps, run K2 (+58.1 ps)
   * - Static drop at the workload
     - 2.17% (0.33%)
     - 2.26% (0.33%)

The ASAP7 drop grew by 0.09 points with the 4% of extra wire, within its limit of 3%. The empty areas at 0.70 were not intended: the strips are sized near their own logic, which at 62% would fill 72% of the south strip and 64% of the north strip, and that logic was simply pulled east.

Other findings
--------------

No file outside ``tools/`` names one of the four tools. The equivalence targets are now ``equivalence-asap7`` and ``equivalence-ihp``, with ``EQUIVALENCE_STAGE``, defined in ``tools/synth.mk``. The own checks, the final equivalence stage and the hand-off read the signed-off database of each level (ASAP7 after the ECO). The README's SLVT row says that IHP has no SLVT class, and every figure there names run K2.

Not checked
-----------

The ASAP7 DRC ran on three draws of 36 windows each, not on the whole die. The hand-off views other than the GDS and the netlist are not read by the sign-off command (see the record of the hand-off views).
