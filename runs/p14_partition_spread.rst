=============================================
P14: the partition placed at a lower density
=============================================

P14 builds the partition of commit d2afc52 at eight threads with one change: the placement density is 0.47
instead of 0.55 (``flow/gfi_partition/place.mk``). Run P13 left the register file's 20 um bins 80 to 96% full
after the tree, against an overall placeable fill of 39.9% at global placement, and global routing kept over
1,200 congested edges there. The clock gates are copied for groups of up to 32 registers within 40 um and
the tree uses SLVT buffers, as committed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - P13 trial (0.55, 40 um / 32)
     - P14 (0.47)
   * - global placement time
     - 1,330 s (P13)
     - 646 s
   * - gate copies (``FLW-0170``)
     - 1,374
     - 1,575
   * - setup after the tree (``make report-stage``, placement parasitics)
     - -21.0 ps, TNS -0.22 ns
     - -11.6 ps, TNS -0.22 ns
   * - hold after the tree (same report)
     - +21.6 ps
     - +1.8 ps
   * - clock pins over 60 ps at SS after the tree
     - 6, worst 196.9 ps
     - 16 of 10,548, worst 226.6 ps (an element register)
   * - congested edges after 5, 10 and 15 extra iterations of global routing
     - 2,502, 1,516, 1,211
     - 276, 48, 9; final overflow 0 (46.36% of the resources)

The repair on the global routes inserted 855 buffers for slew, then reported its last setup line at +0.065 ps
and added 219 hold buffers. The stage's own summary after the power recovery and the incremental routes reads
otherwise:

.. code-block:: text

   [INFO FLW-0009] Clock core_clk slack -578.396
   [INFO FLW-0160] clock pin slew at the slow corner: worst 293.2 ps at
                   u_engine.u_registers.g_matrix[6].g_element[7].value_n[4]$_DFF_P_/CLK; 19 of 10548 pins over 60 ps

``make report-stage`` on ``5_1_grt.odb`` (global-route parasitics, slow corner) agrees: setup -578.4 ps, TNS
-157.5 ns, hold -153.1 ps. The worst path starts at ``u_engine.store_select[25]``, whose clock arrives at
645.8 ps against about 300 ps for most registers, and passes a 504.5 ps stage from ``wire28555`` (a
BUFx16f driving 18 loads, 70.8 fF) into an AO22x1; 528 SRAM write-data and 658 register endpoints fail
the same way. The cause was not found before the session ended: the late clock of the store select and the
long wire stage both appeared after the repair's last figure, so the power recovery or the incremental routes
after it are the first suspects. Detailed routing had started (1,820 violations near the end of its first
pass) and was stopped with the session.

The global routes after the repair
==================================

In the next session the stage's database was read again (``5_1_grt.odb``, global-route parasitics, slow
corner). The late clock of the store select comes from one leaf net of the register tree,
``clknet_5_12__leaf_core_clk_regs`` (17 leaf buffers): its routes held 323.2 um of wire, 51.9 um on M2 and
88.4 um on M3, although the clock nets' lowest layer is M4 (``MIN_CLK_ROUTING_LAYER``, kept in the database),
and the stage into and through ``clkbuf_leaf_109`` (wire and cell) read 285.0 ps, against 50.2 ps after a
fresh route. The long stage is wire as well: 339.1 ps from ``wire28555`` to the AO22x1's input over 473.1 um
of routes (286.7 um on M2 and M3) for 18 loads within 72 x 22 um, with 1,020 ps of slew at the pin. These nets
were routed again by the incremental global routes after the repair's last placement pass; the power recovery
did not run (RECOVER_POWER is 0, and the step printed nothing).

A fresh global route of every net on the same placement (``global_route`` with the stage's arguments,
17 min 51 s at one thread, 1,327,544 um) read:

.. list-table::
   :header-rows: 1

   * - figure
     - incremental routes (as the stage saved them)
     - fresh global route
   * - setup, slow corner
     - -578.4 ps, TNS -157.4 ns
     - -230.0 ps, TNS -32.4 ns
   * - hold, slow corner (only the slow corner loaded)
     - -153.1 ps
     - +8.2 ps (-29.5 ps at the fast corner with both corners loaded, as the flow loads them)
   * - the leaf net above
     - 323.2 um, 140.3 um on M2 and M3
     - 118.6 um on M4 to M6
   * - the select net above (``net28554``)
     - 473.1 um, 286.7 um on M2 and M3
     - 306.1 um, 106.6 um on M2 and M3
   * - clock pins over 60 ps at SS
     - 19, worst 293.2 ps
     - 19, worst 314.8 ps (an element register)

