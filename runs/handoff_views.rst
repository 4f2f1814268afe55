Hand-off views and the stand-alone constraints
==============================================

The hand-off views of run K2 were built by ``make signoff`` in a clean clone of commit 554ea53, which runs ``make handoff-asap7`` and ``make handoff-ihp`` on the signed-off databases (``build/pmcw_asap7/eco`` after the routing ECO, ``build/pmcw_ihp/final``). Both manifests record commit 554ea53 and a clean tree. The views are gathered into ``build/<level>/handoff/``, and the working files of the readback into ``build/handoff-work/<level>/``.

Stand-alone constraints
-----------------------

The committed constraints take the latency term of every port delay from a procedure of the sign-off installation, which returns ``-reference_pin`` with the clock pin of the register nearest the mean clock arrival. The hand-off writer runs the committed constraints of a mode in a recorder, writes every constraint with its values resolved and its reason as a comment, and keeps the reference register as a named pin, so the file sources nothing. The procedure chooses the register anew in every session, and one corner chose another register than the other, so each mode gets one file per corner (``pmcw_top_<mode>_<corner>.sdc``).

A first version folded the reference register's arrival into each port delay as a number. It matched at the corner that it was written at, but one file per mode missed the fast corner by 78 to 174 ps on ASAP7 and 0.50 to 0.92 ns on IHP, and a number loses the credit of the clock path that an output register shares with the reference register (up to 38 ps on ASAP7). Keeping the pin removed both.

Readback
--------

Each session reads the parasitics of the hand-off, then one set of constraints, at one corner, and lists the worst setup and hold slack and the worst slack at every data port. A pair of sessions is judged equal when no slack differs by more than 0.5 ps on ASAP7 or 5 ps on IHP (``tools/handoff.mk`` gives the reason). The slow file is also timed at the fast corner and reported, to show what the other choice of register changes there.

.. list-table:: Run K2, worst slacks
   :header-rows: 1

   * - Level, mode
     - Corner
     - Setup, committed
     - Setup, stand-alone
     - Hold, committed
     - Hold, stand-alone
     - Largest port difference
   * - ASAP7, func
     - slow
     - 64.354 ps
     - 64.354 ps
     - 30.295 ps
     - 30.295 ps
     - 0.000 ps
   * - ASAP7, func
     - fast
     - 373.764 ps
     - 373.764 ps
     - 10.096 ps
     - 10.096 ps
     - 0.000 ps
   * - ASAP7, shift
     - slow
     - 3,931.937 ps
     - 3,931.937 ps
     - 30.295 ps
     - 30.295 ps
     - 0.000 ps
   * - ASAP7, shift
     - fast
     - 4,331.493 ps
     - 4,331.493 ps
     - 10.096 ps
     - 10.096 ps
     - 0.000 ps
   * - IHP, func
     - slow
     - 1.156 ns
     - 1.156 ns
     - 0.269 ns
     - 0.269 ns
     - 0.000 ns
   * - IHP, func
     - fast
     - 2.507 ns
     - 2.507 ns
     - 0.059 ns
     - 0.059 ns
     - 0.000 ns
   * - IHP, shift
     - slow
     - 15.547 ns
     - 15.547 ns
     - 0.269 ns
     - 0.269 ns
     - 0.000 ns
   * - IHP, shift
     - fast
     - 17.479 ns
     - 17.479 ns
     - 0.059 ns
     - 0.059 ns
     - 0.000 ns

The slow file timed at the fast corner differs from the committed constraints by at most 1.2 ps at a port on ASAP7 and 7 ps on IHP. The worst hold slack then reads 10.017 ps instead of 10.096 ps on ASAP7.

These slacks come from the router's timer on OpenROAD's extraction, not from the sign-off run. They agree with sign-off on ASAP7 to 0.1 ps at the slow corner, and on IHP they are more optimistic at the slow corner, because sign-off raises the capacitance of IHP's nominal extraction rules by 12% there.

A bad input was seen to fail. A copy of the functional slow file of ASAP7 with the ``-max`` delay of ``chip_data`` raised from 500.0 to 502.0 ps, read back at the slow corner, gave:

.. code-block:: none

   func	slow	slacks.tsv	61.006	61.006	29.180	29.180	4	2.000	FAIL
     setup chip_data[0]: committed 273.496, stand-alone 271.496
   handoff compare: FAIL

The worst slacks did not move, so only the comparison of every port catches such a change. That trial ran on the ASAP7 layout placed at 0.70 (the build of this checkout before run K2), with the same scripts.

Abstract
--------

``scripts/handoff_lef.py`` holds the abstract to the routed DEF. On ASAP7 the DEF uses M1 to M9 and the LEF blocks all of them; on IHP it uses Metal1 to Metal5 and TopMetal1, the LEF blocks all of them, and TopMetal2 is neither used nor blocked. Every one of the 252 signal pins lies on its edge (ASAP7: M4 west and east, M5 north and south; IHP: Metal3 west and east, Metal2 north and south). The rule fails and removes the LEF when a layer or a pin is wrong.

Not checked
-----------

No tool reads the LEF, the Liberty models or the SPEF as a chip flow would. The netlist of the hand-off is the one that the sign-off run proves equal to the RTL, and the GDS is the one that it checks. The timing models were not compared with a flat timing of the block.

In release 1.0.1 the record Checks of the hand-off views covers these, and it replaces the router's timer of the readback above with OpenSTA, whose reference registers are sign-off's.
