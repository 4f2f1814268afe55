Checks of the hand-off views
============================

Release 1.0 handed off views that no tool had read the way that a chip flow reads them. Three checks now read the files of ``build/<level>/handoff/`` and nothing of the database, and ``make handoff`` and ``make signoff`` run them. The figures below are from run K3, the clean-checkout ``make signoff`` of commit 340b38a (release 1.0.1). The checks were built in run V1, on views rebuilt from the signed-off databases of run K2, which gave the same figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - What it reads
     - Verdict in K3
   * - Parasitics against the sign-off figures
     - ``make view-parasitics-<kit>``
     - netlist, SPEF of each RC corner, stand-alone constraints of both modes
     - PASS on both kits
   * - Timing models against flat timing
     - ``make view-timing-<kit>``
     - netlist, SPEF, functional constraints, timing models, abstract
     - PASS on both kits
   * - Abstract in a harness die, pins of every view
     - ``make view-abstract-<kit>``
     - abstract, timing models, netlist, GDS, the kit's technology LEF and layer map
     - PASS on both kits

Stand-alone constraints and the reference registers
---------------------------------------------------

The committed constraints count every port budget from the clock pin of the register nearest the mean clock arrival, which the sign-off installation's procedure picks as the constraints are read. That procedure has two forms: OpenSTA's own timer takes the one built on its inner commands, and the router's timer, which lacks them, takes one built on public commands that measures the arrivals another way. In release 1.0 the stand-alone constraints were written in the router's timer, and they named other registers than sign-off on every corner (ASAP7 FF: ``u_corr.dump`` of band 3 where sign-off took ``shadow_i[3]`` of band 1, bin 4). The port slacks moved with the pick, by up to 15 ps on ASAP7 at FF, so one SPEF and these files could not give sign-off's figures.

The writer and the readback now run in OpenSTA on the hand-off netlist and SPEF, and the functional files name the registers that sign-off names, on both kits at both corners. The shift files of IHP do so too. The ASAP7 shift files name others (``code_chips[63]`` and ``outer[31]`` at SS), because OpenSTA passes no rising edge through ASAP7's clock gate ``ICGx1`` whose test enable the shift mode holds at 1. Sign-off times those registers, and the plain timer leaves 10,189 endpoints behind the 12 gates unconstrained, so its mean is taken over the free registers only. The integration notes (Scan) say how to time that mode.

Parasitics
----------

Sign-off extracts every corner with the kit's one set of rules and, on IHP, scales the capacitance unit to 1.12 at the slow corner and 0.88 at the fast one (the headers of its SPEF files in run K2). One SPEF could not serve both IHP corners, so the hand-off now holds ``pmcw_top_slow.spef`` and ``pmcw_top_fast.spef`` on both kits, written from one extraction with the unit of each corner. On ASAP7 the two files are equal. Apart from the date in the header, each file of run K3 is byte for byte the SPEF that sign-off extracted for that corner in the same run.

Each mode and corner is read in a session of its own: the kit's libraries of the corner, the netlist, the stand-alone constraints and the SPEF of the corner, with recovery, removal and clock-gating checks on, as sign-off times them.

.. list-table:: Run K3, drivers without parasitics in every session
   :header-rows: 1

   * - Kit
     - Loaded nets without parasitics
     - Left out, because the net has no load
   * - ASAP7
     - 0
     - 50 ``CON`` outputs of ``FAx1`` (the inverted carry, which the adders do not use) and the input ``htrans[0]``
   * - IHP
     - 0
     - the input ``htrans[0]``, which the slave does not read

.. list-table:: Run K3, worst slacks of the views against sign-off run K2 (tolerance 1 ps)
   :header-rows: 1

   * - Kit, mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - ASAP7, func
     - SS
     - 64.381 ps
     - 64.381 ps
     - 30.273 ps
     - 30.273 ps
   * - ASAP7, func
     - FF
     - 388.505 ps
     - 388.505 ps
     - 10.088 ps
     - 10.088 ps
   * - ASAP7, shift
     - SS
     - 3,955.724 ps
     - 3,956.012 ps
     - 30.273 ps
     - 30.273 ps
   * - ASAP7, shift
     - FF
     - 4,342.385 ps
     - 4,341.892 ps
     - 10.088 ps
     - 10.088 ps
   * - IHP, func
     - slow
     - 1.098761 ns
     - 1.098761 ns
     - 0.283547 ns
     - 0.283547 ns
   * - IHP, func
     - fast
     - 2.568072 ns
     - 2.568072 ns
     - 0.058078 ns
     - 0.058078 ns
   * - IHP, shift
     - slow
     - 15.432838 ns
     - 15.432837 ns
     - 0.283595 ns
     - 0.283595 ns
   * - IHP, shift
     - fast
     - 17.522457 ns
     - 17.522456 ns
     - 0.058080 ns
     - 0.058080 ns

