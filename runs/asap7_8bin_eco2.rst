Spare cells and ECO 2
=====================

Release 1.4 gives the eight-bin derivative (``pmcw_asap7_8bin``) spare cells and makes ECO 2 (``BUS_ERROR`` in ``STATUS``) in metal on them, as the level ``pmcw_asap7_8bin_eco2``. The trials R1 and R2 are layouts of the derivative with spare groups, and M1 and M2 are runs of the ECO stage. Run K10 is the clean-checkout ``make signoff`` of the release.

Spare groups
------------

R1 placed 42 groups by ``flow/common/spare_cells.tcl`` on the region bounds that the slot generator writes (``--regions``), with each flop's data input tied low. The layout routed and passed every sign-off check but ``equiv`` and ``record``:

.. code-block:: text

   ERROR equiv        4 of 5 items passed, 205 s
           error registers: 2 of 9402 registers' next states are undecided: spare_north_strip_3_flop_3, spare_north_strip_4_flop_2

Both flops sit on ``snapshot_clk``. With the data inputs tied high (R2) every spare flop is decided. The scan shift check also failed on R1, because it looked only for escaped instance names and the spares have plain ones, and the parasitics check of the views stopped on the open outputs of the spares (``net 'NULL' not found``). Both checks now take such names and outputs. A check round of the routing ECO crossed pin stubs again once. That round now routes the crossed nets a second time with the stubs blocked before it fails, which the released levels never reach.

R2 is the derivative of release 1.4. Its groups are those of the specification (Spare cells and ECO 2): 571 cells and 74.0 um2 in 42 groups, with 20 spare flops in the north strip (10 on ``hclk``, 10 on ``snapshot_clk``) and 25 in the south strip (9 on ``core_clk``, 8 on each of the pending and active clocks). The farthest placed cell lies 16.3 um from a group, and 116 of the 35,761 other placed cells lie beyond 15 um. Every spare keeps its cell, place, fixed status and ties to the signed database (``spare_list.tcl``), and the abstract is byte-identical to release 1.3's.

.. list-table:: The derivative before and after the spares
   :header-rows: 1

   * -
     - Release 1.3 (N3, K9)
     - With spares (R2)
   * - Utilization (check)
     - 62.15% (6,290.7 um2)
     - 63.24% (6,402.0 um2)
   * - Placed cells without fill and taps
     - 35,288
     - 36,332, the 571 spares included
   * - Hold buffers
     - 1,641
     - 1,863
   * - Density at detailed placement: south, north, west, east
     - 39.3%, 31.7%, 23.1%, 52.3%
     - 41.5%, 35.5%, 25.2%, 53.2%
   * - Density at detailed placement: bands 0 to 3
     - 66.9%, 69.4%, 70.0%, 67.7%
     - 66.9%, 69.2%, 70.0%, 68.5%
   * - Placed worst slack: accumulate, addend, sample fan-out, replica fan-out
     - +65, +75, +75, +83 ps
     - +37, +66, +66, +74 ps
   * - Placed worst slack: outer select, readout, ports, core reset
     - +147, +337, at least +316, +515 ps
     - +152, +325, at least +318, +489 ps
   * - Sign-off setup at SS, hold at FF
     - +54.8 ps, +10.2 ps
     - +52.5 ps, +10.1 ps
   * - Workload power, static drop on VDD
     - 19.25 mW, 1.82%
     - 19.32 mW, 1.68%
   * - SLVT share, sliced flops within two rows
     - 0%, 5,153 of 5,153
     - 0%, 5,153 of 5,153
   * - Wire length (sign-off)
     - 166,010 um
     - 171,040 um

