Release 1.5.1: second tap changes, the grade's utilization and full scan on ASAP7
===============================================================================

Release 1.5 still lost a completed period when a second tap change came before the first one's switch, its 250 MHz grade ended above the utilization check, and on ASAP7 the two core-reset flops stayed out of the scan chains. This record gives each cause, the change and the runs that show it. C1 and C2 are runs of the testbench, X1 to X8 trials of the grade's clock tree and global route on the placement of run K13, Y1 to Y7 trials of the grade's whole layout on the mended netlist, Z1 and Z2 the development layouts of ``pmcw_asap7`` with the scan mux, K14 a clean-checkout ``make signoff`` that the floorplan stop halted, and K15 the clean-checkout ``make signoff`` of the release.

A second tap change before the switch
-------------------------------------

In the chip history of release 1.5 a tap change that arrived while a switch was still pending switched the window to the new offset at once, dropped the armed dump and cleared the period-start plane, whatever the offsets. At ``L = 133``, both delays 22, a frame with gate 41 on a period boundary of a frame with gate 40 and a frame with gate 40 again 20 to 30 cycles later therefore lost the period that ended on the first frame start, although none of its samples is a sample of the second frame's window.

A tap change that arrives while a switch is pending now takes its own wait from the offset still in force. When the pending switch comes no later than this change's own would (the pending count, less one, is at most its wait), the count runs on with its armed dump, and the window takes the new offset when the count ends, so the period before the first change is dumped with its own sums, as after a single change. Otherwise the dump is dropped and the count starts again from the new wait. A period is then lost only where its dump would come after the new frame's own switch, which needs a smaller new offset and fewer than 32 cycles between the changes. A kept dump and the new frame's first dump stay at least 64 cycles apart, so the readout's bound and its zero slack at ``NUM_BINS = 8`` and ``L = 128`` hold. The change adds a comparison of six bits to each transmitter and no flop.

The reference model follows the same rule, and its unit tests gain a held second change and a cancelled one whose new window opens first. The disable case now expects both transmitters to keep the period before two changes 30 cycles apart (before the switch of tx0 and in the cycle of the switch of tx1), and adds the failure as it was seen (gate 40 to 41 on a boundary and back to 40 thirty cycles later, ``L = 133``, delays 22) and a lowering of the offsets to 0 and 2 thirty cycles after a raise, which loses the period for tx0, whose last two samples are the new window's first, and keeps it for tx1, whose dump falls on the new window's first sample. 30 cycles is the least spacing that the three clock settings allow for a commit placed behind the frame start before.

C1 ran ``tests/run_bench.sh asap7`` on the patched copy (``build/fix``) with the new cases. With the chip history of release 1.5 the ``disable`` run fails, the first result out of step at core cycle 4,131, and the eight other runs pass. With the mended chip history all nine runs pass. C2 ran sign-off's bench, coverage and mutant checks on the patched copies of the release levels, the release 1.1 levels, the grade (at its own clocks) and the derivative (``make bench``, ``make bench-patched``): all pass, with the one surviving mutant of release 1.5 on each (``index_zero`` stuck at 0 in the frame control's start flag).

The 250 MHz grade's utilization
-------------------------------

On the mended netlist the grade ended at 64.24 % in run K13 against the check's 63.5 %. Its core is frozen at 62 % of the release netlist, and the mended netlist took 59.90 % of it at the floorplan in K13, so the layout's growth decides. After the clock tree, setup repair started from the enable path of the bank clock gate ``u_bank_gate``, which the tree clocks about 1.3 ns ahead of the registers that drive it (``-0.351 ns`` from ``u_frame_ctrl.drain_count[0]``), sized 945 cells in its first step and 4,073 in all, and rebuilt 620 cones of logic for two ends near the margin without gaining slack:

.. code-block:: text

          0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.351 |       -4.9 |     87 | u_bank_gate.u_cell/GATE
         1s |       0 |     945 |        0 |      0 |     0 |    +0.3% |   -0.005 |       -6.6 |     95 | u_bank_gate.u_cell/GATE
         2b |     382 |    2249 |      659 |      0 |    18 |    +0.8% |    0.210 |       -0.0 |      2 | ...addend_i\[7\]$_DFF_P_/D
         3r |     382 |    3275 |      659 |      0 |    24 |    +1.5% |    0.210 |       -0.0 |      2 | u_core_reset_sync.first$_DFF_P_/D

