=====================================================================================
P20 to P23: where the register file's crowding comes from, and the trials against it
=====================================================================================

Runs P14 and P19 both spent their detailed routes in the same place: after P19's eleventh pass, 1,266 of
the 1,489 violations lay in x 60 to 120, y 120 to 160 um, on M2 to M4, over the engine's register file
(``u_engine.u_registers``), and P19's region adjustment there (less M2 to M4 capacity for the global
router) left over 11,000 congested edges, so the demand there is pin demand. These runs read where those
bins fill up and try five changes on P14's saved stages, judged on the tree stage's database and on global
routing; P23's was then routed in detail. The partition's RTL is that of bb0d494 throughout; P14's stages are
those of the committed flow (``flow/gfi_partition/*.mk``), so each trial differs from P14 in one setting.

The density map
===============

``flow/scripts/report_density.tcl`` (this commit) prints, for bins of 10 um over a region of a saved
database, the standard-cell area as a share of the bin, the signal pins on those cells, and the cells named
as the resizer and the tree builder name their insertions. It stops with ``FLW-0380`` on a region that
holds no cell (tried on x 400 to 500 um, outside the partition). P14's stages over x 40 to 140, y 110 to
170 um, the rows y 130 and y 140 (cell area, %):

.. list-table::
   :header-rows: 1

   * - P14 stage
     - y 130, x 50 to 100
     - y 140, x 50 to 100
   * - global placement (``3_3_place_gp``)
     - 38 37 41 43 36 40
     - 44 47 45 45 39 40
   * - detailed placement, after the resize step (``3_5_place_dp``)
     - 50 75 66 63 71 52
     - 51 73 74 70 73 52
   * - tree stage (``4_cts``)
     - 95 98 94 97 91 87
     - 68 93 94 95 92 93

P19's repaired database reads 1 to 3 points above P14's tree stage in the same bins. So the crowding is
made after global placement, which holds these bins at its 0.47 target: the resize step adds about 25 points
and the tree stage another 25 to 30.

What the tree stage adds there, in x 50 to 110, y 130 to 150 um (1,200 um2), from P14's detailed placement
to its tree stage, by the cells' name prefixes (``prefix`` probe, not committed: cells counted by their
centre):

.. list-table::
   :header-rows: 1

   * - cells
     - after detailed placement (um2)
     - after the tree stage (um2)
   * - the register file's own cells
     - 225.6
     - 225.6
   * - other logic (``_NNNNNN_``)
     - 268.8
     - 251.0
   * - clock gate copies
     - 4.7
     - 49.1
   * - clock buffers (root tree, leaves, dummy loads, delay buffers)
     - 0
     - 161.0
   * - hold cells
     - 0
     - 62.2
   * - long-wire and slew buffers (``wire``, ``max_length``, ``load_slew``)
     - 261.2
     - 338.3

The clock gate copies and their trees are the largest addition (205 um2, 17% of the area), then the
long-wire buffers of the step before the tree (77 um2) and the hold cells (62 um2). A walk from these
buffers to the pins that they finally drive (``holdsinks`` probe) finds the hold cells ending on scan inputs
(598 of 921 sinks), and the slew and wire buffers on logic inputs, on the registers' and clock gates'
scan-enable pins and on the clock gates' enables. The tree stage's hold repair (``CTS_HOLD_MARGIN``, 40 ps)
found 13,075 endpoints under its margin and grew the cell area by 5.3% (P14's tree-stage log).

Trials
======

Each ran beside the top's sign-off run of T13 (twelve jobs), at three or four threads.

P20: a detailed-placement padding of one site
  ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1`` (the flow's default is 0) from P14's resize step, then detailed
  placement, tree and global route. The tree stage's bins in the rows above fell to 83 to 87%, and their
  pins from about 1,400 to 1,000 to 1,280 a bin, but the legalizer moved the tree stage's cells twice as far
  (total displacement 28,212 and 31,691 um after the tree and after the hold cells, against 13,579 and
  12,895 um in P14), the setup repair after the tree ended at -76.3 ps (P14: -11.9 ps), and global routing
  kept far more congestion in the same bins: 2,563, 1,720 and 1,448 congested edges after 5, 10 and 15 extra
  iterations (P14: 276, 48 and 9). It was stopped in its 19th extra iteration.

P21a: leaf clusters of 20 sinks within 30 um
  ``CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=30`` from P14's placement. The root tree took 212 buffers
  against 405, but each gated net's tree kept its three buffers (983 gated nets printed "Created 3 clock
  buffers" in both logs), and the crowded bins read the same as P14's (95 to 98%, 519 clock buffers in the
  1,200 um2 against 521).

P21b: the flow's 20 ps hold margin on every path, 40 ps only into the SRAMs and from the scan inputs
  A copy of ``cts_post.tcl`` repaired hold to ``HOLD_SLACK_MARGIN`` (20 ps) everywhere, then to
  ``CTS_HOLD_MARGIN`` (40 ps) with every signal net held but the 1,376 nets into the SRAMs and from the scan
  input ports. The first pass met its margin (worst +20.0 ps) with 4.1% more cell area, the second added
  0.2%; P14's single pass at 40 ps added 5.3% and ended 24.9 ps short at the momentum SRAM's write data.
  In the 1,200 um2 the hold cells fell from 62.2 to 46.5 um2; the bins still read 91 to 98%. So the hold
  margin is not what fills them; the change is not in the flow.

P22: the tree stage's result placed globally again
  An incremental global placement only places unplaced cells (``GPL-0156``, nothing done). A global
  placement from the placed cells (``-skip_initial_place -overflow 0.03``, density 0.67 against a uniform
  0.59, neither timing- nor routability-driven) then detailed placement took every bin of the region to 55
  to 69%, with a 1.5% longer wire length, but on placement parasitics setup fell from -16.0 to -339.1 ps and
  hold from -35.1 to -125.4 ps (TNS -0.74 to -165.7 ns): the cells moved up to 17.5 um and the built tree
  with them. Not pursued without a tree built again on the spread placement.

P23: a partial blockage over the crowded bins during global placement
  A hook before global placement (``PRE_GLOBAL_PLACE_TCL``) put a partial placement blockage over x 50 to
  110, y 125 to 150 um, from P14's resize step on (P14's IO placement, then the flow's stages). The global
  placer reads a blockage's maximum density as a share of the bin's area that stays free, so at 30% (P23)
  those bins held 11 to 16% after global placement, and at 60% (P23b) 33 to 57% after detailed placement
  (P14: 50 to 75%). After the tree stage (cell area %, x 40 to 150, y 100 to 170 um, 77 bins):

  .. list-table::
     :header-rows: 1

     * - run
       - bins at 90% or more
       - bins at 85% or more
       - setup after the tree's repair (placement parasitics)
       - hold cells (cell area)
     * - P14
       - 12
       - 17
       - -11.9 ps
       - +5.3%
     * - P23 (30%)
       - 4
       - 7
       - +0.1 ps
       - +5.1%
     * - P23b (60%)
       - 4
       - 5
       - -14.0 ps
       - +5.2%

  At 30% the crowding moved to the blockage's edges (x 70 to 100, y 110: 90 to 94%; x 110, y 140: 96%); at
  60% the blocked bins read 45 to 78% and the four bins over 90% lie at its edges too.

  Global routing (the flow's stage: route, repair on the global routes, incremental routes, four threads):

  .. list-table::
     :header-rows: 1

     * - run
       - congested edges after 5, 10, 15, 20 extra iterations
       - end of the first route
       - setup after the stage (global-route parasitics)
       - TNS
       - clock pins over 60 ps at SS (worst)
     * - P14
       - 276, 48, 9, -
       - no overflow after 16 iterations, 1,309,535 um
       - -578.4 ps
       - -157.4 ns
       - 19 (293.2 ps)
     * - P23 (30%)
       - 130, 54, 25, 1
       - no overflow after 22 iterations, 1,315,599 um
       - -12.5 ps
       - -0.24 ns
       - 22 (499.2 ps)
     * - P23b (60%)
       - 126, 50, 28, 32
       - overflow 34 after 30 iterations (``GRT-0116``), stage failed
       - -
       - -
       - -

  P23b's last congestion lay at x 30, y 90 um, beside the west SRAMs' pin edge, where the cells that the
  blockage pushed out met the hold-buffer strip. In P23 the stage's repair ended at +0.2 ps on its own
  figures, and its report read -12.5 ps (a link bank's write data from ``u_link_read.second_write[0]``)
  with hold +19.6 ps: the long detours that gave P14's stage -578.4 ps are gone, since the register file's
  bins no longer choke the routes through the engine. The clock-pin slew is worse on one register
  (``g_matrix[5].g_element[1].value_n[5]``, 499.2 ps), not yet read. Picture of P23's global routes:
  ``runs/pictures/p23_gfi_partition_grt.png`` (the blocked rectangle, upper left of the register file, is the
  sparse one).

Detailed route of P23
=====================

The flow's detailed route of P23's global routes, at twelve threads with the machine to itself but for
P23c's global route at three, ended after its fifth pass for a saved database
(``DETAILED_ROUTE_END_ITERATION=5``, no antenna repair; 98 minutes, 37.0 GB at its peak). Violations after
each pass, with P14's route (same flow, the register file's bins at 91 to 98%) and P19's (P14's placement
with P17 to P19's repairs):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - P23
     - 58,046
     - 22,316
     - 20,730
     - 2,420
     - 673
     - 286
   * - P14
     - 62,740
     - 25,547
     - 24,297
     - 5,111
     - 2,761
     - 1,971
   * - P19
     - 68,061
     - 30,048
     - 30,276
     - 8,460
     - 4,939
     - 4,069

P23's passes took 21.8, 26.9, 24.5, 12.2, 4.1 and 2.0 minutes. After its fifth pass it has fewer
violations than P14 after its twelfth (320) and P19 after its fourteenth (901). The 286 left are mostly
end-of-line keep-outs and shorts on M2 (171 on M2, 54 on M3, 34 on M4), in x 60 to 120, y 80 to 140 um
(the engine below the blocked rectangle), not in the blocked bins. The route was then taken up again from
the saved database with the flow's whole schedule; see the end of this record.

The tree stage's gate copies: a fault
=====================================

P23's worst clock pin on its global routes (499.2 ps at SS) is a register of ``g_matrix[5].g_element[1]``
alone on its gate's output net (``element_clk``): the register at (45.4, 74.2) um, its gate at (27.8,
140.1) um, 221 um of route guides. ``cts_pre.tcl`` cut each gate's registers into groups, gave every group
after the first a copy placed at the group's centre, and left the first group on the gate where global
placement had put it, however far away. P14's worst (293.2 ps, ``g_matrix[6].g_element[7].value_n[4]``) is
of the same kind. The gate now keeps the group nearest to it and moves to that group's centre (this commit).
The tree stage from P23's placement, again (folder ``p23c``), read on placement parasitics at the slow
corner (``make report-stage STAGE=4_cts``):

.. list-table::
   :header-rows: 1

   * - tree stage
     - setup
     - hold
     - clock pins over 60 ps (worst)
   * - P23, gate copies as before
     - -2.25 ps (TNS -7.43 ps)
     - -13.41 ps
     - 20 (219.7 ps, a matrix element register)
   * - P23c, the gate keeps its nearest group
     - -0.94 ps (TNS -2.69 ps)
     - -5.06 ps
     - 3 (75.3 ps, ``u_link_read.row1[13]``)

P23c's global-route stage (the flow's, three threads beside P23's detailed route) ended without overflow
(130, 26 and 3 congested edges after 5, 10 and 15 extra iterations; 1,298,481 um) and read setup -19.0 ps
(TNS -0.21 ns, a link bank's write data from ``u_stream.main_beat[225]``) and hold +18.0 ps, with 5 clock
pins over 60 ps at SS, the worst the momentum SRAM's clock pin at 94.4 ps (P23: 22 pins, worst 499.2 ps;
P14: 19, worst 293.2 ps). P23c has not been routed in detail.

Scripts and commands
====================

Each trial ran the flow's stages as ORFS targets in a folder of its own under ``build/gfi_partition``, with
P14's saved stages copied in and the changed variables on the command line, beside the flow's own (the
Makefile's ``orfs`` call: this configuration, ``NUM_CORES``, the dont-use list):

- P20: ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1``, targets ``do-3_5_place_dp do-3_place do-3_place.sdc
  do-4_1_cts do-4_cts do-5_1_grt`` from P14's ``3_4_place_resized.odb``;
- P21a: ``CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=30``, ``do-4_1_cts do-4_cts`` from P14's ``3_place.odb``;
- P21b: ``POST_CTS_TCL`` naming a copy of ``cts_post.tcl`` whose hold step is described above (not
  committed), same targets;
- P22: a scratch script (not committed) with ``global_placement -skip_io -density 0.67
  -skip_initial_place -overflow 0.03`` and ``detailed_placement`` on P14's ``4_cts.odb``;
- P23 and P23b: ``PRE_GLOBAL_PLACE_TCL=flow/scripts/place_pre_global.tcl REGFILE_REGION=50,125,110,150
  REGFILE_DENSITY=30`` (or 60), targets ``do-3_3_place_gp`` to ``do-5_1_grt`` from P14's
  ``3_2_place_iop.odb``. The runs used a scratch copy of the hook with the same ``create_blockage`` call;
  the committed one adds checks of its variables: it stops with ``FLW-0385`` when one is missing and
  ``FLW-0386`` on a region that is not four numbers (both tried on P14's IO-placed database). It is not in ``place.mk``: the flow's
  settings are unchanged until a detailed route of P23 is read.

The probes named above (``prefix``, ``holdsinks``) were short Tcl readers of a database, not committed.

P23's route taken up again
==========================

The flow's detailed route stage was run again with P23's saved fifth-pass database as its input (the whole
schedule, twelve threads). Its first pass counted 0 to 252 violations through 80% of the pass, then stopped
after 19 minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_engine.g_slot\[1\].g_third\[0\].value_n\[24\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_stream.out_payload\[195\]$_SDFF_PN0_/SE does not have access point
   Error: detail_route.tcl, 54 DRT-1231

The router found no access point on two scan-enable pins under the kept wires. Taking a route up again
thus needs those nets' wires removed first; P23's route is to be run in one piece from its global routes,
which at its pace (2 minutes a pass by the fifth) should take well under P14's 4 h 33 min. The saved fifth-pass
database is kept in the build folder, not committed.
