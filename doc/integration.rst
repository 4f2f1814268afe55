Integration notes
=================

The block is delivered as a hard macro for each kit, placed flat from the same RTL. This page tells you what the surrounding chip must provide and what it gets back. The figures come from run K2, the clean-checkout ``make signoff`` of commit 554ea53 (release 1.0), which builds the views and then signs both levels off.

Views
-----

``make handoff`` builds the views of both levels, and ``make handoff-asap7`` or ``make handoff-ihp`` those of one. Each view is made from the database that the level is signed off on, which is ``build/pmcw_asap7/eco/`` on ASAP7 (after the routing ECO) and ``build/pmcw_ihp/final/`` on IHP, and is gathered into ``build/<level>/handoff/``. ``MANIFEST.tsv`` in that folder lists every file with its size and SHA-256, the commit that it was built from and whether the tree was clean. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - What was run on it
   * - Layout
     - ``pmcw_top.gds``
     - Merged with the kit's cell layouts and fill, copied from the signed-off folder
     - The sign-off run (DRC, LVS and the layout checks, which read it with the DEF)
   * - Abstract
     - ``pmcw_top.lef``
     - Written by the router from the database, with every layer in use blocked over the die
     - The hand-off check of its obstructed layers against the layers of the routed DEF, and of the pin edges
   * - Timing models
     - ``pmcw_top_slow.lib``, ``pmcw_top_fast.lib``
     - Functional mode, each corner in a session with that corner alone, from that corner's stand-alone constraints without ``set_driving_cell``
     - Nothing
   * - Netlist
     - ``pmcw_top.v``
     - Written from the signed-off database, without taps and fill
     - The scan shift simulation and the four-state reset check of run K2 read this file. The sign-off run reads the same netlist from the DEF and proves it equal to the RTL.
   * - Parasitics
     - ``pmcw_top.spef``
     - Extracted by OpenROAD from the DEF with the kit's rules, which hold one process corner, so one file serves both corners. This is the extraction that the sign-off run makes, before it raises and lowers the capacitance for its corners on IHP.
     - The readback of the constraints, in the router's timer. The sign-off run extracts its own.
   * - Constraints
     - ``pmcw_top_func_slow.sdc``, ``pmcw_top_func_fast.sdc``, ``pmcw_top_shift_slow.sdc``, ``pmcw_top_shift_fast.sdc``
     - Written from the committed constraints of each mode at each corner, with every value resolved
     - The readback of run K2, in the router's timer, against the committed constraints
   * - Slot script
     - ``slots.tcl``
     - Generated from the RTL by ``scripts/gen_slots.py``
     - The slice report of the signed-off placement
   * - Scan chains
     - ``scan_chains.txt``, ``scan_order.txt``
     - Written by the scan stitch of the layout
     - The scan shift simulation of the signed-off netlist (``make check-scan-<kit>``)

On ASAP7 the technology LEF has no via resistance, so the flow settings give the cuts the figures of the kit's RC script (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8) before the extraction, as the sign-off run does.

Note that the abstract, the timing models and the parasitics have not been read by any tool in the way that you will use them. If your flow finds a fault in one of them, the database and the scripts in ``flow/common/`` rebuild it.

Pins
----

Every signal pin stands on its edge, as the abstract of run K2 shows.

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

.. list-table:: Clock latency inside the block, run K2
   :header-rows: 1

   * - Level
     - Clock
     - Slow corner: mean, early, late
     - Fast corner: mean, early, late
   * - ``pmcw_asap7``
     - ``core_clk``
     - 313.2, 287.7, 338.8 ps
     - 161.6, 149.6, 173.5 ps
   * - ``pmcw_asap7``
     - ``hclk``
     - 174.8, 161.7, 187.8 ps
     - 89.8, 83.5, 96.2 ps
   * - ``pmcw_ihp``
     - ``core_clk``
     - 1.504, 1.428, 1.579 ns
     - 0.670, 0.637, 0.704 ns
   * - ``pmcw_ihp``
     - ``hclk``
     - 0.960, 0.917, 1.013 ns
     - 0.426, 0.406, 0.448 ns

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

``core_rst_n`` is asynchronous. It enters through a two-flop synchronizer, and the constraints bound its path to one core period and check no hold on it.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints find the reference register with a Tcl procedure of the sign-off installation, which your tools do not have. The hand-off files need no such procedure and source nothing. They hold the clocks, uncertainties, derates, case analysis, drivers, loads and every exception with its reason as a comment, and each port delay names its reference register as a pin (``-reference_pin [get_pins {...}]``). The timer then takes that pin's arrival at whatever corner you time, and an output keeps the credit of the clock path that its register shares with the reference register.