The X trials repeat the clock tree and global route stages of the grade on K13's placement, the Y trials the whole layout from the floorplan on the mended netlist. The flow is repeatable at four threads, so each figure differs from the one before by the setting alone.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cell area at global route (um2)
     - Utilization
   * - K13
     - release 1.5's settings
     - 802,660
     - 64.24 %
   * - X1
     - setup repair after the tree and at global route limited to the steps that change a few cells
     - 791,719
     - 63.36 %
   * - X2
     - setup repair without pin swaps and cone rebuilds
     - 799,392
     - 63.98 %
   * - X3
     - ``sg13g2_buf_2`` allowed in the clock tree (tree 18,888 um2 against 22,444)
     - 793,579
     - 63.51 %
   * - X4
     - X2 and X3
     - 792,294
     - 63.41 %
   * - X5
     - the gate's clock pin 1.2 ns early during placement repair (placement again)
     - 819,808
     - 65.61 %
   * - X6
     - X4 with a setup margin of 0.10 ns
     - 791,967
     - 63.38 %
   * - X7
     - X4 with a buffering pass ahead of the repair
     - 797,135
     - 63.80 %
   * - X8
     - X4 with a clock slew of 0.16 ns
     - 794,535
     - 63.59 %
   * - Y1
     - X4's settings on the mended netlist
     - 793,907
     - 63.54 %
   * - Y2
     - Y1 without setup repair at placement
     - 795,602
     - 63.68 %
   * - Y3
     - Y1 with scan twins at drive 1
     - 792,075
     - 63.39 %
   * - Y4
     - Y3 with placement that does not weigh timing
     - 810,267
     - 64.85 %
   * - Y5
     - Y3 with a setup margin of 0.12 ns
     - 793,961
     - 63.54 %
   * - Y6
     - Y3 with placement repair without pin swaps and cone rebuilds
     - 797,195
     - 63.80 %
   * - Y7
     - Y3 on a netlist synthesized for area
     - 792,450
     - 63.42 %

The grade now takes Y3's settings (``flow/ihp/pmcw_ihp_250.tcl``): leaves of ``sg13g2_buf_2`` in the clock tree, setup repair after the tree and at global route without pin swaps and cone rebuilds, and scan twins at drive 1, of which repair may size up what it needs. Y3 reached +0.21 ns of setup in the flow's timing at global route. X6 saved 327 um2 for 50 ps less margin and was not taken. X1 left the gate's path at -0.351 ns after the tree stage, where the repair of slew and load at global route buffered the long wire from the gate's enable logic. It ended 575 um2 below X4 on the same placement, but it needs an option of the layout tool that OpenROAD lacks, and the flow scripts keep to OpenROAD's commands. The other levels keep their settings.

Full scan on ASAP7
------------------

The fabric side's core-reset flops ``u_ahb_regs.core_ready[0]`` and ``[1]`` take an asynchronous reset from the ``core_rst_n`` pin. On ASAP7 the only such flop is ``DFFASRHQNx1``, which has no scan twin, so release 1.5 left the two plain and out of the chains and let the scan swap, the stitch and the floorplan check pass them by name. That missed the requirement of full scan.

The scan swap now puts a scan mux of three cells in front of ``D`` of each such flop: an ``INVx1`` of the data, a ``NOR2x1`` of ``scan_en`` and the inverted data, and an ``AO21x1`` of ``scan_en`` and the chain input with the NOR2's output. ``scan_en`` thus drives plain gate inputs alone, and no inverter joins its tree, which the stitch rebuilds from its loads. The cells are dont_touch, so repair keeps the mux whole, and the stitch frees them while it joins the chain. The floorplan check counts every register again: a scan flop, or a flop of the kit's mux pattern behind a whole mux whose two ``scan_en`` inputs trace to ``scan_en`` with the scan enables of the scan flops, and both core-reset flops must take a mux and keep ``core_rst_n`` on their reset. ``make fault-scan-mux`` takes the mux off one of them in a placed layout, and the check fails on it in ``scan_flops`` and ``core_reset_flops``.

The first layout with the mux (Z1) named each mux net as its instance, and the SPEF reader of the hand-off took ``scan_mux_1_hold:10``, a node of the net, for a pin of the instance, so Z1 was stopped. The nets now have names of their own. On the release ASAP7 layout of Z2 the floorplan check counts 7,538 scan flops and 2 flops with a scan mux of 7,540 registers, the scan shift simulation passes all eight chains (chain 7 on ``hclk`` holds 465 flops, two more than before), and sign-off passes every check, crossings and equivalence included, but the record of the figures, whose excepted endpoints fell from 924 to 922. The clean run records the figures anew.

Clean-checkout runs
-------------------

K14 was the clean-checkout ``make signoff`` of commit da05d0e with an empty HOME and the locked limits beside the clone. Synthesis drew the release 1.1 netlist with the scan mux at 59.03 % of the core (58.73 % in K13), and the floorplan stage stopped ``pmcw_asap7_eco1`` against its stop of 59.0 %, so the ASAP7 lane built neither that level nor the derivative:

.. code-block:: text

   floorplan: cells and taps 4782.82 um2 on a core of 8102.14 um2, 59.03 % against a limit of 59.0 %
   floorplan: FAIL the cells no longer fit the frozen outline

``pmcw_asap7`` gave SIGNOFF PASS in K14 (setup +58.8 ps, hold +10.4 ps at FF), and K14 was stopped during the sign-off runs of the IHP levels. The stop had been set at the aim of 63 % before the layout's growth (0.63 / 1.067). It now derives from the utilization check's bound of 63.5 %, 0.635 / 1.067 = 59.5 % (commit f1a3966), and ``pmcw_asap7_eco1`` then ended at 62.75 %.