Where the views name sign-off's reference registers the figures agree to sign-off's printed precision of 1 fs. The ASAP7 shift setup differs by 0.29 and 0.49 ps, from the other reference registers. The tolerance of 1 ps is a thirtieth of ASAP7's setup uncertainty and a quarter of 1% of its 400 ps input budget, so a changed budget or a lost parasitic shows above it. The sign-off figures are committed in ``runs/signoff_timing.csv``, written by ``scripts/signoff_timing.py`` from the reports of run K2.

Timing models
-------------

For each kit, at the slow and the fast corner, the check times the block flat (netlist, SPEF, functional stand-alone constraints) and a one-instance wrapper that holds the block as its Liberty cell, each in a timer session of its own, under the same clocks, drivers and loads. It compares the worst setup and hold slack at each group of inputs and the latest and earliest arrival at each group of outputs.

The model holds no register, so the wrapper cannot count a port delay from the reference register. The flat session reads each reference register's early and late arrival and rewrites every ``-reference_pin`` delay as a number: an input ``-max`` delay plus the late arrival, an input ``-min`` delay plus the early one, an output ``-max`` delay less the early arrival and an output ``-min`` delay less the late one, which is the pessimism that the timer itself applies with the pin. Flat and model are judged on those numbers. With the pin, flat timing also gives an output the credit of the clock path that its register shares with the reference register. The chip gets no such credit from the model, so the model is pessimistic at the outputs by that amount (ASAP7: 8.8 ps at ``chip_data`` and ``res_*``, 12.2 ps at the AHB-Lite outputs, at SS; IHP: 63 and 28 ps at slow). Inputs get none either way.

The first comparison failed at every output. The writer applies the derates of the constraints to the setup, hold, pulse-width and period checks of the model, but writes the clock-to-output arcs and the clock tree arcs without them, so the flat late arrivals were about 5% later and the early ones 5% earlier than the model's. Models written from copies of the constraints with and without ``set_timing_derate`` had byte-identical tables there. ``flow/common/timing_model.tcl`` now scales those delay tables by the early and late derate after writing (372 tables a model), and stops if the cell and net derates differ, because one factor is exact only when every delay of a path carries the same derate. The wrapper keeps the global derates for its port drivers and sets a derate of 1.0 on the block instance, so that the model is not derated twice.

.. list-table:: Outputs before and after the fix (model less flat, late and early arrival)
   :header-rows: 1

   * - Kit, corner
     - ``chip_data``, before
     - AHB-Lite outputs, before
     - Largest output difference, after
   * - ASAP7, SS
     - -21.5 / +21.2 ps
     - -36.1 / +15.4 ps
     - 1.0 ps
   * - ASAP7, FF
     - -10.3 / +11.2 ps
     - -17.4 / +8.0 ps
     - 1.0 ps
   * - IHP, slow
     - -0.102 / +0.103 ns
     - -0.187 / +0.080 ns
     - 0.003 ns
   * - IHP, fast
     - -0.044 / +0.045 ns
     - -0.078 / +0.034 ns
     - 0.002 ns

The "before" figures are from the release 1.0 models in run V1, on the SPEF of release 1.0.

The tolerance comes from the models' tables. For each arc of a group, the bound is the error of linear interpolation at the operating point (from the largest second divided difference of the index points around it) plus the slope of the table times the difference of the slew at the pins, since the port drivers see the port net's parasitics in the flat timing and the model's pin capacitance in the wrapper. The largest bound is 2.97 ps on ASAP7 (late ``chip_data`` at SS: 2.24 ps of interpolation between the loads of 2.88 and 11.52 fF, 0.73 ps of slew) and 6.7 ps on IHP (the same arcs at slow: 5.5 and 1.2 ps), and the tolerances are 3 ps and 7 ps. A row also fails when its own bound exceeds the tolerance. The driver's delay into the lumped pin capacitance against the real port net is not in the bound. It could not be measured apart, because the timer's port arrival leaves the driver out.

