Specification
=============

The PMCW block generates the phase codes of two transmitters of a 77 GHz radar and correlates the samples of four receivers against them in range bins. It is one flat block of logic with no macros, built from one RTL for two kits.

.. list-table::
   :header-rows: 1

   * - Level
     - Kit
     - Core clock
     - Fabric clock
     - Scan shift
     - Outline
   * - ``pmcw_asap7``
     - ASAP7
     - 1.0 GHz
     - 250 MHz
     - 100 MHz
     - 1.6:1
   * - ``pmcw_ihp``
     - IHP SG13G2
     - 166 MHz (6.024 ns)
     - 50 MHz
     - 25 MHz
     - 1.2:1
   * - ``pmcw_ihp_250``
     - IHP SG13G2
     - 250 MHz (4.000 ns)
     - 50 MHz
     - 25 MHz
     - 1.2:1, the outline of ``pmcw_ihp``
   * - ``pmcw_asap7_8bin``
     - ASAP7, ``NUM_BINS = 8``
     - 1.0 GHz
     - 250 MHz
     - 100 MHz
     - 1.6:1, an outline of its own

The top module is ``pmcw_top``. Its ports, registers and the behaviour that you see at them are given in the interface guide (Interface). This page gives the structure behind them, the pipeline, the sizes and the floorplan.

Parameters
----------

``NUM_BINS`` is the number of range bins per transmit-receive pair, 4 to 8. It sets the correlator count (``8 * NUM_BINS``), the replica window (``NUM_BINS + 1`` chips) and the readout length (``4 * NUM_BINS`` results per dump). Every other size is fixed.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``pmcw_ahb_regs``
     - hclk
     - AHB-Lite slave, staged registers, legality check, commit snapshot, status, the two flops that hold commits off during a core reset
   * - ``pmcw_cfg_cdc``
     - both
     - Four-phase request and acknowledge, pending and active configuration
   * - ``pmcw_frame_ctrl``
     - core
     - Frame start register, chip index, period index, period-start and restart flags, tap change, bank run and drain
   * - ``pmcw_codegen`` (2)
     - core
     - LFSR state, two chips per cycle, rollover to the seed
   * - ``pmcw_chip_history``
     - core
     - 72-chip history per transmitter with flags, chip bus select and output register, replica window select and its copies, the window's offset in force and the handover at a tap change
   * - ``pmcw_sample_pipe``
     - core
     - Receive input register, valid masking, a copy of each receiver's samples for each half of its band
   * - ``pmcw_corr_band`` (4)
     - core
     - One receiver: ``2 * NUM_BINS`` correlators and one shadow chain per transmitter
   * - ``pmcw_correlator``
     - core
     - Addend stage, 19-bit I and Q accumulators, I and Q shadows
   * - ``pmcw_readout``
     - core
     - Dump order, band and bin sequence, result register
   * - ``pmcw_clock_gate``
     - 
     - The kit's integrated clock-gate cell, one file per kit
   * - ``pmcw_sync``
     - 
     - Two-flop synchronizer

Instance names follow the hierarchy: ``u_ahb_regs``, ``u_cfg_cdc``, ``u_frame_ctrl``, ``g_tx[t].u_codegen``, ``u_chip_history``, ``u_sample_pipe``, ``g_band[r].u_band``, and inside each band ``g_bin[b].g_tx[t].u_corr``, then ``u_readout``.

Core pipeline
-------------

Cycles are counted at the pins. A sample word that is at ``rx_data`` in cycle ``n`` belongs with the chip word that is at ``chip_data`` in cycle ``n`` (delay 0). Edge ``k`` is the rising edge of ``core_clk`` that starts cycle ``k``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Chip path
     - Replica path
     - Sample path
   * - ``n - 3``
     - The word enters the history (positions 1 and 0)
     - 
     - 
   * - ``n - 2``
     - Delay select, first 8-way stage
     - Window select, first 8-way stage
     - 
   * - ``n - 1``
     - Delay select, second 8-way stage
     - Window select, second 8-way stage
     - 
   * - ``n``
     - ``chip_data`` output register
     - South strip register
     - 
   * - ``n + 1``
     - 
     - Band feed register
     - ``rx_data`` input register
   * - ``n + 2``
     - 
     - Band copy (west and middle of each band)
     - Band copy (west and middle of each band), masked by ``rx_valid``
   * - ``n + 3``
     - 
     - Addend stage in each correlator
     - 
   * - ``n + 4``
     - 
     - Accumulate, dump into the shadows
     - 

The frame start register samples ``frame_start`` at edge ``c + 1``, and the frame's first word enters the history at edge ``c + 2``. It reaches ``chip_data`` at edge ``c + 5``, which gives the frame-start latency of 5 cycles against a bound of 8. The pending configuration becomes active at edge ``c + 2``, together with the first word.

The alignment rule follows from the table. The replica path from the history to the addend stage has exactly as many registers as the chip path from the history to the pins plus the sample path from the pins to the addend stage (3 + 3 = 6), in every band. The replica taps therefore need no offset, and the history needs no depth beyond the window.