The worst path after the fresh route starts at ``u_engine.g_lane[0].tag4[0]``, whose output drives 31.2 fF
at 411 ps of slew into a NOR2x1 at 292 ps: the repair sized these cells on the incremental routes. P14's
detailed route was started again from the fresh route's database (the same placement, the stage's
global-route arguments), which is what the stage writes with GRT_FRESH_ROUTE = 1.

A trial carried this further on a scratch copy, at one thread: a second repair on the fresh routes
(``repair_timing`` with the stage's settings, both corners loaded), its placement pass and incremental routes,
then another fresh route.

.. code-block:: text

   [INFO FLW-0900] fresh routes: setup -230.0 ps, TNS -32366.6 ps, hold -29.5 ps
   [INFO FLW-0900] after the second repair (its own routes): setup -28.0 ps, TNS -538.5 ps, hold -9.9 ps
   [INFO FLW-0900] after its placement pass and incremental routes: setup -28.7 ps, TNS -802.6 ps, hold -12.0 ps
   [INFO FLW-0900] after a second fresh route: setup -537.8 ps, TNS -121218.7 ps, hold -145.9 ps

The second fresh route took 41 min 39 s, routed 1,352,931 um without overflow (47.46% of the resources), and
its worst path starts at ``c0_port[9]``, whose output drives 74.3 fF at 971.5 ps of slew. A fresh route is
thus no steadier than the incremental ones: in the congested engine either router sends a few hundred nets a
long way round, and which nets it picks decides the figure. The fresh route stays in the flow as an option
(GRT_FRESH_ROUTE, off by default), and the figures at global routing are not
taken as the layout's timing; the extracted parasitics after detailed routing are.

The layout after global routing (the fresh route's database, drawn by ``make picture`` in KLayout's default
layer colours; the seven SRAMs are the hatched blocks, the placed cells the dense mass):

.. image:: pictures/p14_gfi_partition_grt.png

The cells still gather in one mass over the upper middle of the core, between the left SRAM pair and the four
link banks, while the upper left corner, the lower left beside the SRAMs and the strip right of the middle
stay nearly empty: the density of 0.47 spread the engine less than its share of the core would allow.

Detailed routing
================

The detailed route of the fresh route's database ran at twelve threads (the first one, on the stage's own
database, was stopped after 70 minutes when the fault above was found). Violations after each pass:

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
   * - violations
     - 62,740
     - 25,547
     - 24,297
     - 5,111
     - 2,761
     - 1,971
     - 1,396
     - 1,010
     - 849
     - 713
   * - minutes
     - 31.8
     - 37.1
     - 28.3
     - 17.6
     - 8.2
     - 5.5
     - 4.9
     - 3.8
     - 5.7
     - 7.6

Its peak was 37.8 GB. Nine minutes into pass 10, 2 h 47 min after it started, the kernel's out-of-memory
killer ended it: a clean-clone CI run had been started beside it, and the top's mutant check in that run
prepared two equivalence proofs in Yosys of 18 and 19 GB at the same time. The swap file was not used. A
partition's detailed route and a CI run must not overlap on this machine.

The detailed route was run again from the same database in the next session, at twelve threads, alone on
the machine apart from runs of three threads or fewer and under 5 GB. Its passes came close to the first
attempt's (55,092, 25,162, 23,891 and 5,052 violations after passes 0 to 3, against 62,740, 25,547, 24,297 and
5,111), and it reached no violation:

.. list-table::
   :header-rows: 1

   * - passes
     - 4 to 9
     - 10 to 15
     - 16 to 20
     - 21 to 29
   * - violations at their ends
     - 2,750, 1,970, 1,389, 1,009, 849, 713
     - 464, 320, 184, 158, 135, 80
     - 57, 56, 18, 12, 12
     - 4, then 3 for seven passes, then 0

.. code-block:: text

   Took 16284 seconds: detailed_route -output_drc .../reports/5_route_drc.rpt ... -droute_end_iter 64 -verbose
   [INFO DRT-0267] cpu time = 28:31:38, elapsed time = 04:22:42, memory = 28224.62 (MB), peak = 37612.59 (MB)

The ECO stage extracted the routed database and read, before any swap:

.. code-block:: text

   worst slack max -368.49
   worst slack min -21.81
   tns max -97836.45