.. list-table:: Run K3, ASAP7 (ps, tolerance 3)
   :header-rows: 1

   * - Group
     - Quantity
     - SS flat
     - SS model
     - FF flat
     - FF model
     - Largest bound
   * - ``rx_valid``, ``rx_data``
     - setup / hold slack
     - 359.2 / 50.8
     - 359.6 / 50.3
     - 466.9 / 15.4
     - 467.4 / 14.7
     - 0.94
   * - ``frame_start``
     - setup / hold slack
     - 365.9 / 59.3
     - 366.3 / 58.8
     - 467.2 / 21.5
     - 467.7 / 20.8
     - 0.96
   * - AHB-Lite inputs, ``hresetn``
     - setup / hold slack
     - 1,111.9 / 32.1
     - 1,112.3 / 31.5
     - 1,510.7 / 9.4
     - 1,511.1 / 8.9
     - 0.81
   * - ``chip_data``
     - late / early arrival
     - 481.8 / 410.3
     - 482.5 / 410.5
     - 241.8 / 209.4
     - 242.7 / 209.9
     - 2.97
   * - ``res_*``
     - late / early arrival
     - 490.3 / 400.9
     - 491.3 / 401.3
     - 244.5 / 203.5
     - 245.4 / 204.0
     - 1.59
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - late / early arrival
     - 785.9 / 296.3
     - 786.6 / 296.7
     - 387.5 / 147.3
     - 388.3 / 147.8
     - 1.38

.. list-table:: Run K3, IHP (ns, tolerance 0.007)
   :header-rows: 1

   * - Group
     - Quantity
     - Slow flat
     - Slow model
     - Fast flat
     - Fast model
     - Largest bound
   * - ``rx_valid``, ``rx_data``
     - setup / hold slack
     - 2.557 / 0.317
     - 2.559 / 0.315
     - 3.080 / 0.104
     - 3.081 / 0.102
     - 0.0022
   * - ``frame_start``
     - setup / hold slack
     - 2.507 / 0.400
     - 2.508 / 0.399
     - 3.062 / 0.129
     - 3.063 / 0.128
     - 0.0029
   * - AHB-Lite inputs, ``hresetn``
     - setup / hold slack
     - 6.032 / 0.424
     - 6.030 / 0.421
     - 8.123 / 0.142
     - 8.120 / 0.141
     - 0.0039
   * - ``chip_data``
     - late / early arrival
     - 2.290 / 2.008
     - 2.293 / 2.009
     - 0.949 / 0.837
     - 0.951 / 0.838
     - 0.0067
   * - ``res_*``
     - late / early arrival
     - 2.341 / 1.919
     - 2.344 / 1.921
     - 0.946 / 0.789
     - 0.948 / 0.790
     - 0.0028
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - late / early arrival
     - 4.169 / 1.547
     - 4.172 / 1.550
     - 1.650 / 0.631
     - 1.652 / 0.633
     - 0.0028

Both models of both kits were read by the router's timer and by synthesis, which synthesized the wrapper with the kit's slow libraries and the model last, as a macro's, and kept ``u_block`` as a ``pmcw_top`` cell. Neither tool printed a warning or an error on any model. Synthesis printed notes only: the proof of its own netlist, the cell count of one with the clock met by its estimate, the latest path (``scan_in`` to the block pin) and the origin of its inputs. The router printed one warning while writing each model, that exceptions with ``-through`` or ``-to`` are left out of it, so the model may be tighter than the block. Here that concerns only the crossings inside the block, none of which ends at a port. The router's timer printed nothing even on a model with a broken table, where synthesis reported it, so the read in the timer alone shows little. The wrapper timing and the synthesis are what show that the models can be used.

Abstract
--------

A committed script writes a harness die around the block with a margin of a whole number of pin pitches (4.32 um on ASAP7, 90 pitches of M4 and M5; 40.32 um on IHP, 84 of Metal2 and 96 of Metal3), from the kit's technology LEF and the block's LEF alone. The block is a fixed macro. Each of the 250 signal pins faces a harness pin of its size and layer on the same edge, joined by one net, and VDD and VSS are left out, since the chip's grid joins them. One more net per routing layer runs from edge to edge across the middle of the block, because a missing obstruction shows only where a net wants to cross, and the pin nets never do. On IHP the TopMetal2 net must pass over the block.

