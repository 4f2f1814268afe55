Release 1.5.2: the period before a lowered offset, and the models' clock-to-output tables
==========================================================================================

Release 1.5.1 still lost a completed period when a second tap change came before the switch of a first change that had lowered the offset, and the slow model of the 250 MHz grade gave two ``hrdata`` arcs 9.4 and 9.6 ps later than flat timing, above the check's tolerance of 7.5 ps. This record gives each cause, the change and the runs that show it. C3 and C4 are runs of the testbench, I1 the study of the timing models on the views of run K15, G1 to G9 trials of the grade's layout, E3 a trial of the routing ECO, K16 a clean-checkout ``make signoff`` that was stopped, and K17 the clean-checkout ``make signoff`` of the release.

The period before a lowered offset
----------------------------------

A tap change that lowers a transmitter's offset on a period boundary arms no dump, because the new frame's window opens while the old period still has samples to take. Release 1.5.1 kept a pending switch at a second tap change whenever that switch came no later than the second change's own, and so kept the first change's switch at ``N = W + floor(o' / 2)`` with nothing armed. The second frame's window then opened at its own switch, the first frame's window never opened, and yet the period that ended on the first frame start was lost. At ``L = 128``, both delays 22, gate 40 lowered to 39 on a boundary and set back to 40 in the cycle of the switch, that period held the samples of chip times 2,690 to 2,817 and its dump was due at chip time 2,818, while the second frame's window opened at chip time 2,862.

A lowering change on a boundary now marks the old period as held. A second change before the switch reloads the counter with the cycles left until ``ceil(o / 2)`` cycles after the first frame's first word, when that comes no later than the second change's own switch, and arms the dump. The window keeps ``o`` until the period's last sample, dumps it at chip time ``2W + o`` through the existing dump path, and switches to the new offset. The reload is the pending count less one, plus ``ceil(o / 2)``, less ``floor(o' / 2)``, with ``o'`` read from the active offset, which the frame start changes only at the end of that cycle. Otherwise the rules of release 1.5.1 apply. A period is lost only where its dump would come after the new frame's own switch, which needs a smaller new offset and fewer than 32 cycles between the changes. A kept dump and the new frame's first dump are at least one period apart, so the readout's bound and its zero slack at ``NUM_BINS = 8`` and ``L = 128`` hold. The change adds one flop per transmitter (18 for the handover) and a six-bit sum and comparison.

The model follows the same rule, with two unit tests: the period kept at an even and an odd old offset, and lost where its dump would come after the new switch. The disable case adds the failure as it was seen (gate 40 to 39 on a boundary and back to 40 thirty cycles later, in the cycle of the switch, ``L = 128``, delays 22) and a lowering to gate 38 followed by offsets 1 and 2 thirty cycles later, which loses the period for tx0, whose dump would come one cycle after its new switch, and keeps it for tx1, whose dump falls on its new window's first sample.

C3 ran ``tests/run_bench.sh`` at the clocks of both kits on the patched copy (``build/fix``) with the new cases. With the chip history of release 1.5.1 the ``disable`` run fails at both (first result out of step at core cycle 5,699 at 1.0 ns and 5,692 at 6.024 ns), and the eight other runs pass. With the mended chip history all nine runs pass at both. C4 ran sign-off's bench, coverage and mutant checks on the patched copies of the release levels, the release 1.1 levels, the grade and the derivative (``make bench``, ``make bench-patched``): all pass. A second mutant now survives on every level that runs mutants:

.. code-block:: text

   note: survivor 109 (control): pmcw_chip_history.sv:126: bit 0 of a constant inverted in
         'end else if (tap_change[t] & switch_held) begin', in the logic of u_chip_history.g_tx[1].dump_held

It leaves the held mark set after the reload. The mark is read only at a tap change and cleared at the switch, so the mutant acts only at a third tap change before the reloaded switch, that is three frame starts within ``ceil(o / 2)``, at most 32, core cycles of the first, with two commits accepted between them. The first frame must start before the first commit's copy, which can come as soon as that commit's data phase ends, and the third after the second commit's copy, which can come as late as 4 ``hclk`` cycles after its data phase. The second commit's data phase may start only once ``BUSY`` is clear, which the interface guide assures 8 ``hclk`` cycles after the first one's. The third frame start therefore comes at least 13 ``hclk`` cycles after the first: about 52 core cycles at the ASAP7 clocks, 43 at the IHP clocks and 65 at the grade's, all above 32. The testbench places bus accesses and frame starts at fixed cycles, so no case can reach the mutant within the guide's bounds, and no test kills it. A system that polls ``BUSY`` could come closer, because the block clears it sooner than the guide's bound. It is listed as open.

The clock-to-output tables of the timing models
-----------------------------------------------

I1 timed the hand-off views of run K15 at the table points of the models. In one session with the model's constraints, the derates unset, the clock's transition 0 and no load on the port, the timer gives 5.002045 ns (rise) and 5.065188 ns (fall) at ``hrdata[4]`` of the grade at the slow corner, and the model writer in the same session writes 5.011100 and 5.074510 ns. The offset is the same at every one of the table's 24 points, so it does not come from interpolation. Unsetting the derates, the exceptions or the case analysis, other ports' loads and transitions, grounding the coupling capacitance, the thread count and the snapshot clock gate all left it unchanged. With ideal clocks it fell below 1 ps.

