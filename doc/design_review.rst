Design review
=============

The plan was reviewed before design work by readers who had no part in it and who had only the requirements and the plan. Each finding below comes with the case that fails, and the plan was changed where a fix is given. No requirement was eased. A second reading of the plan added the cases S1 to S4. The last column names the testbench run (``test=NAME``), the regression or the layout run that covers the finding. The testbench runs and the own checks passed in the clean-checkout sign-off run K2 (see the run table), the NUM_BINS regression passes in CI, and the runs for S1, S2 and S4 were seen to fail on a copy of the RTL with the faulty rule put back. The rows L1 and L2 come from reading the routed layouts after the first full pass, and they changed the layout flow, not the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All correlators dump at the undelayed code boundary. With L = 128, delay 63, gate 0 and an alternating outer code, 63 samples of each window carry one outer bit and 65 the other, so bin 0 reads 2A instead of 128A.
     - serious
     - Each transmitter dumps on the period-start flag of its own bin-0 replica, carried beside the chips in the history. Readouts are served in dump order.
     - ``test=echo``
   * - R2
     - At L = 129 period 0 ends on the first chip of word 64 and period 1 on the second chip of word 128. A rule taken from the parity of L gives periods of 128 and 130 chips.
     - serious
     - The frame control tracks the chip index of each word's first chip and picks the case from the chip that holds index L - 1.
     - ``test=lengths``
   * - R3
     - A frame start during a readout loaded every shadow with a cut-short period.
     - minor
     - Only a period-start flag loads the shadows. A restart clears the sums without a dump.
     - ``test=frames``
   * - R4
     - Clearing the history at a frame start dropped the last word of the previous frame.
     - minor
     - The history is a delay line, cleared only by the core reset.
     - ``test=frames``
   * - R5
     - An hclk reset during a commit let the core copy staged registers while they returned to their reset values.
     - serious
     - A legal commit copies the staged registers into a snapshot that no reset clears, and the core copies the snapshot. ``STATUS.CUT`` shows a commit cut off by the reset.
     - ``test=commit_reset``
   * - R6
     - A synchronizer on ``hresetn`` dropped the first transfers after its release.
     - serious
     - ``hresetn`` is used directly as the synchronous reset of the fabric domain.
     - ``test=ahb``
   * - R7
     - A synchronous reset does not reach flops behind a closed clock gate, so ``chip_data`` was unknown after reset from a random start.
     - serious
     - Each domain's reset is ORed into every clock-gate enable of the domain, and the minimum reset length counts the gated edge.
     - ``test=resets``, the sign-off gate-level runs from random starts and the four-state reset check (``make check-reset-<kit>``), all in run K2
   * - R8
     - A disabling frame start stopped the bank's clock before the last dump, and left results in the chains.
     - serious
     - Disabling stops only the generators. The history, the correlators and the readout drain for 128 cycles before the bank's clock stops.
     - ``test=disable``
   * - R9
     - A held term of a split word could join the first addend of a new frame.
     - minor
     - A restart discards the held term.
     - ``test=frames``
   * - R10
     - At NUM_BINS = 8 and L = 128 the readout has zero slack.
     - minor
     - The shift starts on the first edge after the dump, with no idle cycle between bands.
     - ``tests/run_params.sh`` at NUM_BINS 4, 6 and 8
   * - R11
     - A commit refused on its write data misses the AHB output budget, and a check in the address phase reads stale staged values.
     - serious
     - Any write to ``COMMIT`` commits, and legality is judged in the data phase from the staged registers.
     - ``test=ahb``, ``test=commit``
   * - R12
     - The reason given for synchronous resets did not hold on IHP, whose scan flops have a reset pin.
     - minor
     - The reason names ASAP7. IHP ties the reset pins with shared tie cells, counted in its cell estimate.
     - Trial synthesis, run T1
   * - R13
     - Separate chains per clock lengthen the scan load by about 10%.
     - minor
     - None. The cost is accepted to avoid lockup latches.
     - Scan shift simulation through every chain (``make check-scan-<kit>``), run K2, which reports each chain's length
   * - R14
     - A shared ``start`` for all correlators would cost the accumulate loop about 250 ps.
     - minor
     - ``start`` is registered in every correlator.
     - Placed timing of run P1 and the worst setup path of run K2, which is the accumulate loop from the correlator's own ``start``
   * - S1
     - L = 129, one period per frame, frames of 65 cycles. The period-start flag on the second chip of word 64 makes the dump due on the next edge, where the restart of the new frame cleared the sums without a dump, so every result was lost.
     - serious
     - A restart discards only the unfinished period and the held term. A dump that is already due still loads the shadows.
     - ``test=frames``
   * - S2
     - A change of the gate at a frame start moved the window onto an old period-start flag, which dumped again 30 cycles after the last dump and overwrote shadows in mid-readout.
     - serious
     - When a transmitter's taps change, its period-start flags in the history are cleared on the edge at which the new frame's first word enters.
     - ``test=frames``
   * - S3
     - A core reset after the fabric side has seen the acknowledge clears the pending set, and the commit is lost while ``STATUS`` shows nothing.
     - minor
     - A commit in flight at a core reset may or may not take effect, and software commits again after every core reset. The interface guide says so.
     - ``test=commit_reset`` (a core reset in each cycle of a commit)
   * - S4
     - The reset term in the snapshot's clock-gate enable let an hclk reset load the staged registers into the snapshot while the core copied it.
     - serious
     - The snapshot's gate enable is the accepted commit qualified by ``hresetn``, with no reset term.
     - ``test=commit_reset``
   * - L1
     - The routed ASAP7 layout held +1.8 ps of hold at the fast corner against the flow's margin of 8 ps. The worst ends were ``scan_in[4]`` into the first flop of its chain, ``rx_valid`` into its input register and scan shifts into a neighbour, which the router's own extraction gave about 4 ps more slack than sign-off found.
     - minor
     - The routing ECO repairs hold on the routed database to 10 ps, on OpenROAD's extraction of the DEF in a session with the fast corner alone, and routes the new buffers.
     - Runs E2 and K2
   * - L2
     - At a placement density of 0.70 the bands were packed to 72 to 76% and the west halves of the strips stayed nearly empty, so the repeaters and hold buffers of the bands' fan-out went into crowded bins.
     - minor
     - Placement aims at the utilization target's density of 0.62 on both kits. The strip shares stay.
     - Runs D1 and K2