.. list-table:: Run K3, harness routing and pins
   :header-rows: 1

   * - Item
     - ASAP7
     - IHP
   * - Harness die
     - 125.334 x 81.540 um
     - 1,329.60 x 1,120.14 um
   * - Nets routed and joined end to end
     - 258 of 258
     - 256 of 256
   * - Router violations, pin-access failures
     - 0, 0
     - 0, 0
   * - Wires or vias inside the outline on a blocked layer
     - 0 (every layer blocked)
     - 0 (3 TopMetal2 shapes over the block, allowed)
   * - Pins of LEF, both models and netlist (12 buses, 250 bits)
     - no mismatch
     - no mismatch
   * - LEF size against the GDS die (its DIEAREA layer)
     - equal, 116.694 x 72.900 um
     - equal, 1,248.96 x 1,039.50 um
   * - LEF pin boxes covered by GDS pin shapes of the same layer and label
     - 271 of 271 (252 labels)
     - 299 of 299 (252 labels)

Weaknesses of the abstract that the check found and does not hide:

* The obstruction of each pin layer covers the whole die, the pins included. The router reached every pin from outside, but a router that takes an obstruction over a pin as a hard blockage could refuse them.
* Run with OpenROAD's own router in place of the project's router (a trial, not committed), the harness of ASAP7 passed, and on IHP the global router took the TopMetal2 crossing net round the block on Metal5 and TopMetal1, although the abstract leaves TopMetal2 open. Why was not found. A chip that counts on TopMetal2 over the block should try its own router on it first.
* The ASAP7 abstract has no antenna figures, because the kit's LEFs have none. The IHP abstract has them on 249 of the 250 signal pins. The 250th is ``htrans[0]``, which drives nothing.

Faults
------

Each check was seen to fail on a damaged copy of the views of run K3 (the four ``fault-view-*`` targets of ``make check-faults``, run in the clone of K3 after its sign-off):

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - The check printed
   * - ``tests/faults/spef_drop_net.py``
     - the parasitics of the first net that lists two input connections (the net of the ``core_clk`` port) left out of both IHP SPEF files
     - ``view parasitics: pmcw_ihp func slow: core_clk (port) drives 1 loads without parasitics FAIL``, then ``view parasitics: FAIL``
   * - ``tests/faults/model_late_chip_data.py``
     - the late clock-to-output arc of ``chip_data[0]`` in the ASAP7 slow model made 12 ps slower
     - ``chip_data slow late 481.8 493.5 11.8 ... FAIL``, then ``view timing: FAIL``
   * - ``tests/faults/view_pin_inside.py``
     - ASAP7 ``rx_data[40]`` moved 5 um inside the block, under the M4 obstruction
     - ``unreached rx_data[40]: reached only through the block's obstruction on M4 M5 M6 M7 M8 M9``, then ``view abstract: FAIL``
   * - ``tests/faults/view_obstruction_gap.py``
     - the Metal3 obstruction left out of the IHP abstract
     - ``harness wires enter the block on Metal3, which the chip may not cross``, then ``view abstract: FAIL``
   * - ``tests/faults/view_bus_narrowed.py``
     - ``res_pair`` narrowed to two bits in the IHP fast model
     - ``bus res_pair is [1:0] of width 2 with 2 pins in the fast model, 3 pins in the abstract``, then ``view pins: FAIL``

Sign-off DRC windows of ASAP7
-----------------------------

Sign-off's DRC of ASAP7 runs its deck on 36 of the die's 96 windows of 10 um, and ``--seed`` draws others. Its report gives the count ("the deck ran on 36 of the die's 96 windows") and names no window: the report lists its items, figures and notes, and the cut-out layouts in its folder are numbered by draw (``window0`` to ``window35``), not by their place on the die. Which windows a draw covered can therefore not be read from the check's report, and no union of draws was recorded. The limit stays open: three draws of the K2 layout were clean, and no run is known to have covered every window.

Manifests
---------

``make signoff`` of run K3 wrote these manifests. A later build of the same commit can be compared with them file by file.