The plan expected about 62.9%. The spares add 74.0 um2, and hold repair adds 222 buffers more than in release 1.3, 56 of them on the scan outputs of spare flops, which are chain links like any other. The placed accumulate loop lost 28 ps at ``g_band[1]`` bin 0, where the legalizer moved loop cells round a group, and the slack after routing lost 2.3 ps. The record check of sign-off failed on the wire length (+3%, against 2%), so the derivative's row of ``runs/signoff.csv`` was written again from R2 with ``--record``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 47 s
   PASS  frozen       2 of 2 items passed, 101 s
   PASS  equiv        5 of 5 items passed, 397 s
   PASS  slack        30 of 30 items passed, 777 s
   PASS  ir           2 of 2 items passed, 782 s
   PASS  drc          3 of 3 items passed, 1102 s
   PASS  gatesim      24 of 24 items passed, 1120 s
   PASS  mutants      2 of 2 items passed, 1183 s
   SIGNOFF PASS pmcw_asap7_8bin: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The frozen check holds the ports and the pin order against release 1.1 (0 changes each), structure and equivalence asked for no entry about the spare cells, and sign-off's DRC ran on 36 of the die's 126 windows.

.. image:: pmcw_asap7_8bin_spares.png
   :alt: The derivative with its 42 spare groups marked

ECO 2
-----