Release 1.1
-----------

The change for release 1.1 (the outer code length, made as a functional ECO) was reviewed once before its RTL was written, by a reader who had no part in it and who had the requirements, the plan of the change and the interface guide of release 1.0.1. The runs named below passed in the clean-checkout run K6 and in CI. The testbench runs were written from the interface guide by an engineer other than the author of the RTL patch, and each fails on a copy of the patched RTL with the faulty rule put in (the wrap at 64 or at ``M``, the next index not loaded at a frame start, the active ``M`` loaded every cycle).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A registered "last period" flag written only when the index steps is left set by a frame of exactly 64 periods at ``L`` = 128 and ``M`` = 64, so the next frame wraps after period 0. ``M`` of 1 and 2 fail alike after frames that end elsewhere.
     - serious
     - The next period index is a register of the period-index state, loaded at every frame start from the pending set and at every period step, and it drives the outer select of a split word's second chip.
     - ``test=outer`` and ``test=outer_long`` (consecutive frames of 64, 62, 63, 4 and 2 periods at ``M`` of 64, 31, 63, 2 and 1, at ``L`` of 128, 129 and 4,095)
   * - E2
     - The final layout is filled, so the first new cell removes start fill, and repair may size a start cell. With exceptions that name only new cells, the frozen check fails.
     - serious
     - No start cell moves or changes size: the ECO keeps every release cell as it is and puts back every fill cell that no new cell overlaps. The stage lists the start fill that gave way and the start cells it resized (none). The frozen exceptions name the new flops, the new clock sinks, and on IHP the new leaf buffers.
     - Sign-off's ``frozen`` and size goals on both ECO levels, runs F2 and K6 (no start cell moved, removed or resized)
   * - E3
     - A new flop on the nearest ungated clock leaf loads every cycle, so an ``M`` committed in period 40 of a frame of ``M`` = 64 takes effect in mid-frame, and a pending ``M`` there samples the snapshot without the qualified crossing.
     - serious
     - Each new flop joins the clock net of its own register set (``hclk``, ``snapshot_clk``, ``pending_clk``, ``active_clk``, the net of ``period_index``).
     - Equivalence of the ECO netlist with the patched RTL, clock gates proved as enables; sign-off's ``crossings``; ``test=outer`` and ``test=outer_register`` (``M`` committed in mid-frame holds to the frame's end)
   * - E4
     - An ECO level has RTL only after make patches a copy and a database only after a full route, so CI's bench and early runs had no input for it.
     - minor
     - CI applies the patches, synthesizes the patched copy, runs the ECO levels' lock, design, bench, coverage and mutants, and the early run on the patched synthesized netlist.
     - CI of the landing that adds the ECO levels
   * - E5
     - The ERROR test of unlisted addresses fails at 0x18 on the patched RTL, and a field that holds ``M - 1`` beside ``CODE_LENGTH``, which holds ``L`` itself, invites a driver to write 7 for a code of 7 periods.
     - minor
     - The patch changes the ERROR test to take 0x64 in place of 0x18, and its read during a fabric reset in an ERROR response to 0x1C, and says so. ``OUTER_LENGTH`` holds ``M`` itself, legal from 1 to 64, and a commit of an illegal ``M`` gets ERROR.
     - ``test=ahb`` as patched, ``test=outer_register`` (reset value, read-back, ERROR on ``M`` of 0, 65, 127 and 128 and on every single bit of ``M``)