.. code-block:: none

   # Hand-off views of pmcw_asap7, written by scripts/handoff_manifest.py
   # commit 340b38a314f6f377aae869e89ae135ac67a58364, tree clean
   file	bytes	sha256
   pmcw_top.gds	33383426	20b0847b1d4a0c8da354af5bd275c40bae6dc0369cd8945a7636945ea42c0379
   pmcw_top.lef	39047	331d392e8b754f919e3fc4476a2ab24dbadc583ee73f1baea0d4921d86fbf944
   pmcw_top.v	3706612	5f02aa841925226524e6d2416a37a173d3ed5c353fe201922f3a5bf8ea00f7c7
   pmcw_top_fast.lib	688949	14ef1d0120a78274b01a9a9dc1edef46bd956e77a31224201412676f23b34007
   pmcw_top_fast.spef	42440376	2f031e37e768791d2d0207d63290fa488918dc39a1ca3fa8db8529bbb69063aa
   pmcw_top_func_fast.sdc	7090	28449f2dd4cc3f56cc7a83d89f66a1f65cfb5f6326982106ac72068ea82b22e5
   pmcw_top_func_slow.sdc	7027	0cd67f7a3548ea0d6eff64dcbc309f18c53bdf00eab1ddcd303b0fe94b10d537
   pmcw_top_shift_fast.sdc	6885	98e76d1b28ec55d721f893432f5eae3a6a993031619ccab61f96ec9762e5fe5f
   pmcw_top_shift_slow.sdc	6914	8760a178ea3145b9679e32e0be21883a0e99ef505617e851211e474b4d54123a
   pmcw_top_slow.lib	689149	103d2cea8b12c65bcb969d5d65da99aea652fed8b093f2861cb1d2cc0d4711be
   pmcw_top_slow.spef	42440376	2f031e37e768791d2d0207d63290fa488918dc39a1ca3fa8db8529bbb69063aa
   scan_chains.txt	1312	5c406e34053fcb2dd18489d23e1e23d4314cfd63873e2f3980ca276e24ca438b
   scan_order.txt	570200	f65fb54d56b0521b3e0f52b2847e074781d83da6e72b11073a5c4adbae5a4952
   slots.tcl	297606	e76b2ff1d8c7e8262710e2bcc4396d4c45dd15cc3c7d7a3df50ee769a6ea2348

.. code-block:: none

   # Hand-off views of pmcw_ihp, written by scripts/handoff_manifest.py
   # commit 340b38a314f6f377aae869e89ae135ac67a58364, tree clean
   file	bytes	sha256
   pmcw_top.gds	48579556	61ec415bd6e7ea091c18956198baac36fe1c15c13342276e7df9e479656391eb
   pmcw_top.lef	115209	741c5e8e895268fc9e8402dd42cbe05902bad8492a7bb5edc9142a247dcb7e80
   pmcw_top.v	6065239	150e0edc0f65499360dfa473473bd11583b9304f986196e85e37f329d31619a9
   pmcw_top_fast.lib	840484	b43334eaf1d92f8294f448957ad83bdeba9ee6281cf33e13b2336749cc19a177
   pmcw_top_fast.spef	40215909	be2b726b00027e4de09a818139356f3e46674cd0db2bba76d2515a262578d581
   pmcw_top_func_fast.sdc	6831	295040f5db76e10c3d9f4b12d430db82ce8dd26aa9d6f72451279a680ad4ddbb
   pmcw_top_func_slow.sdc	6734	2c764610f20217d0db5c09d6cf5f9bc92fcf93ab50962c84343817ecd24c9e6f
   pmcw_top_shift_fast.sdc	6815	a54766f9695d0ccb411f24113cb02b1ee48783cbc2fa02609d55bd4eb86dfa30
   pmcw_top_shift_slow.sdc	6718	908cdc0e2e276696bd09b8de9143d7d686995cd6b0ae584e080229e4639f7d87
   pmcw_top_slow.lib	834281	e2f6bef3c7c0ece65cdf8f2ad6567adfca787f476e152d08ff96a4f27254f65d
   pmcw_top_slow.spef	40215909	e7b2ee0a9f470be1153a5022385ff2b55018430693f0a5361ad6c1c7511c4cab
   scan_chains.txt	1309	0ed85eff1d489f2fa7b85b02793f7263667ab2715c78cf24ee2f15b3c29ed67f
   scan_order.txt	570200	e7b7a1ce6a3175de2c7a7e5d3f9a439c96eca187b0febe606e7759d2bd507abc
   slots.tcl	297606	e76b2ff1d8c7e8262710e2bcc4396d4c45dd15cc3c7d7a3df50ee769a6ea2348

Between two builds of one commit two kinds of view are not byte-identical, because they carry the time of writing. The SPEF files hold it in their ``*DATE`` line, and the GDS in the date fields of the library record and of every cell record (135 records on ASAP7, 66 on IHP). Every other view was byte-identical between run K3 and the views of run V1, which were written from the databases of run K2, and so were the SPEF files without their ``*DATE`` line and the GDS files apart from those date fields. On ASAP7 the slow and fast SPEF are the same file, as their checksums show.