K15 is the clean-checkout ``make signoff`` of commit f1a3966 with an empty HOME and the locked limits beside the clone. It ran its 97 steps in 98 minutes, and every level gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS pmcw_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pmcw_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pmcw_asap7_eco1: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pmcw_ihp_eco1: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pmcw_ihp_250: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS pmcw_asap7_8bin: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pmcw_asap7_8bin_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.5.1 in K15 against release 1.5 (K13)
   :header-rows: 1

   * - Level
     - Setup, slow corner
     - Hold, worst
     - Utilization (check)
     - Placed cells
   * - ``pmcw_asap7``
     - +58.8 ps (+68.4 ps)
     - +10.4 ps (+10.1 ps)
     - 62.12 % (62.33 %)
     - 27,888 (28,028)
   * - ``pmcw_ihp``
     - +1.138 ns (+0.852 ns)
     - +57.0 ps (+56.4 ps)
     - 62.54 % (62.25 %)
     - 38,668 (38,857)
   * - ``pmcw_asap7_eco1``
     - +53.2 ps (+63.8 ps)
     - +10.2 ps (+10.2 ps)
     - 62.75 % (62.39 %)
     - 28,368 (28,102)
   * - ``pmcw_ihp_eco1``
     - +1.036 ns (+0.919 ns)
     - +51.5 ps (+72.8 ps)
     - 62.56 % (62.46 %)
     - 39,008 (39,169)
   * - ``pmcw_ihp_250``
     - +0.042 ns (+0.097 ns)
     - +61.4 ps (+43.9 ps)
     - 63.39 % (64.24 %)
     - 40,448 (40,441)
   * - ``pmcw_asap7_8bin``
     - +48.5 ps (+55.1 ps)
     - +10.1 ps (+9.7 ps)
     - 63.45 % (63.50 %)
     - 36,586 (36,715)
   * - ``pmcw_asap7_8bin_eco2``
     - +48.5 ps (+55.1 ps)
     - +10.1 ps (+9.7 ps)
     - 63.45 % (63.50 %)
     - 36,586 (36,715)

The grade's utilization check passes at 63.39 %, the figure of trial Y3, with +42.5 ps of setup at sign-off against +0.21 ns in the flow at global route. Every ASAP7 level holds its two core-reset flops in chain 7, which is two flops longer than in K13 (465, 478 and 498 flops on ``pmcw_asap7``, ``pmcw_asap7_eco1`` and the derivative), and the scan shift simulation passes every chain of every level. ECO 2 took 27 gates, 24 of them spare gates from four groups and three inverters of the base, and the spare flop ``spare_north_strip_4_flop_0``, joined by 51 nets on M1 to M7, and sign-off's frozen table found no change of the derivative. The ASAP7 abstracts, the derivative's and the ECO 2 level's included, are byte-identical to release 1.5's, and the IHP abstracts equal release 1.5's but for the antenna figures of one scan output each (``scripts/lef_compare.py`` against K13's abstracts).

Of K15's own checks, 87 passed and 10 failed. Eight compare with committed tables: the parasitics checks of the seven levels, which compare with the worst slacks of release 1.5, and ``check-release-views``. Commit 6204b7f writes the tables from K15 and changes no input of any build stage, and the eight passed when run again in K15's clone at 6204b7f. The derivative's timing-model check failed in its flat timing:

.. code-block:: text

   view timing: 8 port delays hold the reference arrival as a number, the late one for input -max and output -min, ...
   view timing wrapper: build/viewchecks/pmcw_asap7_8bin/timing/numeric_slow.sdc still counts port delays from a register

The derivative's core reference register is now the spare flop ``spare_band_2_1_flop_1``, whose pin the hand-off constraints write without braces, and the flat timing matched only braced pins. Commit 1c71099 braces bare pin names first. No build stage reads the script, and the check passed when run again at 6204b7f. The grade's timing-model check fails, at K15 and when run again:

.. code-block:: text

   group                    corner  quantity  flat   model  difference  interpolation  slew    bound   tolerance  verdict
   hreadyout, hresp, hrdata slow    late      5.452  5.462  0.009       0.0018         0.0012  0.0031  0.0075     FAIL

The slow model's late arcs to ``hrdata[3]`` and ``hrdata[4]`` lie 9.6 and 9.4 ps above flat timing, the other 32 outputs of the group 2.4 to 4.7 ps above it, and every other group within 4 ps. The path to ``hrdata[4]`` runs from ``u_ahb_regs.data_index[5]`` through an AND2 that drives 0.074 pF to the output buffer, with 4.95 ns of slack. The cause was not found, and the tolerance, derived from the bounds of the tables, is left as it is, so the check stays a listed miss.

``make check-faults`` caught all 21 faults in K15's clone at 6204b7f, ``scan_mux_removed`` among them. A clean-clone rehearsal of CI at 6204b7f with an empty HOME passed all 35 steps in 18 minutes, and one at f1a3966, beside K15, passed all 35 in 20 minutes.