The writer times each clock-to-output arc on a grid of the clock's transitions (9 on IHP) and of loads (the port net's own capacitance and up to six more), drops an inner point where linear interpolation between its neighbours stays within 0.1 % of the arc's delay at the first point, and then moves the whole table by the largest interpolation error at the dropped points: up for a late arc, down for an early one. The arcs to ``hrdata[3]`` and ``hrdata[4]`` are the only ones near 5 ns, so only there is the transition 0.174 ns dropped, which alone leaves 4.9 ps, beside the load 0.0234 pF, which leaves 4.2 ps:

.. code-block:: text

   hrdata[4] late fall: kept slews [0.0, 0.0966, 0.3294, 0.6408, 1.263, 2.505771], loads [0.006421, 0.039, 0.18, 0.3]
     worst point slew 0.174, load 0.0234: timer 5.230182, interpolated from the kept corners 5.220870, shortfall +9.312 ps
     at (0, 0.006421): timer 5.065188 + 9.312 ps = 5.074500 predicted, writer 5.074510, difference +0.010 ps

This rule gives the writer's value within 0.1 ps for 178 of the 182 late arcs and 181 of the 182 early arcs of the grade's slow model (the worst 0.16 ps), and on the other levels as below. The offset at the first table point, model less timer:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Late arcs
     - Early arcs
   * - ``pmcw_ihp_250``
     - slow
     - +0.16 to +9.32 ps
     - -1.10 to +0.01 ps
   * - ``pmcw_ihp_250``
     - fast
     - +0.13 to +1.81 ps
     - -0.52 to +0.01 ps
   * - ``pmcw_ihp``
     - slow
     - +0.53 to +4.36 ps
     - -0.04 to +0.01 ps
   * - ``pmcw_ihp``
     - fast
     - +0.25 to +1.93 ps
     - -0.01 to +0.01 ps
   * - ``pmcw_asap7``
     - slow
     - +0.23 to +0.69 ps
     - -0.23 to -0.10 ps
   * - ``pmcw_asap7``
     - fast
     - +0.09 to +0.40 ps
     - -0.04 to +0.01 ps

The writer has no option for its grid, so the hand-off now writes these tables again. ``flow/common/timing_model_retime.tcl`` runs in the model's session after the writer. It times every port of each clock at every transition of that clock's tables and every load of the port's tables, with the derates unset as the writer takes them, and writes each clock-to-output delay table again on that full grid, with a template for each port. The transition tables stay as written, and the derate scaling follows as before. On the views of K15 the rewritten models of the grade equal the timer within 0.01 ps at all 22,752 (slow) and 22,608 (fast) table points, against +9.33 ps before, and the timing-model check passes with its tolerance unchanged:

.. list-table::
   :header-rows: 1

   * - Model of ``pmcw_ihp_250``, slow corner, ``hrdata`` group, late
     - Flat (ns)
     - Model (ns)
     - Difference
     - Bound
     - Verdict
   * - as written (K15)
     - 5.452
     - 5.462
     - +9.6 ps
     - 3.1 ps
     - FAIL
   * - tables written again (I1)
     - 5.452
     - 5.455
     - +2.4 ps
     - 4.8 ps
     - PASS

Between its points the full grid still lies up to 0.8 ps below the timer, mostly between clock transitions of 1.263 and 2.506 ns, and every output of the grade reads 2.2 to 2.6 ps (slow) and 1.3 to 1.6 ps (fast) above flat timing, partly because the model's clock pin sees a transition 2.0 ps larger in its wrapper. I1 did not check the setup, hold and clock-tree arcs for the same shift, and did not find the writer's rule for the load points it keeps. The models grow from 845 to 973 kB, and the extra timing takes about a second for each corner.

The 250 MHz grade's area
------------------------

Synthesis of the mended RTL at 4 ns drew the grade's netlist 4,505 um2 larger than release 1.5.1's (636,842 against 632,337 um2, 35,079 against 34,707 cells, two more flops). The two flops and the handover's sum and comparison account for well under 1,000 um2 of that: the synthesizer draws the cells anew with any change of the text, and its estimate misses the 4 ns clock by 0.08 ns on the register-to-port paths of ``chip_data`` in both builds, so it aims at what is in reach across the whole netlist. The scan-swapped netlist took 60.30 % of the frozen core at the floorplan, and the grade's floorplan stop at 60.0 % halted it in a clean-clone rehearsal of CI and in run K16, which was stopped.