Manifests of release 1.1
------------------------

Run K6, the clean-checkout ``make signoff`` of commit fd3dffe (release 1.1), wrote the manifests below. The release levels hold the views of release 1.0.1 rebuilt from the same scripts, and their files equal those of run K3 above apart from the dates in the GDS and SPEF. The ECO levels hold the views of release 1.1 that ``make handoff`` writes. A later release can be compared with them file by file.

.. code-block:: none

   # Hand-off views of pmcw_asap7, written by scripts/handoff_manifest.py
   # commit fd3dffea6056cd8ea985bb9d5b35a089c4b638f3, tree clean
   file	bytes	sha256
   pmcw_top.gds	33383426	e784d803b0e495165589e63f03bd7e206b48a2c9f9b89e79ee06501b3458d407
   pmcw_top.lef	39047	331d392e8b754f919e3fc4476a2ab24dbadc583ee73f1baea0d4921d86fbf944
   pmcw_top.v	3706612	5f02aa841925226524e6d2416a37a173d3ed5c353fe201922f3a5bf8ea00f7c7
   pmcw_top_fast.lib	688949	14ef1d0120a78274b01a9a9dc1edef46bd956e77a31224201412676f23b34007
   pmcw_top_fast.spef	42440378	a5ff4c0a9a3c2ee2c3d2f59a8f9942eb8bdf8ca34e604cb15412e207682bbc37
   pmcw_top_func_fast.sdc	7090	28449f2dd4cc3f56cc7a83d89f66a1f65cfb5f6326982106ac72068ea82b22e5
   pmcw_top_func_slow.sdc	7027	0cd67f7a3548ea0d6eff64dcbc309f18c53bdf00eab1ddcd303b0fe94b10d537
   pmcw_top_shift_fast.sdc	6885	98e76d1b28ec55d721f893432f5eae3a6a993031619ccab61f96ec9762e5fe5f
   pmcw_top_shift_slow.sdc	6914	8760a178ea3145b9679e32e0be21883a0e99ef505617e851211e474b4d54123a
   pmcw_top_slow.lib	689149	103d2cea8b12c65bcb969d5d65da99aea652fed8b093f2861cb1d2cc0d4711be
   pmcw_top_slow.spef	42440378	a5ff4c0a9a3c2ee2c3d2f59a8f9942eb8bdf8ca34e604cb15412e207682bbc37
   scan_chains.txt	1312	5c406e34053fcb2dd18489d23e1e23d4314cfd63873e2f3980ca276e24ca438b
   scan_order.txt	570200	f65fb54d56b0521b3e0f52b2847e074781d83da6e72b11073a5c4adbae5a4952
   slots.tcl	297606	e76b2ff1d8c7e8262710e2bcc4396d4c45dd15cc3c7d7a3df50ee769a6ea2348

.. code-block:: none

   # Hand-off views of pmcw_ihp, written by scripts/handoff_manifest.py
   # commit fd3dffea6056cd8ea985bb9d5b35a089c4b638f3, tree clean
   file	bytes	sha256
   pmcw_top.gds	48579556	6091431c7fdb3313d035cedbc52f95f68961ac017493c7a77837a9e50e9bd57a
   pmcw_top.lef	115209	741c5e8e895268fc9e8402dd42cbe05902bad8492a7bb5edc9142a247dcb7e80
   pmcw_top.v	6065239	150e0edc0f65499360dfa473473bd11583b9304f986196e85e37f329d31619a9
   pmcw_top_fast.lib	840484	b43334eaf1d92f8294f448957ad83bdeba9ee6281cf33e13b2336749cc19a177
   pmcw_top_fast.spef	40215911	51b4e725600c1d81e13bee29e1a529f9e310bdf30d783f0569fa2c4ab399bcb6
   pmcw_top_func_fast.sdc	6831	295040f5db76e10c3d9f4b12d430db82ce8dd26aa9d6f72451279a680ad4ddbb
   pmcw_top_func_slow.sdc	6734	2c764610f20217d0db5c09d6cf5f9bc92fcf93ab50962c84343817ecd24c9e6f
   pmcw_top_shift_fast.sdc	6815	a54766f9695d0ccb411f24113cb02b1ee48783cbc2fa02609d55bd4eb86dfa30
   pmcw_top_shift_slow.sdc	6718	908cdc0e2e276696bd09b8de9143d7d686995cd6b0ae584e080229e4639f7d87
   pmcw_top_slow.lib	834281	e2f6bef3c7c0ece65cdf8f2ad6567adfca787f476e152d08ff96a4f27254f65d
   pmcw_top_slow.spef	40215911	a0e0d2798199000177d428e8b6e170650811cc644ce3303428fe72a8a208a800
   scan_chains.txt	1309	0ed85eff1d489f2fa7b85b02793f7263667ab2715c78cf24ee2f15b3c29ed67f
   scan_order.txt	570200	e7b7a1ce6a3175de2c7a7e5d3f9a439c96eca187b0febe606e7759d2bd507abc
   slots.tcl	297606	e76b2ff1d8c7e8262710e2bcc4396d4c45dd15cc3c7d7a3df50ee769a6ea2348

