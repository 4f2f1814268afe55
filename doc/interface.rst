Interface
=========

The block has two clock domains. The core domain (``core_clk``) generates the chips and correlates the samples. The fabric domain (``hclk``) holds the AHB-Lite slave and the configuration that software writes. This page gives every port and register, the timing that you see at them, and the outcome wherever two requests meet. It describes release 1.1, whose one addition to release 1.0.1 is the outer code length (``OUTER_LENGTH``). Each place where release 1.0.1 differs says so. Release 1.4 adds the bus error flag (``BUS_ERROR`` in ``STATUS``) on the level ``pmcw_asap7_8bin_eco2`` alone, and each place that it changes says so.

Ports
-----

All core-domain inputs are sampled on the rising edge of ``core_clk`` and all core-domain outputs change after it. The same holds for the fabric domain and ``hclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 1.0 GHz (ASAP7) or 166 MHz (IHP)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, may be asserted and released at any time
   * - ``rx_valid``
     - in
     - 1
     - core
     - ``rx_data`` holds two valid samples per receiver
   * - ``rx_data``
     - in
     - 96
     - core
     - Two complex samples for each of four receivers
   * - ``frame_start``
     - in
     - 1
     - core
     - Each cycle in which it is high starts a frame
   * - ``chip_data``
     - out
     - 4
     - core
     - Two outer-coded chips for each transmitter
   * - ``res_valid``
     - out
     - 1
     - core
     - ``res_data``, ``res_pair`` and ``res_bin`` hold a result
   * - ``res_data``
     - out
     - 38
     - core
     - Correlation result, Q in [37:19], I in [18:0]
   * - ``res_pair``
     - out
     - 3
     - core
     - Transmitter in [2], receiver in [1:0]
   * - ``res_bin``
     - out
     - 3
     - core
     - Range bin, 0 to NUM_BINS - 1
   * - ``hclk``
     - in
     - 1
     - 
     - Fabric clock, 250 MHz (ASAP7) or 50 MHz (IHP)
   * - ``hresetn``
     - in
     - 1
     - fabric
     - Fabric reset, active low, asserted and released synchronously to ``hclk``
   * - ``hsel``, ``htrans``, ``haddr``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 2, 8, 1, 3, 32, 1
     - fabric
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - Scan chain outputs, tied low in the RTL and connected by scan insertion. In functional mode they show the last flop of each chain and have no defined value.

Sample and chip formats
~~~~~~~~~~~~~~~~~~~~~~~

Every sample is two's complement, 6 bits for I and 6 for Q. Sample 0 is the earlier of the two in a cycle.

.. list-table::
   :header-rows: 1

   * - Bits of ``rx_data``
     - Content
   * - ``24*r + 12*s + 5 : 24*r + 12*s``
     - I of sample ``s`` of receiver ``r``
   * - ``24*r + 12*s + 11 : 24*r + 12*s + 6``
     - Q of sample ``s`` of receiver ``r``

``chip_data[2*t + s]`` is chip ``s`` of transmitter ``t``, where chip 0 is the earlier one. A chip of 0 is transmitted with phase 0 and a chip of 1 with phase 180 degrees.

Results are two's complement, 19 bits for I and 19 for Q, and never wrap or saturate.

Chip stream
-----------

Each transmitter has a code generator, a 16-bit Galois LFSR that is advanced two steps per cycle. With state ``x`` and polynomial register ``p``, a step is ``x' = (x >> 1) ^ (x[0] ? p : 0)`` and the chip is ``x[0]`` before the step. Chip ``i`` of every code period is therefore bit 0 of the seed advanced ``i`` times. A code period holds ``L`` chips (``CODE_LENGTH``), and the chip after chip ``L - 1`` is the seed's chip again. Because two chips leave every cycle, a period of odd length ends in the middle of a cycle, and the next period starts with the second chip of that cycle.

The outer code is a word of up to 64 bits per transmitter, and its length ``M`` (``OUTER_LENGTH``, 1 to 64) is shared by both transmitters. The chips of period ``k`` of a frame (counted from 0 at the frame start) are XORed with bit ``k mod M`` of the transmitter's outer code before they reach ``chip_data``. Bits ``M`` to 63 of the outer code are not used. The correlators use the chips without the outer code.