so the routes kept the global router's detours, as feared. The ECO stage's swaps were stopped after eight
minutes to leave time for the sign-off run in the session, and the routed database went to the final stage
unchanged (the flow's SKIP_ECO path).

The final stage (fill, extraction, GDS) followed, and the final report read setup -368.49 ps (TNS
-97.85 ns) and hold -21.70 ps. The layout after the final stage, drawn by ``make picture`` (filler cells cover
the free core; the seven SRAMs are the hatched blocks):

.. image:: pictures/p14_gfi_partition_final.png

The whole sign-off run of P14 (``signoff run signoff/gfi_partition.toml -D revision=p14 -j 6 --record``)
passed lock, size, placement, structure, design, grid, crossings, coverage, LVS, parasitics, corners,
equivalence, bench and macros, and left open:

.. code-block:: text

   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 427 pins over; worst u_stream.out_payload[167]$_DFF_P_/D 0.7384 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst _078552_/Y 25.17 fF (at most 23.04)
   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.36849 ns (at least 0), u_engine.g_lane[0].tag4[0]$_DFF_P_/QN to
              u_engine.u_registers.g_port[0].lane_addend[38]$_SDFF_PN0_/D; 2087 of 23889 endpoints miss, by 97.87 ns in all
         fail setup/func/TT: -0.032008 ns; 2 of 23889 endpoints miss
         fail hold/func/FF: -0.019747 ns; 202 of 23889 endpoints miss, by 1.59 ns in all
         fail hold/shift/FF: -0.03444 ns (at least 0), scan_in[8] to partition_id_port[1]$_DFF_P_/SI; 266 of 23889 endpoints miss

   OPEN  clocks       5 of 10 items passed
         fail slew/func/TT: 243.14 ps (at most 60), u_engine.u_registers.g_matrix[6].g_element[7].value_n[4]$_DFF_P_/CLK; 16 of 10541 pins over
         fail port_skew/func/SS/core_clk: 0.070602 ns (at most 0.04545), u_engine.ready_m[6][3]$_SDFFE_PP0P_/CLK; 292 of 1506 port registers over

It also passed exceptions, constrained and sdc. The clock pins over 60 ps fell from 2,967 (P9) to 16, with
the clock gates copied before the tree. Gate simulation, mutants, power, IR, DRC, routing and the verdict had
not reported when the session's work was landed, so this run has no verdict on record.

The same command was run again in the next session (six jobs, beside P15's ECO and T12's tree stage). It
repeated every figure above and then reported the checks that the first run had not reached:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 3560 s
   PASS  power        3 of 3 items passed, 3790 s
   PASS  routing      6 of 6 items passed, 3908 s
   PASS  ir           2 of 2 items passed, 4784 s
         note: static, with ideal supplies: VDD over its 31 pin shapes on M6; VSS over its 32 pin shapes on M6
   PASS  gatesim      18 of 18 items passed, 5624 s

At about 5,900 s, with DRC at 53 of its 87 windows and the mutant check running, the kernel's out-of-memory
killer ended the run (``Killed process 10336 (python3) ... anon-rss:13695096kB``): P15's detailed route had
grown to 34.5 GB beside it. So DRC and mutants have still not reported on P14, and the run has no verdict.

A lower density at placement
============================

The picture suggested spreading the engine further. A trial placed P14's floorplan at a density of 0.42 (two
threads, ``PLACE_DENSITY`` on the command line, P14's floorplan database), and both placements were then
routed globally as they stand after placement, with no tree and no repair, at one thread with the stage's
layers (M2 to M6, clocks M4 to M6) and an adjustment of 0.25 on every layer (a scratch script, not part of the
flow):

.. list-table::
   :header-rows: 1

   * - figure
     - P14 (0.47)
     - trial (0.42)
   * - placer's final weighted routing congestion (``GPL-1005``)
     - 1.2073
     - 1.1839
   * - placer's overflowed tiles at its last routability iteration
     - 3,792 (3.04%)
     - 5,091 (4.08%)
   * - extra iterations of global routing to no overflow
     - 3
     - 5
   * - use of the routing resources, M2 / M3 / all
     - 48.2% / 46.6% / 40.0%
     - 51.6% / 48.2% / 41.5%
   * - wire
     - 1,112,540 um
     - 1,149,330 um

The placed netlist of P14 routes with three extra iterations, and the lower density only lengthens the wire.
P14's global routing after the tree needed eighteen extra iterations (the fresh route above), so the
congestion comes with what the tree stage and the repairs add in the engine (1,575 clock gate copies, the tree's
buffers, 855 slew buffers and the hold buffers), not with the placement's density. The density stays at 0.47.

Not run
=======

The ECO stage's cell swaps on the routed database (stopped, see above).