Code generators
---------------

The frame control keeps the chip index ``i``, modulo ``L``, of the first chip of the next word, and the period index ``k``. Each generator keeps its LFSR state ``x`` for that chip and the seed advanced once, ``x1 = step(seed)``, which is registered when the configuration becomes active. The next word is one of three cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Chip 0
     - Chip 1
     - Next state
     - Next index
   * - ``i < L - 2``
     - ``x[0]``
     - ``step(x)[0]``
     - ``step(step(x))``
     - ``i + 2``
   * - ``i = L - 2`` (the word ends the period)
     - ``x[0]``
     - ``step(x)[0]``
     - ``seed``
     - 0
   * - ``i = L - 1`` (the word is split)
     - ``x[0]``
     - ``seed[0]``
     - ``x1``
     - 1

Chip 1 of a split word carries the period-start flag and the next outer-code bit.

Release 1.1 counts the period index modulo ``M``, the active outer code length, instead of modulo 64. The frame control keeps the next period index in a register of its own beside ``k``: 0 when ``k = M - 1``, else ``k + 1``. It is loaded wherever ``k`` is loaded, at a frame start from the pending set (1 when the pending ``M`` is above 1, else 0) and at every period step, so the 64-way select of the outer-code bit of a split word's chip 1 is driven from flops and the compare with ``M - 1`` stays off that path. The configuration carries ``M - 1`` (6 bits) from the snapshot to the active set, as it carries ``L - 1``. With an odd ``L`` the last two cases alternate from period to period. The select on the state has three inputs and never a longer path. At a frame start the first word is formed from the pending seed and polynomial, which become active on the same edge.

Chip history
------------

For each transmitter one shift register, advanced by two chips per cycle, holds the last code chips with their period-start and restart flags (position 0 is the newest chip). A second plane holds the outer-coded chips at positions 0 to 64. The chip bus reads positions ``d + 1`` (chip 0) and ``d`` (chip 1) of the outer-coded plane. The replica window reads positions ``off`` to ``off + NUM_BINS`` of the code plane, where ``off`` is the transmitter's offset in force, and the flags at positions ``off + 1`` (sample 0) and ``off`` (sample 1). Bin ``b`` uses position ``off + b + 1`` for sample 0 and ``off + b`` for sample 1.

With ``off`` at most 63 and ``NUM_BINS`` at most 8, the deepest position read is 71, so 72 chips suffice. The code plane is therefore ``64 + NUM_BINS`` chips deep, 72 at the largest bin count and 70 at the planned six. The flags are read only at positions ``off`` and ``off + 1``, so the period-start plane holds positions 0 to 64. A restart can only stand on the first chip of a word, which always sits at an odd position, so the restart plane keeps the odd positions alone. The outer-coded plane needs positions up to ``d + 1 = 64``.

Both selects are 64-way. The chip bus select changes only at a frame start, and the window select only at a frame start or at the switch of a tap change (below). Each is built as two registered 8-way stages: the first stage picks the slice that starts at position ``8 * off[5:3]``, and the second picks the window inside it with ``off[2:0]``.

The history is cleared by the core reset only. It is a delay line, so the chips of one frame drain out of it while those of the next enter.

Tap changes
~~~~~~~~~~~

The offset in force ``off`` is a register of each transmitter. It equals the active ``d + g`` except just after a tap change, because the old frame's last chips still have samples to meet when the new frame's first word enters. A frame start changes the taps of a transmitter when it makes an enabled set active whose delay or gate differs from the active ones. On the edge at which such a frame's first word enters, a counter is loaded with the wait ``K``, with ``o`` the offset in force and ``o'`` the new offset:

.. list-table::
   :header-rows: 1

   * - Case
     - Wait ``K`` in cycles
   * - ``o'`` at least ``o``
     - ``ceil(o / 2)``, until the old frame's last chip has met its sample
   * - ``o'`` smaller than ``o``
     - ``floor(o' / 2)``, until the new frame's first chip meets its sample

When the count ends, ``off`` takes the active offset, and on that edge the transmitter's period-start plane is cleared, so that no old flag can dump sums that mix two offsets. With ``K`` of 0 the window switches at once, on the edge at which that frame's first word enters. A tap change that arrives while a switch is still pending takes its own ``K`` from the offset still in force. When the pending change made the offset smaller on a period boundary, the old period is held: the counter is loaded with the cycles that remain until ``ceil(o / 2)`` cycles after that boundary (the pending count less one, plus ``ceil(o / 2)``, less ``floor(o' / 2)``, with ``o'`` read from the active offset, which changes only at the end of the cycle), and the dump is armed, when that is no more than the new ``K``. Otherwise, when the pending count, less one, is no more than that ``K``, the count runs on with its armed dump, and the window takes the new offset when it ends. Otherwise the armed dump is dropped and the count starts again from the new ``K``, or the window switches at once when that is 0. The held mark is cleared at that reload, so a further change is judged by the pending count alone. The period-start plane is not cleared at a switch that a held period moves later. Flags that have already left the history through the window select go on and act normally. The interface guide (Tap changes) gives the switch cycle at the pins and the dumps that follow from it.

The first chip of a frame that starts on a period boundary carries the period-start flag even when the frame changes the taps (Frames, enable and drain). The history keeps that flag out of its period-start plane, so the new frame's first sums are opened by restart alone. When ``o'`` is at least ``o``, the flag arms a dump of the old period instead. The dump is ORed into the window's start flags for the sample of chip time ``2W + o`` (sample ``o mod 2`` of its word), where chip time ``2W`` is the new frame's first chip. That sample falls in the cycle before the switch when ``o`` is odd and in the switch cycle when ``o`` is even. The dump passes one register stage, so that it lines up with the flags of the window select's second stage. The correlators and the readout take it as a period start, and neither is changed by the handover. When ``o'`` is smaller than ``o``, the flag marks the old period as held, and the period is lost, because its last samples are also the first samples of the new frame's window, unless a further tap change comes before the switch (above).

The handover takes 18 flops per transmitter: 6 for ``off``, 6 for the counter and 6 for the dump.

Correlators
-----------

A correlator receives, in cycle ``n + 2``, the two samples of its receiver, its two replica chips and its transmitter's flags for the two samples. It forms its terms (the sample or its negation, 7 bits) and registers one addend of at most three terms (8 bits) with two control bits, ``start`` and ``dump``. Then it accumulates:

.. code-block:: none

   shadow <= dump  ? acc : shadow
   acc    <= (start ? 0 : acc) + addend

This loop is one 19-bit adder and the clear, in one cycle, and it cannot be pipelined. The clear is the only gate in the loop besides the adder. The addend stage and ``start`` are registered in every correlator, so that no shared signal enters the loop. Synthesis chooses the adder's carry network from the timing. At 1.0 GHz on ASAP7 it maps the sum onto full-adder cells, at 166 MHz on IHP it is a ripple, and at 250 MHz (``pmcw_ihp_250``) the carry into the sign-extended bits is a parallel-prefix network while the low bits ripple (see 250 MHz grade).

With ``F0`` and ``F1`` the flags for samples 0 and 1 of the current word, ``P1`` the flag for sample 1 of the previous word, and ``h`` the held term (sample 1 of the previous word), the addend stage forms:

.. code-block:: none

   start  = P1 != none  or  F0 != none
   dump   = P1 == period start  or  F0 == period start
   addend = (P1 != none and F0 == none ? h : 0) + term0 + (F1 == none ? term1 : 0)
   h      = term1

A flag on sample 1 splits the word: its first term ends the old period, its second is held and joins the first addend of the new period, and the old period is dumped on the next edge. A restart there discards the held term but keeps a dump that is already due, so the period that ended just before a frame start is never lost.

The accumulator needs 19 bits because a period of 4,096 samples of -32, all subtracted, sums to +131,072, one more than 18 bits hold in two's complement. No sum can wrap.

Readout
-------

Each band holds, for each transmitter, a chain of ``NUM_BINS`` shadows (38 bits each) that shifts towards the east edge, with bin 0 at its east end. After a dump of transmitter ``t`` the readout shifts the four band chains of ``t`` out in turn, band 0 first, through the result select into the result register, one result per cycle. The shift starts on the first edge after the dump and has no idle cycle between bands, so ``4 * NUM_BINS`` results take exactly that many cycles.

Each transmitter dumps at most once every 64 cycles (the shortest period is 128 chips), and a readout of one transmitter takes at most 32 cycles. The worst case for transmitter 1 is a dump in the same cycle as transmitter 0, which is served first. Its last shift then falls 64 cycles after its shadows were loaded, on the edge at which its next dump reloads them. At ``NUM_BINS = 8`` and ``L = 128`` the slack is therefore zero, and the last result must be taken from the chain on that edge, before the reload. The readout computes the dump times from its own copy of the flags, with the same rule as the correlators.

Frames, enable and drain
------------------------

The frame control decides the flags of each frame's first chip, per transmitter, from the registered state: whether the previous frame was enabled, whether its next chip index is 0, and, when the pending set is enabled, whether its delay and gate differ from the active ones. The chip carries the period-start flag when the previous frame was enabled and ended on a period boundary, with or without a tap change. It carries restart unless it continues the period unchanged, which means that the previous frame was enabled, ended on a boundary and the taps stay. The chip history turns the period-start flag of a tap-changing frame into the dump of the old period (Chip history, Tap changes). A frame start that disables the block keeps the active taps, so it never counts as a tap change, stops the generators and starts a drain counter. The correlator bank's clock gate stays open until the drain has covered the longest path from the history to the end of a readout (``off`` of 63 chips, the pipeline and two readouts), 128 cycles in all, and then closes. An enabling frame start opens it again before its first chip reaches the window.

Clocks and resets
-----------------

``core_clk`` and ``hclk`` are asynchronous. The only crossings are these:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``core_rst_n`` into the core
     - Two-flop synchronizer, driving a synchronous reset
   * - Core reset into the fabric side
     - Two-flop synchronizer (``u_ahb_regs.core_ready``) of the synchronized core reset, which ``core_rst_n`` also clears asynchronously
   * - Commit request into the core
     - Two-flop synchronizer
   * - Acknowledge into the fabric domain
     - Two-flop synchronizer
   * - Snapshot into the pending set
     - Held data, loaded only while the synchronized request is high, and stable from before the request rises until the acknowledge has fallen
   * - ``INFO``
     - Static

Apart from the two ``core_ready`` flops of the fabric side, no flop has an asynchronous reset, because ASAP7's scan flops have none. These two hold every commit off while the core is in reset, and the reset must reach them without an ``hclk`` edge, so that they are cleared even when ``hclk`` does not run during the core reset. The ``core_rst_n`` pin clears them asynchronously, and they take the core's synchronized reset as a two-flop synchronizer, so that they let commits in again on the second ``hclk`` edge after the core has left its reset. The clear comes from the pin, not from the synchronizer, because a simulator clears such a flop on the edge alone, and the synchronizer may start at 0 and give none. While ``core_ready[1]`` is 0 the request towards the core is held low and ``COMMIT`` gets ERROR. The core's acknowledge follows the synchronized request through the core reset, so a request that is still high when the core reset ends is never copied into the pending set.

Each domain's reset is ORed into every clock-gate enable of the domain, so that gated flops see the reset. The snapshot's gate is the exception: its enable is the accepted commit qualified by ``hresetn``, because the snapshot has no reset and must never load while the fabric side is in reset. Control state, valids, counters, configuration, the chip history and its flags are reset. The sample and addend data, accumulators and shadows are not, because every value that they pass on is qualified by a reset flag or valid.

Clock gates serve the shadows of each band and transmitter (enable: dump or shift), the configuration registers, and the correlator bank (enable: running or draining). ``scan_en`` drives every gate's test enable.

Floorplan
---------

The array follows the data flow. Samples enter at the west, results leave at the east, chips leave at the south and the configuration arrives from the north.

* Four horizontal bands, one per receiver, fill the middle, band 0 at the bottom. In each band the correlators stand in bin order from east to west, with the transmitters interleaved, one bit-sliced column each. Bit ``k`` of ``acc_i``, ``acc_q``, ``shadow_i`` and ``shadow_q`` of a correlator lies in a fixed row of its column, and the adders are placed around them. Both shadow chains run east towards the readout.
* A west column holds the receive input registers beside their pins, sliced by bit, and each band's sample copies at its west end and at its middle.
* A south strip (18% of the core height) holds the frame control, both code generators, the history and its selects, the core-side configuration and the chip output registers beside their pins.
* A north strip (8%) holds the AHB slave, the staged registers and the synchronizers, beside the AHB pins.
* An east column (6% of the core width) holds the readout and the result registers beside their pins.

``scripts/gen_slots.py`` reads ``NUM_BINS``, the generate loops and the register widths from the RTL and writes the slot script, which locks the 3,937 accumulator, shadow and sample-pipeline flops at their slots before global placement. The same script places both kits from the core box and the row height that it reads from the database. After detailed placement ``scripts/slice_report.tcl`` reports every sliced flop more than two rows from its slot.

The strips and columns are not fenced. They fix the slots and the pins, and the placer puts the rest of the logic where its nets pull it. Global placement aims at a density of 62%, the utilization target. The locked slots take about a quarter of each band, and the placer fills the rest of every bin up to that density, so the bands end near 71% after global routing, with room for the repeaters of the sample and replica fan-out and for the hold buffers.

The pins stand on their edges: ``rx_*`` west, ``res_*`` east, ``chip_data``, ``frame_start``, ``core_clk`` (at the middle) and ``core_rst_n`` south, and the AHB-Lite ports, ``hclk``, ``hresetn`` and the scan ports north. The pin placer set their places along each edge for release 1.0, and since release 1.5 the release levels read them from the pin tables of release 1.4.1 (``flow/asap7/pins_release.def``, ``flow/ihp/pins_release.def``), because the placer moves them when the netlist changes. Signals route on M2 to M7 (ASAP7) and Metal2 to Metal5 (IHP), with M1 and Metal1 left to the rails and the cells' pins.

Outline
~~~~~~~

The RTL and the outline are frozen from commit 18cfb8f on, and the outline never grows. Until release 1.4.1 a change to the design was made as an ECO on the routed database. Release 1.5 patches the frozen RTL of every level in a copy and lays every level out again in its frozen outline, with its frozen pins and straps. The core is sized so that the final layout, after the scan swap, the clock trees, repair and hold buffers, holds 62% of its area in cells and taps. The first pass to GDS gave the final cell areas, and the ratio sets the rows and sites.

.. list-table::
   :header-rows: 1

   * - 
     - ASAP7
     - IHP
   * - Final cells and taps of the first pass
     - 4,991.6 and 29.6 um2
     - 774,566 um2
   * - Core for 62%
     - 8,102 um2
     - 1,249,469 um2
   * - Rows and sites
     - 262 rows of 0.27 um, 2,121 sites of 0.054 um
     - 269 rows of 3.78 um, 2,560 sites of 0.48 um
   * - Core
     - 114.534 x 70.740 um
     - 1,228.80 x 1,016.82 um
   * - Margins
     - 1.08 um
     - 10.08 and 11.34 um
   * - Die
     - 116.694 x 72.900 um (8,507 um2), 1.60:1
     - 1,248.96 x 1,039.50 um (1,298,294 um2), 1.20:1

The floorplan stage stops a netlist whose scan-swapped cells take more than 59.0% (ASAP7) or 59.8% (IHP) of the core, because the layout added 6.7% and 5.3% to the cells of the first pass and would then end above the target.

Size
~~~~

The requirements estimated about 45,000 placed cells on ASAP7 and 30,000 on IHP. Both estimates are wrong for this design at ``NUM_BINS = 6``, and the block is planned at its measured size instead. The trial synthesis (run T1) found that the IHP netlist holds 1.35 times the cells of the ASAP7 one, where the estimates assumed two thirds. The reason is the adders. ASAP7 maps the 19-bit accumulators and the addend stages onto full-adder and majority cells (2,438 FAx1 and 444 MAJx2 in the synthesized netlist), while IHP's library has no full-adder cell and builds the same sums from XNOR, XOR and AND-OR gates. No bin count from 4 to 8 comes near both estimates, so ``NUM_BINS`` stays at the planned 6. The design is neither padded nor cut to meet the old figures.

.. list-table::
   :header-rows: 1

   * - 
     - ASAP7
     - IHP
   * - Synthesized cells, run K2
     - 24,878
     - 33,963
   * - Placed cells of the final layout, without fill and taps, run K2
     - 27,916
     - 38,583
   * - Synthesized cells of the patched copy of release 1.1
     - 25,220
     - 34,101
   * - Placed cells of the release 1.1 ECO layout, run F2
     - 28,237
     - 38,986
   * - Die area, bound by the specification's limits
     - 8,506.99 um2, at most 8,507.0 um2
     - 1,298,293.92 um2, at most 1,298,294.0 um2

The die area bounds are the frozen outlines above, and every whole sign-off run checks them.

Power grid
~~~~~~~~~~

On ASAP7 the cells' M1 rails are joined by via stacks to straps on M9, 1.6 um wide at a pitch of 10.8 um, and by straps of 0.36 um on M8 over every 21st rail. The straps of one net stand 10.8 um apart, so no cell is more than 5.4 um of rail from a via stack. On IHP the Metal1 rails are joined to straps on TopMetal1, 2.2 um wide at a pitch of 50.4 um, and TopMetal2 is left to the chip. The grid is fed at both ends of every top strap, where the chip's grid continues it. At the workload's power (15.0 mW on ASAP7, 68.5 mW on IHP) the static drop in run K2 is 2.26% of the supply against 3%, and on IHP 0.33% against 2%. The block's figure is its whole share, since it is flat.

Clocks
~~~~~~

``core_clk`` enters at the middle of the south edge and ``hclk`` at the north edge. Each tree is built for the clock-slew limit at the slow corner (45 ps at SS on ASAP7 for the limit of 60 ps at the typical corner, 0.12 ns on IHP, whose Liberty limits every net to a fanout of 8, and 0.18 ns on the 250 MHz grade). The port budgets are counted from the mean arrival at the registers, so the constraints are read again once the trees stand.

Scan
----

Every flop is in a scan chain. On ASAP7 the asynchronous reset of the two ``core_ready`` flops needs the kit's one asynchronous flop (``DFFASRHQNx1``), which has no scan twin, so each takes the chain through a scan mux of three cells in front of ``D``: a NOR2 of ``scan_en`` and the inverted data, and an AO21 that adds ``scan_en`` and the chain input to it. ``scan_en`` thus drives plain gate inputs alone, as on the scan flops, and the layout flow keeps the mux cells from repair. On IHP their scan twins keep the reset net. There are eight chains, stitched by location after the first global placement. The fabric-clock flops form one chain and the core flops the other seven, so no chain mixes clocks and no lockup latch is needed. The shift mode holds ``scan_en`` at 1 and the functional mode holds it at 0.

250 MHz grade
-------------

``pmcw_ihp_250`` is the release 1.1 function on IHP SG13G2 with the core clock at 250 MHz, for a short-range sensor with a chip rate of 500 Mchip/s. It is built from the patched copy of release 1.1 (``make eco-source``) at ``NUM_BINS = 6``, from synthesis to GDS, and it keeps the outline, the pins and the TopMetal1 straps of release 1.1, so that it drops into the chip floorplan of ``pmcw_ihp``. The fabric clock stays at 50 MHz, which gives the product's clock ratio of 5:1, and the scan shift at 25 MHz. The bench and the power workload run at these clocks.

The functional constraints (``constraints/pmcw_ihp_250_func.sdc``) differ from those of ``pmcw_ihp`` in the core period alone, and the shift constraints are those of ``pmcw_ihp``. With the shares of the requirements the budgets at 4.000 ns are:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Setup and hold uncertainty of ``core_clk``
     - 0.120 ns and 0.050 ns
   * - Receive samples, ``frame_start`` (input delay, 40%)
     - 1.600 ns
   * - Chip bus (output delay, 50%)
     - 2.000 ns
   * - Result stream (output delay, 45%)
     - 1.800 ns
   * - AHB-Lite (50% of ``hclk``)
     - 10.0 ns
   * - Crossings in both directions and ``core_rst_n`` into its synchronizer
     - 4.000 ns, one core period

The accumulate loop has about 3.1 ns between the clock-to-output of ``start`` or ``acc`` and the setup of ``acc``. Synthesis at the grade's period builds a parallel-prefix carry over the sign-extended bits and keeps a ripple over the low bits, which have time. A full parallel-prefix network over all 19 bits costs 1.3 points of utilization and would end above the utilization check's 63.5% in this outline, so the grade keeps the adder that the period asks for. The core reset's bound of one period leaves its path 0.21 ns at sign-off (run K19), because the tree's latency counts against it.

The outline is that of ``pmcw_ihp`` (1,248.96 x 1,039.50 um). The scan-swapped netlist at 4.000 ns takes 753,419 um2, 60.30% of the core. The grade's layout adds 5.1% to it, so the grade's floorplan stage stops a netlist above 0.635 / 1.051 = 60.4% of the core, and the final layout must hold at most 63.5% by the utilization check, whose target stays 62% +/- 1.5 points.

The grade keeps its repair and its clock tree small to fit that bound. It repairs setup at placement to zero slack, after the clock tree with a margin of 0.15 ns and again on the global routes, without pin swaps or rebuilt cones of logic, and then sizes cells down on paths with slack beyond the margin. Every flop is swapped for the scan twin of drive 1, which repair sizes up where a path needs it. The clock tree may use ``sg13g2_buf_2`` and lets its leaves reach 0.18 ns at the slow corner, so that most leaves are of drive 2. The final layout holds 63.39% of the core (run K19). These are the grade's settings beside the kit's (``flow/ihp/pmcw_ihp_250.tcl``).

Eight-bin derivative
--------------------

``pmcw_asap7_8bin`` is the release 1.1 function on ASAP7 at 1.0 GHz with eight range bins per transmit-receive pair, for a corner-radar derivative of the ASAP7 SoC that needs more range coverage. Eight is the largest bin count that the architecture accepts. ``make eight-bin-source`` copies the patched RTL of release 1.1 (``make eco-source``) into ``build/8bin/rtl`` and sets the default of ``NUM_BINS`` in ``pmcw_top`` to 8. The rule compares the copy with the patched RTL and stops if anything else differs. The clocks, port budgets and constraint files are those of ``pmcw_asap7``, and no port depends on ``NUM_BINS`` (``res_bin`` has three bits at every bin count).

The bench is the patched bench of release 1.1 with its twelve runs at the ASAP7 clocks. It reads the bin count from ``INFO``. The patched case generator writes the cases of these runs at eight bins (``build/eco1/model/make_cases.py --bins 8 --output build/8bin/tests/cases``), and the six-bin output of both generators is unchanged. At eight bins the readout of both transmitters takes 64 cycles, so the ``frames`` case walks its frame starts at L = 156 through offsets from -7 to 66 cycles around a readout, with a budget of 13,000 cycles of its own. The readout's zero slack (both transmitters dumping in one cycle at L = 128, the 64th result leaving on the edge of the next reload) occurs in the ``echo`` case, and the generator stops when no eight-bin case reaches it.

.. list-table::
   :header-rows: 1

   * - 
     - ``NUM_BINS = 6``
     - ``NUM_BINS = 8``
   * - Correlators, per band
     - 48, 12
     - 64, 16
   * - Replica window
     - 7 chips
     - 9 chips
   * - Results per dump of a transmitter
     - 24
     - 32
   * - Sliced flops of the slot script
     - 3,937
     - 5,153
   * - Synthesized cells, registers and area (patched copy)
     - 25,220, 7,535, 4,165.2 um2
     - 31,598, 9,343, 5,238.5 um2
   * - Scan-swapped cells and taps at the floorplan
     - 4,704.6 um2 (release 1.0)
     - 5,958.4 um2

Outline
~~~~~~~

The derivative's outline is sized as the release's was. A first pass to GDS at a trial outline of 295 rows and 2,384 sites (trial N1 of the run record) held 6,295.5 um2 of cells and 38.8 um2 of taps. Taps grow with the core, so ``6,295.5 / (0.62 - 38.8 / 10,253.8) = 10,217 um2`` of core gives 62%. The die keeps the ratio of 1.6:1, as the release's does, and the core fits inside margins of 1.08 um. The nearest outline on the row and site grid is fixed and never grows.

.. list-table::
   :header-rows: 1

   * - 
     - ``pmcw_asap7_8bin``
   * - Rows and sites
     - 294 rows of 0.27 um, 2,376 sites of 0.054 um
   * - Core
     - 128.304 x 79.380 um (10,184.8 um2)
   * - Die
     - 130.464 x 81.540 um (10,638.03 um2), 1.6000:1
   * - Die area, a limit of the specification since release 1.4
     - at most 10,638.1 um2

The layout added 6.3% to the scan-swapped cells and taps in trial N1, so the floorplan stage stops a netlist above ``0.63 / 1.063 = 59.2%`` of the core. The fixed outline starts at 58.50%.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The floorplan is the release's at eight bins: 16 correlator columns per band, the west sample column with two copies per band, the east readout column and the two strips. The slot script is generated again from the eight-bin RTL by the same generator. The strips are sized for the derivative (``--south-strip 0.13 --north-strip 0.06``, against 0.18 and 0.08 by default), because at the release's shares the bands would need about 76% at detailed placement, more than a density of 0.62 allows beside the 26% that the slots lock. With the derivative's shares the bands hold 67% to 70% at detailed placement.

The pins stand on the edges and in the order of release 1.1's ASAP7 block. ``flow/common/pins_spread.tcl`` reads each pin's edge and position from the release floorplan and scales the position along the longer edge between the corner keep-outs of 2 um, so the order and the relative gaps stay and ``core_clk`` stays at the middle of the south edge (x = 65.196 um of 130.464 um). Each pin keeps its layer and size. Sign-off's frozen check holds the ports and the pin order against the release 1.1 layout.

Power grid
~~~~~~~~~~

The M9 straps are 2.4 um wide at the release's pitch of 10.8 um, against 1.6 um in the release, and the stacks from the rails to M9 have up to four cuts a row instead of two. The straps run 79 um between their feed points, 12% longer than the release's, and in trial N1 with the release grid the drop rose from 12 mV at the strap ends to 30 mV in the middle of the core at the default activity. Two stacks also lost both of their cuts where cells crowded them, and their rails drew the worst drop of the core. The wider straps carry the same current with two thirds of the drop along them, and a stack keeps its rail where cells crowd two of its cuts. The M8 straps over every 21st rail are unchanged. At the workload's power (19.25 mW) the static drop of trial N3 is 1.82% on VDD and 1.37% on VSS, against 3% (2.27% with the release grid in trial N1).

Spare cells and ECO 2
---------------------

From release 1.4 the eight-bin derivative carries spare cells, so that a change after its tape-out can be made in metal alone. ``pmcw_asap7_8bin_eco2`` is the first such change (ECO 2, the ``BUS_ERROR`` bit of ``STATUS``), made on the derivative's signed layout. The derivative keeps its RTL, constraints, outline, pins and frozen table, and its layout before release 1.4 stays buildable from commit fc9d919 (release 1.3).

Spare groups
~~~~~~~~~~~~

A group holds the cells that a small change of this block takes, each input tied by the group's own tie cells and each output left open:

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Count
   * - Inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
   * - Hold delay
     - ``HB1xp67_ASAP7_75t_R``
     - 1
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 1 each
   * - AOI22, OAI22
     - ``AOI22xp5_ASAP7_75t_R``, ``OAI22xp5_ASAP7_75t_R``
     - 1 each
   * - XOR2
     - ``XOR2x2_ASAP7_75t_R``
     - 1
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
   * - Ties
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each

The inverters, buffer, NAND2, NOR2 and XOR2 are the drive strengths that synthesis and repair use most in this layout, and the XOR2x2 is one site narrower than the XOR2x1. The AOI22 and OAI22 are the xp5 cells, because a band row leaves at most 53 free sites between the slot columns and the grid's via stacks and a group must fit two such rows. Every hold-delay cell of the kit is an xp cell, which synthesis does not use, so the group takes the smallest. A group takes 106 sites (1.55 um2) in two abutting rows. The inputs of each gate alternate between the two ties, because with both inputs of a cell on one tie the routing ECO crossed pin stubs of the NOR2 and XOR2. The flops' data inputs are tied high, because with data tied low sign-off's ``equiv`` left two of them undecided.

The groups are placed by ``flow/common/spare_cells.tcl`` after the floorplan and before global placement, as fixed cells named ``spare_<region>_<index>_<function>``, and every later step finds them by that name. The grid pitch is the square root of the core area over 42 groups (15.6 um). Each region of the slot generator first takes enough groups that every point of it lies within 15 um of one, and the remaining groups go where the logic, weighed by cell area, most outweighs its groups, which is the bands. The spare flops join the clock of their region before the tree is built, and the scan stitch takes them into the chains of that clock like any other flop. Repair never resizes or moves a spare cell.

The strips hold the configuration registers, where this block's changes have landed. Release 1.1's change took 13 ``hclk`` flops and 18 ``core_clk`` flops, each in a gated set, and its logic took 290 cells on ASAP7, so the strips carry more flops than their logic would give them: the north strip at least 16 on ``hclk``, half of them on ``snapshot_clk``, and the south strip at least 24 on ``core_clk``, shared over the plain clock and the pending and active gated clocks, so that a new bit of a gated set needs no enable gate. A change of release 1.1's logic size is beyond the spares of one region, and would take new base layers.

.. list-table:: Spare groups of the derivative (trial R2, equal in K10)
   :header-rows: 1

   * - Region
     - Groups
     - Cells
     - Area
     - Spare flops and their clocks
   * - South strip
     - 5
     - 80
     - 13.19 um2
     - 25: ``core_clk`` 9, pending clock 8, active clock 8
   * - North strip
     - 5
     - 75
     - 11.37 um2
     - 20: ``hclk`` 10, ``snapshot_clk`` 10
   * - West column
     - 4
     - 52
     - 6.18 um2
     - 8 on ``core_clk``
   * - East column
     - 4
     - 52
     - 6.18 um2
     - 8 on ``core_clk``
   * - Each of the four bands
     - 6
     - 78
     - 9.27 um2
     - 12 on ``core_clk``
   * - Block
     - 42
     - 571
     - 74.0 um2
     - 109

The spares add 0.73% of the core. The farthest placed cell lies 16.3 um from a group, and 116 of the 35,761 other placed cells lie beyond 15 um.

The spare-cell list (``spares.tsv`` in the hand-off) gives each spare's name, cell, place, clock at the root and at the leaf, clock gate, group and region.

ECO 2
~~~~~

``make layout-asap7-8bin-eco2`` derives the change from the ECO 2 patch and makes it on the derivative's signed database. ``scripts/eco2_derive.py`` cuts ``pmcw_ahb_regs`` of the derivative's copy and of the ECO 2 copy at their registers, proves every common endpoint unchanged or changed, and takes the new register's next state whole. For each changed endpoint the difference of the old and new next states is swept by SAT to its real support and mapped to the spare functions, so the new endpoint is the old net through an XOR2 with that difference, and the large unchanged cones (the commit's legality and the staged-value sums) stay as they are. ``flow/common/eco2_spares.tcl`` then takes the nearest free spare of each function, with an AOI22, OAI22 or XOR2 standing in for a scarcer gate where its extra inputs are tied off, and the free spare flop nearest to the register's logic on the register's own clock net, matched by cell and clock. It stops when no such spare lies within 40 um. It frees the spares' inputs from their ties, joins the signals and routes only the changed nets. It adds no cell and moves none.

The patch reads nets of the base where they already compute part of it, such as the address decode. The derivation traces the cells of the derivative's signed netlist that the patch inputs alone drive, takes the function of each of their nets, and writes a net into a function's cover wherever the cover gets smaller. Each net that the patch reads is proved equal to its function of the patch inputs by SAT on the netlist's own cells, and the mapped patch is proved against the ECO copy with those cells in place. Only the registers of the netlist carry RTL names, so a net is chosen by its function and never by its name. If the nets make the patch no smaller, it reads the patch inputs alone.

A spare gate is free while its output drives nothing. A spare flop is free while its output is open or only continues its scan chain, into the next scan input or to a scan output, directly or through the buffers and delay cells that hold repair put there. When the stage takes such a flop, the patch joins its output net as new loads and the chain stays as it was, so the scan shift check runs on the ECO netlist with the derivative's chain files. The stage lists the free and taken spares by region, function and clock root in its log and in ``eco2_spare_use.tsv`` beside its other reports.

.. list-table:: ECO 2 on the derivative (run M3)
   :header-rows: 1

   * - Item
     - ``pmcw_asap7_8bin_eco2``
   * - Endpoints compared, changed
     - 739, 4 (``hrdata[3]`` and the next states of ``write_phase``, ``hresp`` and ``hreadyout``)
   * - New register
     - ``bus_error``, next state over 12 inputs
   * - Patch gates
     - 27 (8 NOR, 4 NAND, 9 NOT, 4 XOR, 1 AOI3, 1 OAI3), reading 4 nets of the base, and 2 of the NOT gates are inverters of the base read at their outputs
   * - Spares free before the ECO
     - 378 gates and 109 flops, every spare of the derivative
   * - Spares taken
     - 25 gates from 5 groups and 1 flop (``spare_north_strip_4_flop_0`` on the ``hclk`` tree), 2.0 to 19.7 um from their pins
   * - Nets routed again
     - 54, on M1 to M7 and V1 to V6
   * - Worst new path, setup at SS and hold at FF
     - +1,059 ps and +11.0 ps
   * - Frozen table
     - 0 changes of base layers, ports, pins, pin order, outline and clock trees

Release 1.4's derivation (trial M2) rebuilt the decode from the ports. It took 44 gates and 42 spare gates from 8 groups, and its stage saw 52 of the 109 spare flops as free.

The change needs new masks of M1 to M7 and their vias, and none of the base layers, M8, M9, V7 or V8. The netlist is proved equal to the ECO 2 RTL by the equivalence checker, on a copy in which the spare flop carries its register's name, and by sign-off's ``equiv`` and ``rtl`` checks.
