==========================================================================================
P19: a fresh global route of the repaired partition, critical nets first, and its repair
==========================================================================================

P19 takes P18's database with its hold delay cells (``5_4_eco_hold.odb``: P17's buffering ECO on P15's swapped
routes, then 21 delay cells; commit bb0d494 for the partition's RTL) and replaces both of P18's stopped
routes. P18's route of the whole partition from the kept guides met three times the violations of P14's route
of the same placement from fresh guides, and the guides of the ECO's nets had come from incremental global
routes beside the old wires. P19 therefore takes every wire off, routes the whole partition globally afresh,
repairs on those global routes, and then runs the flow's own detailed route. Scripts: ``eco_reroute_prep.tcl``
with ``ECO_REROUTE_FRESH=1`` and ``eco_buffer.tcl`` with ``ECO_ESTIMATED=grt`` (this commit); the steps were
run as separate ORFS commands, listed at the end, with the settings that ``ECO_REROUTE=1 make
gfi_partition-final`` now gives them. That target has not itself been run.

Fresh global routes
===================

Two fresh global routes of the same placement ran side by side (two threads each, about 23 minutes each):
one with the flow's global-route arguments alone (folder ``p19a``), one with 30% of the nets, those of the
worst slack on placement estimates, routed first in the congestion iterations (``-critical_nets_percentage
30``, folder ``p19b``). The reasoning was P14's: in the congested engine the global router sends a few hundred
nets a long way round, and which nets it picks decides the slack. Both ended without overflow after 21 extra
iterations. Figures on global-route parasitics, both corners loaded (``FLW-0353``):

.. list-table::
   :header-rows: 1

   * - figure
     - flow's arguments (p19a)
     - critical nets first (p19b)
   * - setup at SS
     - -359.8 ps
     - -309.8 ps
   * - setup TNS
     - -15.64 ns
     - -3.25 ns
   * - hold
     - -61.7 ps
     - +3.8 ps
   * - wire length
     - 1,340,194 um
     - 1,335,869 um
   * - resources used
     - 47.08%
     - 46.95%

The worst path is the same in both: the link banks' write data bit 0, through ``wire45998``, an HB1xp67
that P17's repair had put in as a wire buffer, now driving 34.5 fF (p19b; 41.2 fF in p19a) at 576 ps of slew
and 199 ps of delay. HB1xp67 is one of the platform's barred cells: the ECO scripts did not set the flow's
dont-use list, which the flow's stages set themselves and ``load_design`` does not (see below).

Repair on the fresh global routes
=================================

``eco_buffer.tcl`` ran on p19b's routes (``ECO_LOAD_DB=5_1_grt_fresh.odb``, ``ECO_ESTIMATED=grt``: every net
read from its global routes, no extraction), with a setup margin of 20 ps for what detailed routing changes,
the flow's hold margin (20 ps) and the route stage's 20% slew margin, at four threads. It took 5 minutes 43 s:

.. code-block:: text

   [INFO FLW-0320] before the ECO
   worst slack max -309.77   worst slack min 3.77   tns max -3247.01
   [INFO RSZ-0034] Found 97 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 34 instances.
   [INFO RSZ-0038] Inserted 128 buffers in 88 nets.
   [INFO RSZ-0094] Found 237 endpoints with setup violations.
          0* | ... |  -136.899 | ...   (setup to the 20 ps margin, after the slew repair)
         160* | ... |    -6.245 | ...
   [INFO RSZ-0032] Inserted 63 hold buffers.
   [INFO FLW-0325] after the repair, with the new nets estimated from placement
   worst slack max 19.57   worst slack min 20.02   tns max 0.00
   [INFO FLW-0321] 438 new or resized cells
   [INFO FLW-0323] 51 old cells moved; 932 nets to route again

The 438 cells were legalized with every other cell locked, and the 932 nets routed again by incremental global
routes. The repaired database then read, in a session of its own on its global routes:

.. code-block:: text

   worst slack max 3.74   worst slack min 20.02   tns max 0.00
   max slew: rebuffer44961/A  limit 320.0  slew 334.0  (the only pin over its limit)
   [INFO FLW-0160] clock pin slew at the slow corner: worst 317.0 ps at
                   u_engine.u_registers.g_matrix[6].g_element[7].value_n[4]$_DFF_P_/CLK; 19 of 10548 pins over 60 ps

The worst path now starts at ``u_stream.main_valid`` and ends at a link bank's write data (bit 78). The
incremental routes kept the clock nets where the fresh route had put them: the clock nets' guides on M2 and
M3, where P14's incremental routes had put a leaf net below its M4 floor, grew by 42 and 0 boxes (37,286 and
25,178 in the fresh route).