``scripts/eco2_derive.py`` cut ``pmcw_ahb_regs`` of both copies at their registers (527 inputs and 741 endpoints in the derivative's copy, one more of each in the ECO copy) and proved 735 of the 739 common endpoints unchanged. The changed endpoints and the new register:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Structural support
     - Support after SAT sweeping
     - Patch
   * - ``hrdata[3]``
     - 21
     - 8 (``read_phase``, ``data_index``, ``bus_error``)
     - old xor 1 product
   * - ``write_phase`` next state
     - 77
     - 16 (the address phase and ``hresetn``)
     - old xor 1 product
   * - ``hresp`` and ``hreadyout`` next states
     - 79
     - 18 (the address phase, ``hresetn``, ``hresp``, ``hreadyout``)
     - old xor 2 products, shared
   * - ``bus_error`` next state (new)
     - 12
     - 12
     - 9 products

Mapped to the spare functions the patch has 44 gates (16 NOR, 11 NAND, 11 NOT, 4 XOR, 1 AOI3, 1 OAI3), which a SAT proof holds equal to the ECO copy at every changed endpoint. That is more than the plan's dozen gates, because the patch rebuilds the address decode from the ports instead of reusing decode nets of the base. Two of its inverters are existing inverters of the base, read at their outputs.

M1 ran the stage on R1. The ECO level passed structure, crossings, frozen and ``rtl``, and the equivalence checker gave no answer on the ECO netlist, because it found no relation between the registers, while the base with spares and a scratch layout with few spares were proved. The flop that holds ``bus_error`` keeps its spare name in the layout, so the checker had no name to pair it by. The proof now reads a copy of the netlist in which that flop carries the register's name from the resynthesized ECO copy (a script beside the equivalence rules in ``tools/``). On that copy the checker proved the ECO netlist equal to the ECO 2 RTL in under a minute.

M2 ran the stage on R2. It took 42 spare gates from 8 groups (north strip 3 and 4, band 3 groups 4 and 5, band 2 group 5, band 1 group 5, east column groups 2 and 3) and the spare flop ``spare_north_strip_4_flop_0`` on ``clknet_leaf_7_hclk``, whose net is that of ``u_ahb_regs.code_length[0]``, 19.9 um from its pins. The gates stand 1.0 to 28.0 um from their pins (mean 12.1 um), within the limit of 40 um. Where a group had no free gate of a function, an AOI22, OAI22 or XOR2 stood in with its extra inputs tied off.

The spares that M2 took, with the patch node, its function, the cell and the distance to the pins that it joins, in um (``build/pmcw_asap7_8bin_eco2/eco/reports/eco2_spares.tsv``):

.. code-block:: text

   g0                         NOT   _34680_                      INVx1_ASAP7_75t_R      base inverter
   g2                         NOT   _56232_                      INVx1_ASAP7_75t_R      base inverter
   flop:u_ahb_regs.bus_error  flop  spare_north_strip_4_flop_0   SDFHx1_ASAP7_75t_R     19.92
   g1                         NOT   spare_north_strip_3_inv_1    INVx1_ASAP7_75t_R      6.82
   g3                         NOT   spare_north_strip_3_inv_0    INVx1_ASAP7_75t_R      7.06
   g4                         NOT   spare_north_strip_3_xor2     XOR2x2_ASAP7_75t_R     7.90
   g5                         NOT   spare_band_3_4_inv_1         INVx1_ASAP7_75t_R      12.24
   g6                         NOT   spare_band_3_5_inv_0         INVx1_ASAP7_75t_R      4.06
   g7                         NOT   spare_band_3_5_inv_1         INVx1_ASAP7_75t_R      3.35
   g8                         NOR   spare_band_3_5_nor2          NOR2x1_ASAP7_75t_R     9.99
   g9                         NOR   spare_north_strip_4_nor2     NOR2x1_ASAP7_75t_R     9.50
   g10                        NOR   spare_north_strip_3_oai22    OAI22xp5_ASAP7_75t_R   15.89
   g11                        NAND  spare_north_strip_3_nand2    NAND2x1_ASAP7_75t_R    12.85
   g12                        NOR   spare_north_strip_3_nor2     NOR2x1_ASAP7_75t_R     14.60
   g13                        NOR   spare_north_strip_3_aoi22    AOI22xp5_ASAP7_75t_R   12.75
   g14                        NAND  spare_band_3_4_aoi22         AOI22xp5_ASAP7_75t_R   11.74
   g15                        NOR   spare_band_3_4_nor2          NOR2x1_ASAP7_75t_R     10.26
   g16                        NOR   spare_north_strip_4_aoi22    AOI22xp5_ASAP7_75t_R   9.28
   g17                        NAND  spare_north_strip_4_nand2    NAND2x1_ASAP7_75t_R    4.85
   g18                        NOT   spare_north_strip_4_inv_0    INVx1_ASAP7_75t_R      8.18
   g19                        NAND  spare_east_column_3_nand2    NAND2x1_ASAP7_75t_R    18.17
   g20                        NOR   spare_band_3_4_oai22         OAI22xp5_ASAP7_75t_R   24.38
   g21                        NOR   spare_band_3_5_oai22         OAI22xp5_ASAP7_75t_R   10.40
   g22                        NAND  spare_band_3_4_nand2         NAND2x1_ASAP7_75t_R    14.72
   g23                        NOR   spare_east_column_3_oai22    OAI22xp5_ASAP7_75t_R   16.05
   g24                        NAND  spare_east_column_3_aoi22    AOI22xp5_ASAP7_75t_R   11.62
   g25                        NOR   spare_east_column_2_oai22    OAI22xp5_ASAP7_75t_R   28.03
   g26                        XOR   spare_band_3_5_xor2          XOR2x2_ASAP7_75t_R     13.25
   g27                        XOR   spare_east_column_3_xor2     XOR2x2_ASAP7_75t_R     20.77
   g28                        XOR   spare_band_3_4_xor2          XOR2x2_ASAP7_75t_R     18.54
   g29                        NAND  spare_band_2_5_nand2         NAND2x1_ASAP7_75t_R    11.42
   g30                        NOR   spare_band_2_5_nor2          NOR2x1_ASAP7_75t_R     9.55
   g31                        NAND  spare_band_2_5_oai22         OAI22xp5_ASAP7_75t_R   13.52
   g32                        NAND  spare_band_2_5_aoi22         AOI22xp5_ASAP7_75t_R   13.64
   g33                        NOR   spare_east_column_2_nor2     NOR2x1_ASAP7_75t_R     16.49
   g34                        NAND  spare_east_column_2_nand2    NAND2x1_ASAP7_75t_R    11.08
   g35                        NOR   spare_east_column_2_aoi22    AOI22xp5_ASAP7_75t_R   7.03
   g36                        XOR   spare_band_2_5_xor2          XOR2x2_ASAP7_75t_R     10.25
   g37                        NAND  spare_band_3_5_nand2         NAND2x1_ASAP7_75t_R    9.93
   g38                        NOR   spare_east_column_3_nor2     NOR2x1_ASAP7_75t_R     19.05
   g39                        NOT   spare_band_2_5_inv_1         INVx1_ASAP7_75t_R      4.46
   g40                        NOR   spare_band_1_5_oai22         OAI22xp5_ASAP7_75t_R   26.88
   g41                        AOI3  spare_band_3_5_aoi22         AOI22xp5_ASAP7_75t_R   4.19
   g42                        OAI3  spare_north_strip_4_oai22    OAI22xp5_ASAP7_75t_R   10.48
   g43                        NOT   spare_north_strip_4_xor2     XOR2x2_ASAP7_75t_R     1.04


.. code-block:: text

   eco2: 90 nets routed again, on layers M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   eco2 paths: slow func setup worst slack 1059.0 ps from hwdata[2] to u_ahb_regs.write_phase$_SDFF_PP0_/D
   eco2 paths: slow func hold worst slack 57.3 ps from hwrite to u_ahb_regs.read_phase$_SDFF_PP0_/D
   eco2 paths: fast func setup worst slack 1480.8 ps from hwdata[2] to u_ahb_regs.write_phase$_SDFF_PP0_/D
   eco2 paths: fast func hold worst slack 22.4 ps from hwrite to u_ahb_regs.read_phase$_SDFF_PP0_/D

All 90 nets use M1 and M2, 82 use M3, 59 M4, 39 M5, 22 M6 and 9 M7, so the change needs new masks of M1 to M7 and V1 to V6, and none of the base layers, M8, M9 or V7 and V8. No hold repair was needed, so no spare buffer or delay cell was taken. The new paths keep more than 1 ns of setup at SS and 22 ps of hold at FF.

.. image:: pmcw_asap7_8bin_eco2_cells.png
   :alt: ECO 2 on the derivative, with the spare groups, the spares in use and the wires routed again marked

The ECO level gave SIGNOFF PASS in M2, with the figures of the derivative but for the new paths:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 134 s
   PASS  equiv        5 of 5 items passed
   PASS  rtl          5 of 5 items passed, 1068 s
   SIGNOFF PASS pmcw_asap7_8bin_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The frozen table reports 0 changes on each of ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, so every cell, fill included, stands where the base has it and only wires and vias changed. Structure and equivalence asked for no entry about the spare cells on either level.

.. list-table:: The derivative and the ECO level at sign-off
   :header-rows: 1

   * -
     - ``pmcw_asap7_8bin`` (R2)
     - ``pmcw_asap7_8bin_eco2`` (M2)
   * - Setup at SS, hold at FF
     - +52.5 ps, +10.1 ps
     - +52.0 ps, +10.1 ps
   * - Hold at SS
     - +28.4 ps
     - +28.6 ps
   * - Utilization, placed cells without fill and taps
     - 63.24%, 36,332
     - 63.24%, the same cells
   * - Wire length
     - 171,040 um
     - 172,040 um
   * - Workload power, static drop on VDD and VSS
     - 19.32 mW, 1.68% and 1.33%
     - 19.32 mW, 1.68% and 1.33%
   * - Bench, coverage, mutants
     - 12 runs, 99.76% and 99.34%, 30 of 30
     - 12 runs, 100% and 100%, 30 of 30

The scan shift check shifts through all eight chains of the ECO netlist with the derivative's chain files, since the ECO changes no scan connection, and the four-state reset check, utilization, SLVT share and slice report pass on it. The equivalence checker proves the ECO netlist equal to the ECO 2 RTL (``make equivalence-final-asap7-8bin-eco2``).

Checks of the views
-------------------

The derivative's and the ECO level's abstracts pass the geometry, harness, OpenROAD and grid checks, and the ECO level's abstract equals the derivative's. The timing-model check's tolerance for both was derived again on R2's models, as for release 1.3: the largest bound is 3.28 ps (interpolation 2.10 ps and 1.18 ps from the slew difference at the pins, at the late ``chip_data`` arcs of the slow model), and the largest difference 1.5 ps, so the tolerance is 3.3 ps instead of 3.1 ps.

The check of the hand-off parasitics passes the functional mode exactly on both levels and fails the shift mode:

.. code-block:: text

   view parasitics: shift slow setup 4018.097 4015.889 +2.208 1.0 FAIL
   view parasitics: shift slow hold 32.660 28.407 +4.253 1.0 FAIL
   view parasitics: shift fast setup 4365.556 4363.597 +1.959 1.0 FAIL
   view parasitics: shift fast hold 9.658 10.072 -0.414 1.0 PASS

In release 1.3 the same check passed, with differences below 1 ps. OpenSTA passes no clock through ``ICGx1`` while its test enable is held at 1, which the shift files do through ``scan_en``, so it leaves the registers behind the 12 clock gates untimed, and the hand-off step picks the reference register of the port budgets among the other registers (integration notes, Scan). The spare flops changed the chains' order, and the worst shift hold of sign-off is now ``scan_in[6]`` into ``u_cfg_cdc.pending_outer[115]``, a register behind the pending clock gate whose clock pin OpenSTA leaves without a clock. Three ways of timing those registers in OpenSTA from the same views were tried, and none gave sign-off's figures:

* a case of 0 on each gate's test enable, which the constant from ``scan_en`` overrides (hold at SS +28.62 ps);
* a combinational generated clock at each gate's output, which loses the latency of the tree above it (hold misses of 176 ps);
* the case moved from ``scan_en`` to the scan enables of the flops, which times the gated registers but keeps the reference register of the shift files and adds the paths into the gates' test enables (setup at SS +3,461.7 ps, hold +28.62 ps).

The item is listed as open. Sign-off times the registers behind the gates, and its worst shift hold at FF (+10.1 ps) is also the worst of the functional mode.

Run K10
-------

K10 was ``make signoff`` in a fresh clone of commit 50a55bd with the locked limits beside it, started with an empty HOME. It built all seven levels in 52 minutes, signed them off in three lanes and ran the own checks four at a time, in 122 minutes in all. The derivative's and the ECO level's routed DEFs, the derivative's abstract and the ECO's spare table are byte-identical to those of R2 and M2, and the views of the five other levels equal those of release 1.3 (K9).

.. code-block:: text

   PASS  sign-off run of pmcw_asap7_8bin: SIGNOFF PASS pmcw_asap7_8bin: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  sign-off run of pmcw_asap7_8bin_eco2: SIGNOFF PASS pmcw_asap7_8bin_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  check-release-views
   PASS  check-lef-asap7-8bin
   PASS  check-lef-asap7-8bin-eco2
   PASS  equivalence-final-asap7-8bin-eco2
   FAIL  view-parasitics-asap7-8bin
   FAIL  view-parasitics-asap7-8bin-eco2
   signoff: 94 passed, 2 failed

The record check passed on both levels against the rows that R2 and M2 wrote. The two failures are those of the shift mode described above, with the same figures.

Run Q1
------

In K10 the three cycle-order tests of the ECO 2 bench (``ahb`` run) held no commit, so they passed on the copy whose accepted commit clears ``BUS_ERROR`` (``tests/faults/eco2_commit_clears.patch``), and only the other tests caught that fault. Each test now has an accepted ``COMMIT`` between its ERROR and a ``STATUS`` read in the same back-to-back stream, and it expects the bit still set in the read right behind the commit, because a commit never clears it (interface guide, Registers). The races of the interface guide (Races) are tested as before. The read behind each commit also expects ``BUSY`` set and ``REFUSED`` clear, so the commit is seen to be accepted, and it judges bit 3 against the bench's own record of the bit as well, which a commit leaves as it is.

.. list-table:: The cycle-order tests, each stream back to back
   :header-rows: 1

   * - Test
     - Transfers, with the bit that each ``STATUS`` read expects
   * - An ERROR and the ``STATUS`` reads next to it
     - ``STATUS`` read (0), ERROR, ``STATUS`` read (1), ``COMMIT``, ``STATUS`` read (1)
   * - A write of 1 with an ERROR right behind it
     - write of 1 to ``STATUS``, halfword write (ERROR), ``COMMIT``, ``STATUS`` read (1)
   * - An ERROR with a write of 1 right behind it
     - write to ``INFO`` (ERROR), ``COMMIT``, ``STATUS`` read (1), ERROR, write of 1 to ``STATUS``, ``STATUS`` read (0)

The third race ends with the bit clear whatever a commit does, so its test gains an earlier ERROR with the commit behind it. A transfer that follows the one right behind an ERROR starts two cycles after it, because that one's address phase spans both ERROR cycles, and the bench checks this distance instead of one cycle.

``make fault-eco2-commit-clears`` now also fails unless the ``ahb`` run on the faulty copy fails with the message of each cycle-order test. Q1 ran it once with the bench of commit 950d30b, where it reported the fault as missed, and then with the new bench:

.. code-block:: text

   fault eco2_commit_clears: run ahb failed with BUS_ERROR is 0 behind an accepted COMMIT that follows an ERROR and a STATUS read, expected 1
   fault eco2_commit_clears: run ahb failed with BUS_ERROR is 0 behind an accepted COMMIT that follows an ERROR right behind a write of 1, expected 1
   fault eco2_commit_clears: run ahb failed with BUS_ERROR is 0 behind an accepted COMMIT right behind an ERROR, expected 1
   fault eco2_commit_clears: caught

``make bench-eco2`` with the new bench took 259 s with four threads, and 277 s with the same results when it was repeated on commit f80eaea. The sign-off command ran its bench item beside coverage and mutants:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 257 s

.. list-table:: The ECO 2 bench before and after the commits (Q1)
   :header-rows: 1

   * -
     - Bench of 950d30b
     - New bench
   * - Runs passed on the ECO 2 copy
     - 12 of 12
     - 12 of 12
   * - Line and branch coverage
     - 100% (426 of 426), 100% (156 of 156)
     - 100% (426 of 426), 100% (156 of 156)
   * - Mutants caught
     - 30 of 30, control mutants 20 of 20
     - 30 of 30, control mutants 20 of 20
   * - Core cycles of the ``ahb`` run
     - 16,806
     - 16,894
   * - Cycle-order tests that fail on the commit-clears copy
     - 0 of 3
     - 3 of 3
   * - Failed checks of the ``ahb`` run on that copy
     - 8
     - 14
   * - ``make fault-eco2-commit-clears``
     - missed
     - caught
   * - ``make fault-eco2-unpatched``
     - caught (K10)
     - caught

The bench of 950d30b ran with two threads beside a fault target, so its time is not compared. Each failing read behind a commit gives two messages on the faulty copy, one from the bench's record and one from the test. The bench prints only its first 20 failures, so six more failures ahead of the cycle-order tests on that copy would hide a message, and the fault target would then report a miss. On the unpatched copy the ``ahb`` run fails 148 checks, and its cycle-order failures fall beyond the first 20, so that target does not show them. The ECO level was not signed off again, and ``make check-faults`` was not run whole, because the view faults need hand-off views that Q1's build lacks.

Free spares and net reuse (M3)
------------------------------

M2 left two things on the table. The stage counted a spare flop as taken as soon as its output reached anything but a scan input, so the 56 spare flops whose scan outputs hold repair had buffered, and the last flop of chain 2, which drives ``scan_out[2]`` through its port buffer, looked used, and it saw 52 of the 109 spare flops as free. The specification's group table gave 117 spare flops for the block, which is not the sum of its rows. The derivation rebuilt every part of the patch from the ports and registers, the address decode included, because it never looked at the base's logic.

The stage now follows a spare flop's output through buffers and delay cells, and counts the flop as free when every load found that way is a scan input or a scan output port. It lists the spares by region, function and clock root before and after the ECO, in its log and in ``eco2_spare_use.tsv``. When it takes such a flop, the patch joins the flop's output net as new loads and the chain keeps its links, and the scan shift check passes through all eight chains with the derivative's chain files.

``scripts/eco2_derive.py`` now reads the derivative's signed netlist as well. It traces the cells that the patch inputs alone drive (139 cells), works out the function of each of their nets over a function's support, and writes a net into the cover wherever the cover gets smaller. Every net that the patch reads is proved equal to its function of the patch inputs by SAT on the netlist's own cells, and the mapped patch is proved equal to the ECO copy at every changed endpoint with those cells in place. Only the registers of the netlist carry RTL names, so the nets were found by their functions:

.. code-block:: text

   eco2 derive: patch cells over the patch inputs: 44 (1 AOI3, 11 NAND, 16 NOR, 11 NOT, 1 OAI3, 4 XOR)
   eco2 derive: write_phase.d: new = old xor (1 products over 8 terms), base nets _33992_ _33981_ _33535_
   eco2 derive: bus_error.d: 4 products over 7 terms, base nets _09387_
   eco2 derive: patch cells with base nets: 27 (1 AOI3, 4 NAND, 8 NOR, 9 NOT, 1 OAI3, 4 XOR)
   eco2 derive: base net _09387_ (OR2x2_ASAP7_75t_R) equals its function of 6 patch inputs (SAT proof), read by hrdata[3], bus_error.d: data_index.q[0] data_index.q[1] data_index.q[2] data_index.q[3] data_index.q[4] data_index.q[5]
   eco2 derive: base net _33535_ (AND3x2_ASAP7_75t_R) equals its function of 3 patch inputs (SAT proof), read by write_phase.d, hresp.d, hreadyout.d: hready hsel htrans[1]
   eco2 derive: base net _33981_ (AO21x1_ASAP7_75t_R) equals its function of 4 patch inputs (SAT proof), read by write_phase.d, hresp.d, hreadyout.d: haddr[2] haddr[4] haddr[5] haddr[6]
   eco2 derive: base net _33992_ (OR5x1_ASAP7_75t_R) equals its function of 5 patch inputs (SAT proof), read by write_phase.d, hresp.d, hreadyout.d: haddr[0] haddr[1] hsize[0] hsize[1] hsize[2]

The data index decode (``_09387_``) serves the read of ``STATUS`` and the clear of ``bus_error``, and the address phase and the address and size decodes serve the three write-phase endpoints. The address bits ``haddr[3]``, ``haddr[4]`` and ``haddr[7]`` still enter as ports, because no net of the base made the cover smaller with them. Two of the nine NOT gates are again inverters of the base, read at their outputs. The patch is 27 gates instead of 44, which is still above the plan's dozen: the new register's next state takes 4 products, and each changed endpoint keeps its XOR2.

M3 is the stage with both changes on the derivative of the development build (its routed DEF equal to the main build's, md5 ``7808e8729cf740679d34e606f7034e6b``), and the sign-off run of the ECO level on it. It took 25 spare gates from 5 groups (north strip 4, band 3 groups 4 and 5, band 2 group 5, east column 3) and again ``spare_north_strip_4_flop_0`` on the ``hclk`` tree, 19.4 um from its pins. Its output net keeps the scan input of ``spare_north_strip_4_flop_1`` beside the new loads. The gates stand 2.0 to 19.7 um from their pins (mean 9.7 um). Every spare of the derivative was free before the ECO:

.. code-block:: text

   eco2 spares: region       function clock    source                               spares in_use free taken left
   eco2 spares: north_strip  flop     _09346_  u_ahb_regs.u_snapshot_gate.u_cell        10      0   10     0   10
   eco2 spares: north_strip  flop     hclk     port                                     10      0   10     1    9
   eco2 spares: south_strip  flop     _09344_  u_cfg_cdc.u_active_gate.u_cell            8      0    8     0    8
   eco2 spares: south_strip  flop     _09345_  u_cfg_cdc.u_pending_gate.u_cell           8      0    8     0    8
   eco2: 487 spares, 0 in use before the ECO, 487 free, 26 taken, 461 left
   eco2: 109 of 109 spare flops free before the ECO
   eco2: u_ahb_regs.bus_error reads spare_north_strip_4_flop_0_q, which keeps its 1 chain loads (spare_north_strip_4_flop_1/SI)
   eco2: 54 nets routed again, on layers M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   eco2 paths: slow func setup worst slack 1059.2 ps from hwdata[2] to u_ahb_regs.write_phase$_SDFF_PP0_/D
   eco2 paths: slow func hold worst slack 31.9 ps from hresetn to spare_north_strip_4_flop_0/D
   eco2 paths: fast func setup worst slack 1480.8 ps from hwdata[2] to u_ahb_regs.write_phase$_SDFF_PP0_/D
   eco2 paths: fast func hold worst slack 11.0 ps from hresetn to spare_north_strip_4_flop_0/D

All 54 nets use M1 and M2, 48 use M3, 40 M4, 28 M5, 20 M6 and 10 M7, so the change still needs new masks of M1 to M7 and V1 to V6 and none of the base layers, M8, M9, V7 or V8. The 54 nets are the 25 outputs of the spare gates, the flop's output net, the tie nets of the 5 groups, the 4 base nets and 14 other nets of the base that the patch reads or whose pins it moved. The worst new setup path is the base's write-phase logic in front of its XOR2 and stays at +1,059 ps. The worst new hold path at FF is shorter than in M2 (+11.0 ps against +22.4 ps), because the next state of ``bus_error`` now passes only an OAI22 and an inverter from ``hresetn`` to the flop. It is still above the level's worst hold.

.. list-table:: ECO 2 before and after, on the same derivative
   :header-rows: 1

   * -
     - Release 1.4 (M2)
     - Rebuilt (M3)
   * - Patch gates
     - 44 (16 NOR, 11 NAND, 11 NOT, 4 XOR, 1 AOI3, 1 OAI3)
     - 27 (8 NOR, 4 NAND, 9 NOT, 4 XOR, 1 AOI3, 1 OAI3)
   * - Nets of the base read
     - 2 inverter outputs
     - 4 decode nets and 2 inverter outputs
   * - Spare flops free before the ECO
     - 52 of 109
     - 109 of 109
   * - Spares taken
     - 42 gates from 8 groups, 1 flop
     - 25 gates from 5 groups, 1 flop
   * - Distance of the gates to their pins
     - 1.0 to 28.0 um, mean 12.1 um
     - 2.0 to 19.7 um, mean 9.7 um
   * - Nets routed again, layers
     - 90, M1 to M7
     - 54, M1 to M7
   * - New paths: setup at SS, hold at FF
     - +1,059.0 ps, +22.4 ps
     - +1,059.2 ps, +11.0 ps
   * - Level: setup at SS, hold at FF, hold at SS
     - +52.0 ps, +10.1 ps, +28.6 ps
     - +52.5 ps, +9.7 ps, +27.0 ps
   * - Wire length, nets rerouted (sign-off)
     - 172,036 um, 1,200
     - 171,591 um, 1,056
   * - Workload power, static drop on VDD
     - 19.32 mW, 1.68%
     - 19.32 mW, 1.68%

The level's worst hold at FF is still the scan path from ``scan_in[6]`` into ``u_cfg_cdc.pending_outer[115]``, which the ECO does not touch. It lost 0.4 ps because sign-off took ``addend_i[0]`` of ``g_band[1]`` bin 1 as the reference register of the ``core_clk`` port budgets instead of ``addend_i[1]``, whose clock arrives a little later. The wire length fell by 0.3%, within the record check's 2%, and the rows of ``runs/signoff.csv`` and ``runs/signoff_timing_8bin_eco2.csv`` were written again from M3.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 122 s
   PASS  slack        30 of 30 items passed, 685 s
   PASS  equiv        5 of 5 items passed, 722 s
   PASS  rtl          5 of 5 items passed, 733 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pmcw_asap7_8bin_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The frozen table again reports 0 changes on each of ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, and 0 cells added, removed, resized or moved. The bench passed with 100% line and branch coverage and 30 of 30 mutants caught. The scan shift check, the four-state reset check, utilization (63.24%), SLVT share (0%), the slice report (5,153 of 5,153), the comparison of the abstract with the derivative's and the equivalence checker's proof of the ECO netlist against the ECO 2 RTL passed. Five of the six checks of the views passed. The parasitics check matches the functional mode exactly and fails the shift mode as before, for the cause given above:

.. code-block:: text

   view parasitics: shift slow setup 3893.277 3891.375 +1.902 1.0 FAIL
   view parasitics: shift slow hold 29.866 27.020 +2.846 1.0 FAIL
   view parasitics: shift fast setup 4308.178 4306.285 +1.893 1.0 FAIL
   view parasitics: shift fast hold 9.382 9.706 -0.324 1.0 PASS

The ECO level's routed DEF of M3 has the md5 ``613b88fc1c65f7c1a3321e264b0049bc``. The picture ``pmcw_asap7_8bin_eco2_cells.png`` shows M3. Hold repair with spare buffers and delay cells was again not needed, and so is still untried, and the stage still does not repeat the routing ECO's check of crossed pin stubs (sign-off's DRC found none).

In run K11, the clean-checkout ``make signoff`` of release 1.4.1 (run record of the shift views), the stage made the ECO level again with a routed DEF equal to M3's, and the level gave SIGNOFF PASS with the bench of Q1. With the new shift files of that release the parasitics check passes both modes on the ECO level and on the derivative.