The period count restarts at every frame start, whatever the count of the frame before, so a frame of any length starts with bit 0. With ``M`` of 1 every period of a frame carries bit 0.

Release 1.0.1 has no ``OUTER_LENGTH`` and always uses ``M = 64``. Release 1.1 resets ``OUTER_LENGTH`` to 64, so software that never writes it sees the chips of release 1.0.1 exactly.

A frame starts in every cycle in which ``frame_start`` is high. The frame's first chip is chip 0 of period 0. If ``frame_start`` is high in cycle ``c``, the first two chips of the frame reach ``chip_data`` in cycle ``c + 5`` when the transmitter's delay is 0. This is the frame-start latency, and it never changes.

Each transmitter has a delay ``d`` of 0 to 63 chips. ``chip_data`` for the transmitter in cycle ``n`` holds the chips that it would hold with delay 0 in chip time ``2n - d`` and ``2n + 1 - d``. The delay in force is that of the frame that owns the undelayed chips of cycle ``n``, so a new delay applies from the frame's first cycle at ``chip_data``. A shorter delay then skips chips of the old frame and a longer one repeats them, which you avoid by not changing the delay within a transmission.

While the block is disabled, the generators emit chips of 0, and no outer-code bit is applied to them. After a core reset every earlier chip is 0, so ``chip_data`` is 0 until the first chips of an enabled frame arrive.

Correlation
-----------

A sample pair that reaches ``rx_data`` in cycle ``n`` holds the samples of chip times ``2n`` and ``2n + 1``. The correlator of transmitter ``t``, receiver ``r`` and bin ``b`` multiplies the sample of chip time ``m`` by the code chip (without outer code) of chip time ``m - g - d_t - b``, where ``g`` is the range gate (``RANGE_GATE``). A chip of 0 adds the sample and a chip of 1 subtracts it, in I and Q alike. A sample word with ``rx_valid`` low adds nothing. An echo that returns ``R`` chips after its chip left ``chip_data`` is seen in bin ``R - g``.

The offset ``g + d_t`` in force for a sample is that of the frame whose chips the sample meets. When a frame start changes the delay or the gate, the old offset stays in force until the switch given in Tap changes below, at most 32 cycles after the new frame's first chips have reached ``chip_data``.

Code periods and dumps
~~~~~~~~~~~~~~~~~~~~~~

The sums of one transmitter run over exactly one code period of its bin-0 replica, the code chip of chip time ``m - g - d_t``. For bin ``b`` the replica runs ``b`` chips behind, so its window holds the last ``b`` chips of the previous period and misses the last ``b`` chips of its own.

Every code chip carries two flags:

* period start, on chip 0 of every period except the first chip of a frame, which gets it only when the rule below says so;
* restart, on the first chip of a frame that does not carry period start.

The first chip of a frame carries period start when the previous frame was enabled, its last chip was chip ``L - 1`` of its period, and the transmitter's delay and the gate are unchanged. Otherwise it carries restart. The first chip of a frame that disables the block carries the flag too (its chips are 0), so that the last period before it is dumped.

The correlators of a transmitter handle the samples of a cycle in chip-time order. For each sample, the flags of its bin-0 replica chip act before the sample is added:

* Period start dumps the sums of all four receivers and all bins of the transmitter, if any sums are open, and opens new sums.
* Restart discards the open sums without a dump and opens new sums.

After a core reset no sums are open. A result is therefore always the sum over exactly ``L`` consecutive chip times.

Tap changes
~~~~~~~~~~~

A frame start changes the taps of transmitter ``t`` when it makes an enabled set active whose delay ``d_t`` or gate differs from those of the active set. A disabling frame keeps the taps. Let the frame's first chip be chip time ``2W``, where ``W`` is the cycle in which it reaches ``chip_data`` at delay 0 (5 cycles after ``frame_start`` is high), ``o`` the old offset ``g + d_t`` and ``o'`` the new one. The correlators of the transmitter take the samples of the cycles before the switch cycle ``N`` with offset ``o`` and those from cycle ``N`` on with ``o'``:

* ``N = W + ceil(o / 2)`` when ``o'`` is at least ``o``. The last chip of the old frame, chip time ``2W - 1``, meets its sample with the old offset.
* ``N = W + floor(o' / 2)`` when ``o'`` is smaller than ``o``. The first chip of the new frame meets its sample, of chip time ``2W + o'``, with the new offset.

Until the switch, the period-start flags of the old frame's chips act as before. From the switch on, the period-start flags of every chip before chip time ``2N`` are ignored for the transmitter, so no flag dumps sums that mix two offsets. The first chip of the new frame carries restart, which opens the new frame's first sums.

When the previous frame was enabled and its last chip was chip ``L - 1`` of its period, and ``o'`` is at least ``o``, the completed period is dumped at the sample of chip time ``2W + o``, the first after its last sample, exactly as a period start of the next chip would dump it. Its results are the sums over its own ``L`` samples with the old offset.

When ``o'`` is smaller than ``o``, the new frame's window opens while the old period still has ``o - o'`` samples to take. Each correlator has one accumulator, so the completed period is lost, and so is any period of the old frame whose dump would fall at or after chip time ``2N``, unless a further tap change comes before the switch (below). This misses the requirement that each correlator be dumped at each code-period end without losing a sample.

A frame start that changes the taps of the transmitter again before the switch of the previous change, in a cycle ``W2`` no later than that switch's cycle ``N``, is judged against the offset ``o`` still in force. Let ``N2`` be the switch cycle that the rules above give for a single change from ``o`` to the new frame's offset ``o''`` at ``W2``, and let ``S = W + ceil(o / 2)`` be the switch that the period before the previous change needs, where chip time ``2W`` is the previous frame's first chip. When that period ended on the previous frame start and ``S`` is no later than ``N2``, the window keeps ``o`` until the period's last sample, dumps the period at the sample of chip time ``2W + o``, the first after its last, and takes ``o''`` at ``S``, as after a single change from ``o`` to ``o''``. This is always so when ``o''`` is at least ``o``, and it holds whether the previous change raised or lowered the offset. Otherwise the window takes ``o''`` at ``N`` when ``N`` is no later than ``N2``, or else at ``N2``, and a period that ended on the previous frame start is lost, because its dump would come after chip time ``2 N2``, when the new offset is already in force. That happens only when ``o''`` is smaller than ``o`` and the frame between the two changes holds fewer than 32 cycles. A further change before the switch that is then pending is judged against that switch alone: the window keeps it, with the dump that it carries, when it comes no later than the new change's own switch, and otherwise takes the new change's switch, and the dump is lost.

Result stream
~~~~~~~~~~~~~

A dump of transmitter ``t`` produces ``4 * NUM_BINS`` results, in receiver order 0 to 3 and within a receiver in bin order 0 to ``NUM_BINS - 1``. They leave on consecutive cycles with ``res_valid`` high. ``res_pair`` is ``{t, r}``.

The dump time of a transmitter is the cycle of the sample word whose sample 0 carries the period start, or the next cycle when sample 1 carries it. The readout serves dumps in order of dump time, and transmitter 0 first when both dump in the same cycle. The first result of a dump leaves no later than 8 cycles after its dump time, or directly after the last result of the other transmitter's readout when that one is still running. A readout always takes its last result from the shadows no later than the edge at which the same transmitter's next dump reloads them, because dumps of one transmitter are at least 64 cycles apart and two readouts take at most ``8 * NUM_BINS`` cycles.

``res_valid`` is low in every other cycle, and ``res_data``, ``res_pair`` and ``res_bin`` then hold their last values. They are not reset, so they hold across a core reset too, and they are unknown after power-up until the first result. The stream has no backpressure.

A frame start does not disturb a readout in progress.

Disabling and enabling
~~~~~~~~~~~~~~~~~~~~~~

A frame start that makes a disabled configuration active stops the generators. The delay and gate of the previous frame stay in force, the history drains to ``chip_data``, and the last complete period of each transmitter is dumped and read out. The clocks of the correlator bank then stop. An enabling frame start restarts them, and its first chip carries restart.

An enabling frame start with a new delay or gate is a tap change (Tap changes above). The last complete period before the disabling frame is dumped with its own offset, because its dump falls before the switch, unless the enabling frame start follows the disabling one so closely that the dump, at chip time ``2D + o`` for a disabling frame whose first chip is chip time ``2D``, falls at or after chip time ``2N`` of the enabling frame.

Registers
---------

Software writes the staged registers and then writes ``COMMIT``. A legal commit copies every staged register at once into the core, where it waits until the next frame start and then takes effect. Every register is 32 bits wide and word-addressed, at the byte address ``haddr``. Bits that a table does not name read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x04
     - ``CODE_LENGTH``
     - RW
     - 128
     - [12:0] code length ``L``, legal from 128 to 4096
   * - 0x08
     - ``RANGE_GATE``
     - RW
     - 0
     - [5:0] range gate ``g``
   * - 0x0C
     - ``COMMIT``
     - W
     - 
     - Any write commits, whatever its data. Reads return 0.
   * - 0x10
     - ``STATUS``
     - R, W (release 1.4)
     - see below
     - [0] ``BUSY``, [1] ``REFUSED``, [2] ``CUT``, [3] ``BUS_ERROR`` (release 1.4)
   * - 0x14
     - ``INFO``
     - R
     - 
     - [3:0] ``NUM_BINS``
   * - 0x18
     - ``OUTER_LENGTH``
     - RW
     - 64
     - [6:0] outer code length ``M`` in periods, legal from 1 to 64
   * - 0x20, 0x40
     - ``TXn_POLY``
     - RW
     - 0xB400
     - [15:0] LFSR polynomial of transmitter n (0x20 for 0, 0x40 for 1)
   * - 0x24, 0x44
     - ``TXn_SEED``
     - RW
     - 0x0001, 0x8000
     - [15:0] LFSR seed
   * - 0x28, 0x48
     - ``TXn_DELAY``
     - RW
     - 0
     - [5:0] delay ``d`` in chips
   * - 0x30, 0x50
     - ``TXn_OUTER_LO``
     - RW
     - 0
     - Outer code bits 31 to 0
   * - 0x34, 0x54
     - ``TXn_OUTER_HI``
     - RW
     - 0
     - Outer code bits 63 to 32

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``BUSY``
     - A commit is in flight: from the cycle after an accepted ``COMMIT`` until the core has taken it and the handshake has returned. A core reset may end it before the core has taken the commit (Resets). After an ``hclk`` reset it stays set until the core has lowered an acknowledge that was still high.
   * - 1
     - ``REFUSED``
     - The last write within the ``COMMIT`` word (byte addresses 0x0C to 0x0F) got ERROR. Cleared by an accepted commit and by ``hresetn``.
   * - 2
     - ``CUT``
     - ``hresetn`` was asserted during a commit, from the data phase of its ``COMMIT`` write until ``BUSY`` cleared, so the commit may or may not have taken effect. Cleared by an accepted commit. It is not cleared by ``hresetn`` and is undefined after power-up until the first accepted commit.
   * - 3
     - ``BUS_ERROR``
     - Release 1.4 only. The slave has answered a transfer with ERROR since the bit was last cleared. It is set at the edge that ends the first cycle of the ERROR response, and cleared only by ``hresetn`` and by a write of 1 to this bit. An accepted commit leaves it as it is. On every other level the bit reads as 0.

Bus responses
~~~~~~~~~~~~~

Every transfer completes with no wait state. The slave answers with the two-cycle ERROR response, and changes nothing, to:

* a transfer whose ``hsize`` is not a word (``3'b010``), or whose address is not a multiple of 4;
* a read or write of an address that the table does not list;
* a write to ``INFO``, and before release 1.4 a write to ``STATUS``;
* a write to ``COMMIT`` while ``BUSY`` is set;
* a write to ``COMMIT`` while the core is in reset, and until the second ``hclk`` edge after it has left its reset (Resets);
* a write to ``COMMIT`` when the staged registers hold an illegal set: ``L`` below 128 or above 4096, ``M`` of 0 or above 64, or ``TXn_DELAY + RANGE_GATE`` above 63 for either transmitter.

In release 1.0.1, address 0x18 is not listed and gets ERROR like any other unlisted address.

In release 1.4 every ERROR response above sets ``BUS_ERROR``, whatever the transfer. A write to ``STATUS`` gets OKAY. Its bit 3 clears ``BUS_ERROR`` when it is 1 and leaves it when it is 0, and its other bits are ignored, so ``BUSY``, ``REFUSED`` and ``CUT`` never change by a write.

The legality of a commit is judged in its data phase, from the staged registers, which by then hold every earlier write, including one in the data phase just before. IDLE and BUSY transfers, and cycles with ``hsel`` or ``hready`` low, get OKAY with no effect. A read returns the register's value including any earlier write.

Using the bus error flag
~~~~~~~~~~~~~~~~~~~~~~~~

``REFUSED`` reports only the last write to ``COMMIT``, so a staging write that gets ERROR (a halfword write of a polynomial, for example) is no longer visible once a legal ``COMMIT`` follows it. The commit is then accepted with the old value of that register. On release 1.4 ``BUS_ERROR`` shows such a write:

#. Write ``0x8`` to ``STATUS`` to clear ``BUS_ERROR`` before you stage a configuration.
#. Write the staged registers.
#. Read ``STATUS`` before you write ``COMMIT``. If ``BUS_ERROR`` is set, a transfer since step 1 got ERROR, so clear the bit and stage the configuration again.
#. Write ``COMMIT`` and read ``STATUS`` once ``BUSY`` is clear. ``REFUSED`` tells you whether the commit was accepted, and ``BUS_ERROR`` whether any transfer since step 1 got ERROR, including a refused ``COMMIT``.

Configuration crossing
----------------------

An accepted commit copies the staged registers into a snapshot register and raises a request towards the core. The core copies the snapshot into its pending set when the synchronized request arrives, and acknowledges. The fabric side lowers the request when the synchronized acknowledge arrives, and ``BUSY`` clears when the acknowledge has fallen again. With the clocks of either kit, the pending set is written at most 4 ``hclk`` cycles after the end of the commit's data phase, and a ``STATUS`` read whose data phase starts 8 ``hclk`` cycles or more after that end sees ``BUSY`` clear.

The pending set becomes active at the next frame start. Staged writes during a commit are allowed, and apply at the next commit.

Races
~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A commit whose copy into the pending set falls on the edge at which a frame's set becomes active (edge ``c + 2`` when ``frame_start`` is high in cycle ``c``, the edge after the one that samples it)
     - The frame takes the old pending set, and the new set takes effect at the next frame start. A copy one edge earlier is taken by the frame. To have a set take effect at a given frame, wait until ``BUSY`` is clear before that frame starts.
   * - Two commits before one frame start
     - The frame takes the later one.
   * - ``COMMIT`` while ``BUSY``
     - ERROR, nothing changes, ``REFUSED`` is set.
   * - ``COMMIT`` while the core is in reset, or in its first two ``hclk`` cycles after (Resets)
     - ERROR, nothing changes, ``REFUSED`` is set. ``BUSY`` does not show the core reset.
   * - A staged write followed at once by ``COMMIT``
     - The commit is judged on, and copies, the value just written.
   * - A frame start during a readout
     - The readout continues unchanged.
   * - A frame start on a period boundary with unchanged delay and gate
     - The completed period is dumped.
   * - A frame start on a period boundary with a new delay or gate, where the transmitter's new offset ``g + d_t`` is at least the old one
     - The completed period is dumped with the old offset, at the sample after its last (Tap changes).
   * - A frame start on a period boundary with a new delay or gate, where the transmitter's new offset is smaller than the old one
     - The completed period is lost, because its last samples are also the first samples of the new frame's window, unless a further tap change comes before the switch (Tap changes).
   * - A frame start with a new delay or gate before the switch of the previous tap change
     - The period before the previous change is dumped, whether that change raised or lowered the offset, unless the new offset is the smaller and that period's dump would come after the new frame's own switch (Tap changes).
   * - A frame start in the cycle after a word whose second chip started a period
     - The period that ended with the first chip of that word is dumped. The chip after it starts a period that the frame start discards.
   * - ``frame_start`` high in consecutive cycles
     - Each cycle starts a frame of one word.
   * - A commit of a new ``M`` during a frame
     - The frame keeps the ``M`` with which it started to its end, like every other value of its set. The next frame start makes the new ``M`` active, and that frame's period 0 carries bit 0.
   * - A commit of a new ``M`` racing a frame start
     - As for any commit racing a frame start (first row): a copy into the pending set on the activation edge leaves the frame on the old ``M``, and a copy one edge earlier gives the frame the new ``M`` from its period 0.
   * - An ERROR response and a ``STATUS`` read next to it (release 1.4)
     - A read in the transfer right behind the ERROR, whose address phase is in the second ERROR cycle, sees ``BUS_ERROR`` set. A read in the transfer just ahead of it does not, because its data phase ends before the ERROR response starts.
   * - A write of 1 to ``STATUS[3]`` with an ERROR in the transfer right behind it (release 1.4)
     - ``BUS_ERROR`` is set. The write clears it at the end of its data phase, and the ERROR sets it one cycle later. A read right behind the write, with no ERROR between, sees the bit clear.
   * - An ERROR with a write of 1 to ``STATUS[3]`` in the transfer right behind it (release 1.4)
     - ``BUS_ERROR`` is clear. The ERROR sets it before the write's data phase, which clears it.
   * - A set and a clear of ``BUS_ERROR`` at one edge (release 1.4)
     - The set wins. One master cannot give them together, because the first ERROR cycle and the data phase of a write are never the same cycle.
   * - A staged write that gets ERROR followed at once by a legal ``COMMIT`` (release 1.4)
     - The commit is accepted with the old value of the register, ``REFUSED`` is clear and ``BUS_ERROR`` stays set.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Takes effect
     - Ends
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - The core logic is reset at the third ``core_clk`` edge at which it is sampled low, and at every later one
     - The third ``core_clk`` edge at which it is sampled high is the first at which ``frame_start`` and ``rx_valid`` are accepted
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - At the first ``hclk`` edge at which it is sampled low
     - The first transfer whose address phase is sampled with ``hresetn`` high is served

A core reset alone clears the pending and active configuration (disabled, with ``M`` of 64), the chip history, every flag, the frame control and the readout. ``chip_data`` is 0 and ``res_valid`` is low from the third edge of the reset until an enabled frame produces chips or results. Sums that were open are discarded. The staged registers and the snapshot keep their values, and the fabric side keeps serving transfers. It drops its request towards the core as soon as ``core_rst_n`` falls, and it refuses every ``COMMIT`` (ERROR, ``REFUSED`` set) from then until the second ``hclk`` edge after the core has left its reset, so that no commit is accepted that the core cannot take. A commit in flight when the core reset arrives may or may not take effect, so software commits again after every core reset.

An hclk reset alone returns the staged registers to their reset values (``OUTER_LENGTH`` to 64), clears ``REFUSED`` and ``BUS_ERROR`` and lowers the request. A ``STATUS`` read in the first transfer after the reset returns ``BUS_ERROR`` at 0. A core reset leaves ``BUS_ERROR`` as it is. The core keeps running on its active and pending configuration. A commit that the reset cuts off takes effect whole or not at all, because the snapshot is not written while ``hresetn`` is low, and ``CUT`` is set. ``hreadyout`` is high and ``hresp`` is OKAY during the reset.

Both resets may be asserted in any order and at any time, including every cycle of a commit. The block needs both at power-up. In every order of the two, and whether or not ``hclk`` runs during the core reset, the pending set after power-up is the core reset's disabled set until software commits an enabled set: the core reset pin sets the fabric side's hold on commits at once, with no ``hclk`` edge needed, and the core never copies a request that is already high when its reset ends. ``chip_data`` stays 0 and no result appears until then.