The dont-use fault
==================

A count of the placed masters shows what the ECO repairs chose without the flow's dont-use list:

.. list-table::
   :header-rows: 1

   * - cells named by the repair
     - P15's routed database
     - P17's repair (P18's input)
     - P19's repaired database
   * - wire buffers, HB1xp67
     - 0
     - 122
     - 109
   * - slew buffers, HB1xp67
     - 0
     - 13
     - 11
   * - clones, NAND2xp67 and NOR2xp67
     - 0
     - 1
     - 2
   * - hold buffers, HB1xp67 to HB3xp67 (the flow's own hold cell is HB4xp67)
     - 0
     - 10
     - 16

``eco_load.tcl`` now sets ``DONT_USE_CELLS`` as the flow's stages do, and ``eco_buffer.tcl`` frees the
hold-buffer cells for its hold repair alone, as the tree stage does. A probe showed that ``insert_buffer``
still places a barred cell that it is given by name (HB4xp67 for the hold delay cells), so
``eco_hold_delay.tcl`` is unchanged. P19's layout keeps the cells above; they are cells of the library, weak
ones, and the repair on the fresh routes sized what its slew check found. The same probe stopped with a
floating-point exception (signal 8) when ``insert_buffer`` ran in a session with global-route parasitics; no
script of the flow does that.

Detailed route
==============

The flow's detailed route of the repaired database ran at twelve threads, beside nothing larger than two-thread
runs of the top's ECO scripts. Violations after each pass, with P14's route of its own fresh global routes:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - P19
     - 68,061
     - 30,048
     - 30,276
     - 8,460
     - 4,939
     - 4,069
     - 3,288
     - 2,737
     - 2,378
     - 2,078
     - 1,489
     - 1,203
     - 1,033
     - 966
   * - minutes
     - 25.8
     - 28.1
     - 21.8
     - 14.0
     - 7.4
     - 6.7
     - 5.8
     - 5.3
     - 6.4
     - 6.4
     - 8.8
     - 11.6
     - 12.6
     - 16.5
   * - P14 (its second route, which ended clean)
     - 55,092
     - 25,162
     - 23,891
     - 5,052
     - 2,750
     - 1,970
     - 1,389
     - 1,009
     - 849
     - 713
     - 464
     - 320
     - 184
     - 158

Its peak was 37.6 GB. The first pass met about P14's count (68,061 against 55,092, and 62,740 in P14's first route), where P18's
route of nearly the same cells from the kept guides had met 191,677, which points to the kept guides as the
cause of P18's slow route.
From the fourth pass on, P19 cut its violations more slowly than P14, and from the eleventh its passes grew
longer. The router's report after the eleventh pass (1,489 violations: 747 end-of-line keep-outs, 311 shorts,
171 end-of-line spacings, 141 metal spacings, 102 cut spacings) puts 1,266 of them in three 20 um squares of
the register file, at x 60 to 120 um and y 120 to 160 um, on M2 to M4 (456 on M2, 371 on M3, 406 on M4).
The global router's last congested edges lay there as well (x 86 to 95 um, y 133 to 147 um).

Pass 14 took 20.0 minutes and left 901 violations (138 end-of-line keep-outs and 87 shorts on M2, 152
keep-outs on M4). At that pace the route could not end within the time left for the run, and a stopped route
leaves no database, so it was stopped there, 3 h 23 min after it started.

Routing in parts
================

The flow's route stage writes its database only at its end. A trial on the flow's small example design (gcd,
on this platform, in a scratch folder) asked whether a second ``detailed_route`` on a routed database goes on
from its wires or starts again:

.. code-block:: text

   route from the guides, ended after pass 0:          61 violations, 763 um
   second route on that database, passes 0, 1 and 2:    66, 66, 66 violations, 763 um in each
   its third pass (a guides-tiles pass):                0 violations, 763 um
   one route from the guides to the end:                61, 4, 0 violations, 758 um