.. code-block:: none

   # Hand-off views of pmcw_asap7_eco1, written by scripts/handoff_manifest.py
   # commit fd3dffea6056cd8ea985bb9d5b35a089c4b638f3, tree clean
   file	bytes	sha256
   pmcw_top.gds	34172498	18611769d4249c658a0af7c48639229c8a3bb966e7587247e9d8b77b101cf07a
   pmcw_top.lef	39047	331d392e8b754f919e3fc4476a2ab24dbadc583ee73f1baea0d4921d86fbf944
   pmcw_top.v	3756201	9fa735d73df380cfbe73f470240c0262108ce8e82093e0e8c96bd8e0b2a3d767
   pmcw_top_fast.lib	687494	9912532f88142ffae0060b6fc94c0b3376c530a9797e399efdfa1523fb3beede
   pmcw_top_fast.spef	43555203	7ac323003d35b06a753d956152aea1601881153e98c0aade74b05b7e8517f954
   pmcw_top_func_fast.sdc	7028	26d9e0b4f3e3d37392a0e0891da848d722a888be0896b30d5219fea5c12daceb
   pmcw_top_func_slow.sdc	7004	67b131ff53e575496b543b00f7b7eb8a6c22addcc6c37f2bd12b35456ffac570
   pmcw_top_shift_fast.sdc	6920	92b71d73ed90ed25900dd3220a778b8771a5c045da0ccd001ccb8b640c764ac5
   pmcw_top_shift_slow.sdc	6970	d9fbbc7a7a427449addf0d964511407b5078c3d73c9bbf7ca3e7f3f3611b8476
   pmcw_top_slow.lib	688901	5e7689f81eb77ff9851b0b21fc26dbf184aafaee155871acfff2e330a1d2ccd3
   pmcw_top_slow.spef	43555203	7ac323003d35b06a753d956152aea1601881153e98c0aade74b05b7e8517f954
   scan_chains.txt	1324	845263a27d47fb63c055540492088ca42bdd6eb1a73c2eb79a0981a0500e3f62
   scan_order.txt	572137	7cb55769a8f991202b065bff0aca7daa7bb9e761e4fe780a25b78e6593240465
   slots.tcl	297606	e76b2ff1d8c7e8262710e2bcc4396d4c45dd15cc3c7d7a3df50ee769a6ea2348

.. code-block:: none

   # Hand-off views of pmcw_ihp_eco1, written by scripts/handoff_manifest.py
   # commit fd3dffea6056cd8ea985bb9d5b35a089c4b638f3, tree clean
   file	bytes	sha256
   pmcw_top.gds	49337266	5729c23a09016a34f45e2f7f83ccb4d43aaa1867dcafe4e6635a7802ecac531c
   pmcw_top.lef	115521	947aac1221acdc4a2960c7886f7a55fc393d4df8cc65100f75166a295a331ca1
   pmcw_top.v	6125414	b3a2cf4e2959a70095c7f600e6a0480a693ac95c555e829c5a13d359939db570
   pmcw_top_fast.lib	840839	66e7851c0dbf3eec2210d5ea0c08d76ba86b2fb80165513f3e099e3a88520fb7
   pmcw_top_fast.spef	41008484	0fbc99b1f28d085ce378075300c3659f556e3ffbaf859ab173a04314b5ffec57
   pmcw_top_func_fast.sdc	6789	b1fc905aa482a938213355bb54632e5e8306f6b8afe610e27d8ed42f65537fb0
   pmcw_top_func_slow.sdc	7068	ff2e2dfde86ce025b053830c19243c17b0b3736777cedee904ea3b5eda6342b7
   pmcw_top_shift_fast.sdc	6773	d47c8953fda67a960e01fc5b6c1296bd9527cf23898176c5d300dc94359ea115
   pmcw_top_shift_slow.sdc	7052	09861dbb3ae9b4182766e3c9209242fe16a638684022a9fad917ad298547d2f9
   pmcw_top_slow.lib	834829	0eeee355c813e3f276fe64391b27e8e05b0780ea68cadd0d947705ffc86af8fd
   pmcw_top_slow.spef	41008484	18ae149b8f81ffca693bf26b2ed8bb10d4b76b5b142572a084dca29a79e310d8
   scan_chains.txt	1321	5dae312e139cead24465739a507ed6e8d7dbe3830199d12ac46b9d5fcf94c25a
   scan_order.txt	572137	6b070df30606716d29cbc78f90bcb83708b27d93375a33ec08587fb156f664c3
   slots.tcl	297606	e76b2ff1d8c7e8262710e2bcc4396d4c45dd15cc3c7d7a3df50ee769a6ea2348