The procedure picks the register anew at each corner, and in run K2 it picked different registers at the slow and the fast corner, so there is one file per mode and corner. Each file gives exactly the worst slacks and the port slacks of the committed constraints at its corner (run K2, within 0.001 ps). The slow file timed at the fast corner differs by at most 1.2 ps at a port on ASAP7 and 7 ps on IHP. The readback is recorded with the hand-off views in the runs.

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/handoff_ports.py`` reads the two timing models and gives, for each group of ports, the worst setup and hold at the clock pin, and the range of clock-to-output delay at the load of the constraints. That load is 4 fF on ASAP7 and 10 fF on IHP, and 10 fF and 25 fF on ``chip_data``. Both checks are read at zero transition on the clock and the data pin. The figures are from run K2. A negative setup means that the data may arrive after the clock edge at the pin, because the clock reaches the registers a tree later.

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
     - 406.2 to 431.0
     - 210.1 to 218.8
   * - ``res_*``
     - output 450
     - 
     - 
     - 396.1 to 435.7
     - 203.7 to 220.7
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
     - 288.9 to 712.4
     - 145.7 to 358.9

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
     - -0.651, -0.326
     - 0.993, 0.458
     - 
     - 
   * - ``frame_start``
     - input 2.410
     - -0.632, -0.308
     - 0.930, 0.433
     - 
     - 
   * - ``chip_data``
     - output 3.012
     - 
     - 
     - 1.938 to 1.972
     - 0.854 to 0.866
   * - ``res_*``
     - output 2.711
     - 
     - 
     - 1.864 to 2.070
     - 0.811 to 0.894
   * - AHB-Lite inputs, ``hresetn``
     - input 10
     - 2.191, 0.849
     - 0.406, 0.190
     - 
     - 
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - output 10
     - 
     - 
     - 1.498 to 3.715
     - 0.645 to 1.571

The models cover the functional mode at the boundary alone. They leave out the crossings between ``core_clk`` and ``hclk``, which lie inside the block and are bounded by its own constraints, and the exceptions that end inside the block. They count no driver on an input, so your flow adds the driving cell of the chip. The scan ports are modelled with ``scan_en`` held at 0, so the shift mode is not in the models, and you time it with the shift files (``pmcw_top_shift_slow.sdc`` and ``pmcw_top_shift_fast.sdc``).

Power
-----

The grid has M1 rails with straps on M8 and M9 on ASAP7, and Metal1 rails with straps on TopMetal1 on IHP. Every top strap runs the height of the core and is a supply pin of the abstract. Feed the block from the chip's grid at both ends of every top strap, where the chip's grid continues it. The static drop was analysed with exactly those feed points.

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
     - 2.26% of 0.63 V, against 3% (K2)
     - 0.33% of 1.08 V, against 2% (K2)

Routing over the block
----------------------

The abstract blocks every layer that the block uses over the whole die, apart from the supply pins. The chip can route over the block only on the layer above the block's top layer.

* On ASAP7 the block uses M1 to M9, so only the Pad layer is free. A via from it may land on the block's M9 supply straps alone.
* On IHP the block uses Metal1 to TopMetal1 and has no TopMetal2 shape (``make check-topmetal2-ihp``). TopMetal2 belongs to the chip. Your TopMetal2 lines over the block must keep the kit's rule TM2.bR: 5 um between two TopMetal2 lines where one is wider than 5 um and they run side by side for more than 50 um, power straps and rings included.

Scan
----

The block has eight chains. The functional mode holds ``scan_en`` at 0, and the shift mode at 1. ``scan_chains.txt`` gives each chain's clock, length and whether its ``scan_out`` returns the pattern inverted, and ``scan_order.txt`` lists every flop of every chain in shift order with its parity. A parity of 1 marks a flop that holds its ``scan_in`` bit inverted. The ASAP7 scan flops have an inverting output, and the IHP ones do not.

.. list-table:: Chains of the signed-off layouts, run K2
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - ``scan_out`` on ASAP7
     - ``scan_out`` on IHP
   * - 0, 2, 4
     - ``core_clk``
     - 1,005
     - inverted
     - true
   * - 1, 3
     - ``core_clk``
     - 1,006
     - true
     - true
   * - 5, 6
     - ``core_clk``
     - 1,007
     - inverted
     - true
   * - 7
     - ``hclk``
     - 463
     - inverted
     - true

No chain mixes the clocks, so no lockup latch is needed. The chains are stitched by location, so a new layout gives a new order, and you take the order from the files of the same hand-off.

Resets and start-up
-------------------

Both resets must be applied at power-up, each for at least its minimum length (8 ``core_clk`` cycles and 4 ``hclk`` cycles). ``hresetn`` must be asserted and released synchronously to ``hclk``, as AHB-Lite requires. The interface guide (Interface, Resets) gives what each reset does alone. After both are released, software configures the block:

1. Write the staged registers (polynomials, seeds, delays, outer codes, code length, range gate, ``CTRL.ENABLE``).
2. Write ``COMMIT`` and check that the response is OKAY.
3. Poll ``STATUS`` until ``BUSY`` is clear.
4. Pulse ``frame_start``. The set takes effect at this frame.

Software must commit again after every core reset, because the core reset clears the pending and active sets. The results of a frame arrive on the result stream without any register access.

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

Both corners are timed with 5% on-chip variation on cells and nets, early and late. The kit's extraction rules hold one process corner, so both corners use the same parasitics. The sign-off runs also time a typical corner, which the hand-off does not model.