The reviewer also noted that gating the next index with the compare would put a gate before the 64-way outer select. The next index is a register, so the select starts at flops, and its path keeps +398 ps at SS on ASAP7 (run F1, the run record of the release 1.1 ECO).

Release 1.2
-----------

The change for release 1.2 (the IHP grade at 250 MHz) was reviewed once before its layout, by a reader who had no part in it and who had the requirements, the whole plan, the earlier reviews and the constraints, RTL, bench and run records of release 1.1. The ids S1 and S2 below are those of that review, apart from the S rows of the first review above. The trial runs are those of the run record of the 250 MHz grade, and run K8 is the clean-checkout ``make signoff`` of all five levels.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The release's scan-swapped netlist takes 58.9% of the release outline's core, its layout ends at 62.4% against the utilization check's 63.5%, and parallel-prefix adders in the 96 accumulators cost about 1.8 points before repair, so a faster netlist may not fit the outline that the chip asks for.
     - serious
     - A synthesis at 4.000 ns with the scan swap comes first, and an area budget follows: the grade's own floorplan stop, derived from its own layout's growth, and at most 63.5% at the end. Speed is bought only where a path needs it. A netlist that cannot fit gets its own outline at 62% and 1.2:1, and the check's target and tolerance never change.
     - Trial G1 (59.57% at the floorplan), the floorplan stop of 59.6% from trial A1's growth of 5.7%, trials L1 to L4 (a full parallel-prefix loop ends at 64.30%), and the utilization check on the final layout of K8. The grade keeps the release outline.
   * - S2
     - The band, strip and column positions are constants of the slot generator, which every level runs, so moving them for a 250 MHz path would change the slot scripts and layouts of the released levels.
     - minor
     - A position that the grade needs becomes an option of the generator whose default is the release's value. The grade needed none: its slot script is generated with the release positions from its own RTL copy.
     - ``make check-release-views`` in K8: the views of the four released levels, their slot scripts included, against those of release 1.1.1 (run K7), the GDS and SPEF apart from their dates

The grade's accumulators are not full parallel-prefix adders, which the plan had asked for from the start. This is a decision that trials L1 to L4 support: at 4.000 ns the loop keeps +0.26 ns at placement with the adder that synthesis builds for the period (a prefix carry over the sign-extended bits and a ripple over the low bits), and every loop budget that forces a prefix network over the low bits ends at 63.38% to 64.30% of the core, at or above the utilization check's 63.5% in the outline that the chip asks for. The requirement is that each correlator accumulates in one cycle, which it does.

Release 1.3
-----------

