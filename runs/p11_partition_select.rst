=====================================================
P11: the partition with the engine's selects copied
=====================================================

P11 builds the partition of commit c10313f, whose staple engine keeps a copy of ``load_slot``,
``load_source`` and ``operand_slot_held`` for each 48-bit matrix element, with the flow of commit 8746a14
(the repair on global routes keeps a 20% slew margin). It ran at eight threads from synthesis through the
repair on global routes. Its detailed route was stopped after seven minutes, to leave the memory to the top's
sign-off run, so it has no routed database or sign-off.

Synthesis and placement
=======================

The copies add 48 flops and remove some 900 cells, because each element's select now drives only its own
multiplexers (68,403 cells against 69,312). The resize step after placement added 5,875 buffers (P9: 6,163).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - P9
     - P11
   * - setup before the tree's repair (flow's log)
     - not kept
     - -381.6 ps (1,807 endpoints)
   * - setup after the tree's repair (``report-stage``, placement parasitics)
     - -19.2 ps, TNS -1.07 ns
     - -10.4 ps, TNS -0.05 ns
   * - hold after the tree's repair (same)
     - -45.4 ps
     - +14.8 ps
   * - setup on global routes before the setup repair
     - -150.5 ps, TNS -108 ns (P9's second tree, no repair on global routes)
     - -213.1 ps (870 endpoints, after the slew repair)
   * - setup after the repair on global routes
     - -34.0 ps, TNS -1.55 ns
     - -20.5 ps, TNS -0.02 ns (2 endpoints)
   * - hold buffers on global routes, margin 20 ps
     - 1,001
     - 392, all endpoints met to the margin
   * - overflow, global route
     - 0 (39.4%)
     - 0 (40.8%)
   * - clock-pin slew at SS on global routes (``FLW-0160``)
     - not measured
     - 261.7 ps, 3,384 of 10,548 pins over 60 ps

The worst endpoints after the repair on global routes are a clock gate's enable
(``u_engine.u_registers.g_scalar[3].u_gate.u_icg/ENA``) and one more; before that repair the worst endpoint was
the stream port's output payload (``u_stream.out_payload[75]``). The clock slew on the matrix elements'
gated leaves is as in P9.

Not run
=======

Detailed routing, the ECO stage, the views, GDS and sign-off of this RTL.