The GDS and SPEF carry the time of writing. ``scripts/view_compare.py`` compares two folders of views file by file and takes the GDS without the dates of its library and cell records and the SPEF without its ``*DATE`` line. It found the release levels of K6 identical to those of K3 in that sense, and it fails on a copy with one pin rectangle of the IHP abstract changed. Without the dates, K6 gave these checksums:

.. list-table:: Run K6, checksums of the dated views without their dates
   :header-rows: 1

   * - Level
     - View
     - sha256 without dates
   * - ``pmcw_asap7``
     - ``pmcw_top.gds``
     - ``c770c299eff82216e9d480752ddb69f0218bb33cd7c182aa81600b76832adb8c``
   * - ``pmcw_asap7``
     - ``pmcw_top_fast.spef``
     - ``8f39cae0741fc29595912f19c3c2b0babaa7cb945cf52d16070f90fe1eea1339``
   * - ``pmcw_asap7``
     - ``pmcw_top_slow.spef``
     - ``8f39cae0741fc29595912f19c3c2b0babaa7cb945cf52d16070f90fe1eea1339``
   * - ``pmcw_ihp``
     - ``pmcw_top.gds``
     - ``af85688f8ed8186f95a320de71f7e867571d0a584693af9b107d5e8bdcaad349``
   * - ``pmcw_ihp``
     - ``pmcw_top_fast.spef``
     - ``87c89602b8f7d81e0eb74bbb8e16603a4e0e7f96023c4c48c803b5dfbdc64aee``
   * - ``pmcw_ihp``
     - ``pmcw_top_slow.spef``
     - ``483af6a73aadc3313dc5e1b509debac25b41216fc15eeafa6be9af91bb36d56c``
   * - ``pmcw_asap7_eco1``
     - ``pmcw_top.gds``
     - ``7eaa3fee47ece1516bcc54f9258c518290cbf6e37ed254ee8538b93beedb2032``
   * - ``pmcw_asap7_eco1``
     - ``pmcw_top_fast.spef``
     - ``e78d37c983d8fe31ed2ca3b2d2686b10361ee99b9148d96bf6127bdcb88793c1``
   * - ``pmcw_asap7_eco1``
     - ``pmcw_top_slow.spef``
     - ``e78d37c983d8fe31ed2ca3b2d2686b10361ee99b9148d96bf6127bdcb88793c1``
   * - ``pmcw_ihp_eco1``
     - ``pmcw_top.gds``
     - ``a9da1313a9ef234b968c1389bae5be65f8351157021c20c0b0256e852a67d0c3``
   * - ``pmcw_ihp_eco1``
     - ``pmcw_top_fast.spef``
     - ``346013a83ecafd087cbd54e12198634015958a2d20f71f743feae46ac83661ca``
   * - ``pmcw_ihp_eco1``
     - ``pmcw_top_slow.spef``
     - ``9606dc21982b2dcce17acde4f202d8013a9eb90851fee0cb39d8b3ad7427841b``

Not checked
-----------

* The chip's supply connections to the block (vias onto ASAP7's M9 straps, TopMetal1 straps on IHP) were not routed in the harness.
* The models were compared in the functional mode alone, which is the mode that they are written in. The shift mode is timed flat (integration notes, Scan).
* The timers that read the models and the SPEF are the router's and OpenSTA, and the router that read the abstract is the project's router (OpenROAD's own only in the trial above). No other chip flow read them.

CI, rehearsed in a clean clone of commit 30a2540 with an empty home folder, passed 12 of 12 steps in 14 minutes.