The change for release 1.3 (the eight-bin ASAP7 derivative) was reviewed once before its layout, by a reader who had no part in it and who had the requirements, the whole plan, the earlier reviews, the locked limits and the implemented project. The ids D1 to D5 are those of that review. The trials N1 to N3 are those of the run record of the eight-bin derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The kept-pin step copies the release coordinates, which on a die of about 130 x 82 um leave the east and north pins inside the new edges, and the pin placer orders pins from the netlist (131 order changes in the grade's trial A1). Either way sign-off's frozen check of the pin order fails.
     - serious
     - A pin step of the derivative's own (``flow/common/pins_spread.tcl``) takes each pin's edge and order from the release floorplan and scales its position along the new edge. The existing pin steps are unchanged.
     - Sign-off's frozen check (ports, pin order against the release 1.1 ASAP7 layout) in N3, and the step's own check of edges and order at every floorplan
   * - D2
     - The frames case walks frame starts from -4 to the readout span plus 3 cycles, which is 66 at eight bins, and that needs L of at least 154 and about 12,500 cycles, above the case budget of 12,000.
     - serious
     - The case generator takes a bin count and an output folder. At eight bins the walk runs at L = 156 through offsets from -7 to 66, with a budget of 13,000 cycles for that case alone. The six-bin output of both generators is unchanged, and the generator stops when the eight-bin cases miss the readout's zero slack.
     - The generator at eight bins (``echo`` reaches slack 0), ``make fault-case-slack``, the released cases unchanged under the lock and the patched ones equal to those of release 1.2 by checksum, and the twelve bench runs in 1.28 s of simulation against the command's limit of 40 s
   * - D3
     - At the release's strip shares the bands are 65.9% of the core. At eight bins their logic would need about 76% at a placement density of 0.62 with 26% locked by the slots, which pushes the addend and fan-out logic and its repeaters out of their columns.
     - serious
     - The strip shares are options of the slot generator whose defaults are the release's. The derivative takes 13% south and 6% north.
     - Placed density by region in N1 and N2 (bands 67% to 70%), placed timing by path group, and ``make check-release-views`` on the released levels' slot scripts
   * - D4
     - Margins added to a 1.6:1 core give a 1.58:1 die, and rounding to rows and sites can put it beyond the floorplan check's 1%.
     - minor
     - The die is set at 1.6:1, as in the release, and the core fits inside the margins.
     - The floorplan check (die of 130.464 x 81.540 um, 1.6000:1)
   * - D5
     - CI already takes about 21 minutes, and the derivative adds an ASAP7 chain on a netlist a quarter larger and a fourth bench level.
     - minor
     - The derivative's chain from synthesis to the early run is one step that runs in the background beside the other CI steps, and its bench, coverage and mutants run beside the other patched levels'.
     - The clean-clone CI rehearsal given in the README

Release 1.4
-----------

The change for release 1.4 (spare cells in the eight-bin derivative and a metal-only ECO on it) was reviewed once before its layout, by a reader who had no part in it and who had the requirements, the plan's section on the change and the sign-off command's help on frozen tables, structure and equivalence. The ids C1 to C5 are those of that review. The trials R1 and R2 (spare cells) and M1 and M2 (ECO 2) are those of the run record of release 1.4, K10 is its clean-checkout ``make signoff``, Q1 is the later run of the ECO 2 bench and its fault targets, M3 the change made again with free spares and nets of the base, both in the same record, and K11 the clean-checkout ``make signoff`` of release 1.4.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Software writes a polynomial as a halfword, which gets ERROR, and then writes ``COMMIT``, which is legal and accepted. If an accepted commit cleared ``BUS_ERROR``, a later ``STATUS`` read would show neither the bus error nor a refused commit while the next frame runs the old polynomial.
     - serious
     - ``BUS_ERROR`` is cleared only by ``hresetn`` and by a write of 1 to ``STATUS[3]``, and a write to ``STATUS`` gets OKAY. Software clears the bit before it stages and reads it before ``COMMIT``.
     - The ``ahb`` run of the ECO 2 bench (the halfword write to ``TX0_POLY`` and the legal ``COMMIT`` behind it, the clear by a write of 1, and the cycle order, in which each of the three tests reads ``STATUS`` right behind an accepted ``COMMIT`` after its ERROR, Q1), the ``resets`` run (the clear by ``hresetn`` and a read in the first cycle after it), ``make fault-eco2-commit-clears``, which sees each of the three cycle-order tests fail on its own message (Q1), and the ECO level's sign-off in M2, K10 and K11
   * - C2
     - Groups in proportion to the logic give the north strip 4 to 6 spare ``hclk`` flops and the south strip 10 to 12 ``core_clk`` flops, while release 1.1's change took 13 ``hclk`` and 18 ``core_clk`` flops, each in a gated set.
     - serious
     - The north strip carries at least 16 spare ``hclk`` flops, some on ``snapshot_clk``, and the south strip at least 24 ``core_clk`` flops, some on the pending and active gated clocks.
     - The spare-cell list by region and clock (run record, R2): 20 spare flops in the north strip (10 on ``hclk``, 10 on ``snapshot_clk``) and 25 in the south strip (9 on ``core_clk``, 8 each on the pending and active clocks), and the utilization check on the derivative. The stage's table of free and taken spares by region, function and clock (M3) finds every spare flop free before the ECO
   * - C3
     - The north strip is 4.76 um tall and its groups stand far apart, while the top band's groups lie just below it, so the nearest spare flop to the slave is often on ``core_clk``. Taking it fails sign-off's ``equiv`` check on the register's clock and adds an unlisted crossing.
     - minor
     - Flops are matched by cell and by clock net, and the ECO stops when no free flop on the register's own clock lies within its set distance.
     - ``bus_error`` takes the free spare flop on the ``hclk`` tree whose clock net matches that of ``u_ahb_regs.code_length[0]``, and sign-off's ``equiv`` and ``crossings`` checks pass on the ECO level (M2, K10, and on the change made again in M3 and K11)
   * - C4
     - CI took 23 minutes against 20, and release 1.4 adds a second eight-bin synthesis, a bench with coverage and mutants, an early run and the spare placement.
     - minor
     - The ECO level's steps run in a lane of their own beside the derivative's chain, and a clean-clone rehearsal gives the time and the step that sets it.
     - The clean-clone CI rehearsal given in the README
   * - C5
     - Every existing test that reads ``STATUS`` after an ERROR reads bit 3 at 1 on the ECO copy, and the write to ``STATUS`` that expected ERROR now gets OKAY.
     - minor
     - The bench patch amends each such expectation.
     - The ECO 2 bench (40 expectations amended through its own record of the bit), with coverage and mutants on the ECO copy, and ``make fault-eco2-unpatched``