The second route kept the first one's wires (its wire length did not change) and cleared its violations, in
about the same time as one route from the guides; its first passes did not fix the old violations. The flow's
own route stage does the same after each antenna repair. The partition's route is therefore now run in parts,
each of which writes its database: the first part, the flow's route stage with
``DETAILED_ROUTE_END_ITERATION=1`` and without its antenna repair, ran on the same ``5_1_grt.odb`` (twelve
threads, the same inputs as the stopped route) and repeated that route's two passes exactly (68,061 and 30,048
violations), in 50 minutes with the machine to itself (the first pass 20.1 minutes, against 25.8 beside the
top's trials), at 38.8 GB. Its database is ``5_2_route_pass1.odb``. The second part, the same stage given that
database as its input and ended after its own pass 3, started at 03:47. Its pin access took about six
minutes; then:

.. code-block:: text

   pass 0: 29,606 violations, 10.7 minutes (the database had 30,048)
   pass 1: 29,606 violations, 10.3 minutes
   pass 2: 29,606 violations, 7.7 minutes
   pass 3: 13,697 at 90% of the pass when the run was ended (04:36)

As in the trial on the example design, the second route keeps the wires and its first passes leave the old
violations as they are, at about half the time of a pass from the guides. The second part was ended in its pass 3, so it wrote no
database; the first part's database (after pass 1, 30,048 violations) is the latest. A route in parts thus pays
its pin access and at least three passes that change nothing each time it is taken up again (about 35
minutes here), against the two passes (45 minutes) that the first part saved. Its pass 3 then cut the
violations as the single route's pass 3 had (30,276 to 8,460 there); how its later passes go was not seen.

A fresh global route with less capacity over the hotspot
========================================================

Since the detailed router's violations gather where the global router had its last congested edges, one more
fresh global route (folder ``p19e``, critical nets first as in p19b) took capacity off M2 to M4 over the
register file before routing:

.. code-block:: text

   set_global_routing_region_adjustment {55 115 125 165} -layer M2 -adjustment 0.45
   set_global_routing_region_adjustment {55 115 125 165} -layer M3 -adjustment 0.4
   set_global_routing_region_adjustment {55 115 125 165} -layer M4 -adjustment 0.35

(``eco_reroute_prep.tcl`` sources such a script from ``ECO_GRT_TCL``.) The congestion reports after 5 and 10
extra iterations listed 12,209 and 11,357 congested edges, against 285 and 50 for p19b, nearly all in the
adjusted squares: the demand there comes from the pins of the cells placed there and has no way round. The
route was stopped in its eleventh extra iteration. Spreading that demand needs fewer pins in the register
file's squares (placement), not less capacity over them.

The repaired placement (``5_1_grt_repaired.odb``, drawn by ``make picture`` in KLayout's default layer colours;
the seven SRAMs are the hatched blocks, the placed cells the dense mass; no wire is drawn, since the database
holds only global routes):

.. image:: pictures/p19_gfi_partition_grt.png

The cells gather over the upper middle of the core as in P14, and the router's hotspot (x 60 to 120 um,
y 120 to 160 um) is the left half of that mass.

What was not run
================

``ECO_REROUTE=1 make gfi_partition-final`` (its chain now has P19's steps: the fresh global route with the
critical nets first and the repair on it); the flow's ECO stage, final stage, views and sign-off on any P19
layout, since no detailed route has ended. The second part of the route in parts was still running when this
record was written.

Commands
========

Each step is an ORFS command in the run's folder (``build/gfi_partition/p19b``, with P18's results copied in)
with the project's ``DONT_USE_CELLS``:

.. code-block:: text

   run RUN_SCRIPT=flow/scripts/eco_reroute_prep.tcl ECO_REROUTE_IN=5_4_eco_hold.odb ECO_REROUTE_FRESH=1 \
       ECO_GRT_ARGS='-critical_nets_percentage 30' NUM_CORES=2        (p19a: ECO_GRT_ARGS empty)
   mv results/5_1_grt.odb results/5_1_grt_fresh.odb
   run RUN_SCRIPT=flow/scripts/eco_buffer.tcl ECO_LOAD_DB=5_1_grt_fresh.odb ECO_ESTIMATED=grt ECO_SETUP_MARGIN=20 \
       ECO_PLACE_ONLY=1 ECO_BUFFER_OUT=5_1_grt_repaired.odb NUM_CORES=4
   cp results/5_1_grt_repaired.odb results/5_1_grt.odb
   do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=12                  (stopped after pass 14)
   do-5_2_route DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 NUM_CORES=12   (first part)
   mv results/5_2_route.odb results/5_2_route_pass1.odb; cp results/5_2_route_pass1.odb results/5_1_grt.odb
   do-5_2_route DETAILED_ROUTE_END_ITERATION=3 SKIP_ANTENNA_REPAIR_POST_DRT=1 NUM_CORES=12   (second part)
   p19e: as p19a/p19b with ECO_GRT_TCL naming the three region adjustments above         (stopped)

The repair ran before the ECO scripts set the dont-use list (commit 688a82f); the Makefile's chain runs it
with the list set, so the cells it chooses may differ.