The G trials lay the grade out from that netlist in CI's clone, each changing one setting against release 1.5.1's. The flow is repeatable at four threads, so each figure differs from G1 by the setting alone. The cells added by the layout were 43,132 um2 in G1 against 43,177 um2 in run K15: the layout grows as before, and the netlist decides.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Floorplan
     - Cell area at global route (um2)
     - Utilization
   * - K15
     - release 1.5.1, its own netlist
     - 59.94 %
     - 792,075
     - 63.39 %
   * - G1
     - release 1.5.1's settings
     - 60.30 %
     - 796,926
     - 63.78 %
   * - G2
     - scan enable leaves of ``sg13g2_buf_2``: the stitch stage sizes them down to ``sg13g2_buf_1`` anyway
     - 60.30 %
     - 796,551
     - 63.75 %
   * - G3
     - 16 reset pins to a tie cell and 16 scan enables to a buffer, beyond the library's fan-out limit of 8, so not taken
     - 60.02 %
     - 806,635
     - 64.56 %
   * - G4
     - synthesis without the layout derate (netlist 632,805 um2)
     - 59.99 %
     - 798,243
     - 63.89 %
   * - G5
     - setup repair capped at 63.2 % of the core
     - 60.30 %
     - stopped: the cells filled 63.3 % of the core before the repair behind the tree
     -
   * - G6
     - no setup repair at placement
     - 60.30 %
     - 797,799
     - 63.85 %
   * - G7
     - cells sized down on paths with slack after the setup repair on routed wires
     - 60.30 %
     - 794,183
     - 63.56 %
   * - G8
     - G7, and the same behind the tree
     - 60.30 %
     - 794,774
     - 63.61 %
   * - G9
     - G7 on a netlist synthesized for area (634,989 um2)
     - 60.15 %
     - 795,284
     - 63.65 %

The ties, scan enable buffers and clock leaves stand at the library's fan-out limit of 8, so they offer nothing. Every other setting moved the layout's own repair by more than it saved, apart from G7, which sized 1,017 cells down and took 3,700 um2 off at global route while the flow's worst setup slack after detailed routing stayed at +0.10 ns. The grade takes G7's step (``eco_recover_power``, 0 on every other level) and a floorplan stop of 60.5 %, so that it is built and signed off. Its layout ends 0.06 points above the check in G7, which stays open: no setting found brings this netlist within 63.5 %.

The clean-checkout run
----------------------

K16, a clean-checkout ``make signoff`` of aa00eb1, was stopped once the grade's floorplan stop had halted it. K17 is the clean-checkout ``make signoff`` of 328beca, with the locked limits beside it and an empty HOME, started at 09:19 and ended at 11:15. Six levels give SIGNOFF PASS. ``pmcw_asap7_eco1`` fails sign-off's DRC on one marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 878 s
           fail rule/V1.S.3: 1 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (36.11, 38.90) in pmcw_top; stock blocks have none
           note: the deck ran on 36 of the die's 96 windows; --seed draws others

The V1 of net ``_20702_`` at (36.099, 38.925) lies 6 nm across and 27 nm below a cut of the grid's via stack at (36.123, 38.880). The routing ECO blocks each grid cut while it routes, since the technology LEF holds only the 18 nm spacing, but it removed those blockages before its check rounds, and the first check round routed 187 nets beside eight violations anew and drew that via. Commit 0152b75 makes the blockages again around each routing of the check rounds. Trial E3 ran the stage again on K17's database: the check rounds end clean and that via is gone. The deck was not run on E3's layout, and no clean-checkout run has been made at 0152b75.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup (slow)
     - Hold
     - Utilization
     - Placed cells
   * - ``pmcw_asap7``
     - SIGNOFF PASS
     - +84.2 ps
     - +10.0 ps
     - 62.47 %
     - 28,288
   * - ``pmcw_ihp``
     - SIGNOFF PASS
     - +0.782 ns
     - +69.8 ps
     - 62.43 %
     - 39,263
   * - ``pmcw_asap7_eco1``
     - SIGNOFF FAIL (drc)
     - +67.2 ps
     - +10.1 ps
     - 62.67 %
     - 28,316
   * - ``pmcw_ihp_eco1``
     - SIGNOFF PASS
     - +1.099 ns
     - +73.3 ps
     - 63.38 %
     - 40,226
   * - ``pmcw_ihp_250``
     - SIGNOFF PASS
     - +0.035 ns
     - +62.9 ps
     - 63.56 % (check fails)
     - 40,231
   * - ``pmcw_asap7_8bin``
     - SIGNOFF PASS
     - +44.6 ps
     - +10.1 ps
     - 63.49 %
     - 36,686
   * - ``pmcw_asap7_8bin_eco2``
     - SIGNOFF PASS
     - +44.6 ps
     - +10.1 ps
     - 63.49 %
     - 36,686

Of the own checks, 87 passed and 10 failed: the grade's utilization check, and the seven parasitics checks and ``check-release-views``, which compared with the tables of K15. Commit 205f33b writes those tables from K17 and changes no input of a build stage, and the eight checks passed when run again in K17's clone at 205f33b. The timing-model check passed on every level, the grade's at both corners included. Sign-off's bench, coverage and mutant checks passed on every level, with survivors 22 and 109 on each level that runs mutants. A clean-clone rehearsal of CI at 328beca with an empty HOME passed all 35 steps in 20 minutes; one at aa00eb1 had failed the four steps of the grade at its floorplan stop. ``make check-faults`` was not run for this release.
