=====================================================================
P26: the detailed route of run P25b's global routes, and its clean-up
=====================================================================

P26 routes run P25b's global routes (``build/gfi_partition/p25b/results/5_1_grt.odb``: the current RTL, P25's
tree stage, global routing leaving 25% of M2 to M4 and 10% of M5 and M6 to the detailed router, as the flow
now does) in detail, with the flow's own detailed-route step at twelve threads (``do-5_2_route`` of ORFS on
P25b's folder, the flow of commit a9ce2ff). P25b's own detailed route had been stopped in its twenty-third
pass for the end of a session, and wrote no database.

The full schedule
=================

The first attempt ran the platform's whole schedule (to pass 64). It repeated P25b's passes exactly, to 37
violations after passes 20 and 21, then went on to 13 after pass 32, and kept 13 through pass 50:

.. code-block:: text

   pass        0      1      2     3     4     5     6     7    8    9   10   11   12   13   14   15   16
   violations  55,753 23,679 23,525 5,378 2,544 1,769 1,288 1,065 856  685  402  287  159  155  142  134  114
   pass        17  18  19  20  21  22  23  24  25  26  27  28  29  30  31  32  33 ... 50
   violations  114 44  38  37  37  18  18  18  18  18  15  15  14  14  14  13  13 ... 13

Passes 19 to 41 took between 0.2 and 3.8 minutes each; passes 42, 43 and 45 took 8.9, 8.2 and 11.2 minutes,
and pass 51 ran for over 40 minutes on a single worker with the other eleven threads idle (``top -H``: one
thread at 91% CPU, load average 1.0), when it was stopped, 4 hours after it began. The router writes its
database only at the end of its schedule, so none was written. Peak memory was 36.5 GB.

The 13 violations after pass 50 (the router's report after pass 50, ``5_route_drc.rpt-50``) are four spots in
one square micrometre of the engine, at x 114.0 to 115.0 um, y 79.8 to 80.7 um, among the register file's
read selects (AO22, AO221, OR4 and OR5 cells placed edge to edge, with two of the matrix elements' clock gate
copies):

.. code-block:: text

   4  end-of-line keep-out and spacing, M2   net28186 / u_engine.u_registers.elements[295]
   4  end-of-line keep-out and spacing, M2   u_engine.u_registers.elements[103] / elements[151]
   4  end-of-line keep-out and spacing, M4   net28277 / net30861
   1  cut spacing, V4                        u_engine.u_registers.elements[1687] / elements[2167]

After pass 30 there had been one more, an M3 spacing of net ``_018107_`` to the VDD grid at (115.2, 121.5) um,
which pass 32 mended.

What changed in the flow
========================

- The detailed route ends after pass 40 (``DETAILED_ROUTE_END_ITERATION = 40`` in the partition's route
  settings), since passes 33 to 50 mended nothing and the late passes cost up to 40 minutes each.
- The route stage has a clean-up step between the detailed route and the fill
  (``flow/scripts/route_cleanup.tcl``, ``make <level>-route``): the nets that the router's final report names
  lose their wires, get new global routes in an incremental session, and are routed again by the flow's
  detailed route with every other wire left in the database, for up to three rounds while violations remain.
  It keeps the database before the clean-up as ``5_2_route_drt.odb``; a violation that it cannot mend is
  reported (FLW-0402) and stays in the database for sign-off's DRC to read. Its report reader stops on a
  violation source that it cannot read (FLW-0401): the reader, run alone in ``tclsh`` on a report with a
  ``wire:`` source, stopped so, and on the report after pass 30 it read 14 violations on 10 nets.

The capped route
================

The detailed route ran again from the same global routes with the cap, at twelve threads, from 11:17 to
13:59. It repeated the first attempt's passes exactly (55,753 after pass 0, 37 after passes 20 and 21,
13 after pass 32) and ended after pass 40 with the same 13 violations:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Total wire length = 1082933 um.   Total number of vias = 1269047.
   Design area 24772 um^2 63% utilization.
   Elapsed time: 2:42:19[h:]min:sec. CPU time: user 58528.89 sys 1830.64 (619%). Peak memory: 37069540KB.

It wrote ``5_2_route.odb``, the first routed database of the current RTL. The clean-up then started on it:

.. code-block:: text

   [INFO FLW-0403] detailed route left 13 violations on 8 nets
   [INFO FLW-0406] round 1: 8 nets routed again: {u_engine.u_registers.elements\[103\]} {u_engine.u_registers.elements\[151\]} net28186 {u_engine.u_registers.elements\[295\]} net28277 net30861 {u_engine.u_registers.elements\[1687\]} {u_engine.u_registers.elements\[2167\]}
   [INFO DRT-0184] Done with 462051 vertical wires in 9 frboxes and 341556 horizontal wires in 6 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:00:44, memory = 17953.34 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:01:41, memory = 30929.09 (MB).
       Completing 30% with 108 violations.
       elapsed time = 00:02:25, memory = 34625.88 (MB).

No other net lost its wires in the incremental global route (FLW-0409 was not raised). The router's track
assignment took every net's guides, and its first pass walks the whole partition, as in runs P15 and P17.
The clean-up was still in its first pass when it was ended, so its result, the fill, the flow's ECO stage,
the final stage, the views and the sign-off are not yet run. The routed database before the clean-up stands
as ``5_2_route.odb`` and ``5_2_route_drt.odb`` in P25b's folder.

The routed partition after pass 40 (``runs/pictures/p26_gfi_partition_route.png``):

.. image:: pictures/p26_gfi_partition_route.png
