=================================================================
P12: the registers of each clock gate placed together
=================================================================

P12 builds the partition of commit c10313f with the flow of commit 122ec7d at eight threads. Before the
timing-driven global placement, a hook ran a quick placement without timing, took the centre of the registers
behind each clock gate of up to 64 registers, set those registers there in a compact block (two a row,
staggered, every other register width left free) and held them while the rest was placed. The aim was the
clock slew on the matrix elements' gated leaves (run P9: 241.6 ps at TT against 60 ps, on elements spread over
up to 86 x 66 um). The run was stopped in global routing, and the hook is not kept.

Placement and tree
==================

.. code-block:: text

   place_clump: 4329 registers of 91 gated groups placed together and held; widest group before 187.4 um
     (half perimeter); block moved from its group's centre by 15.11 um on average, 28.38 um at most
   [INFO GPL-1005] Routability final weighted congestion: 1.6765
   [INFO GPL-1012] Total routability artificial inflation: 5822.79 (+65.86%)

On the placed database every group of up to 64 registers spans at most 13.5 um (half perimeter, median
12.0 um). The 21 larger gated groups were left to the tree builder and still spread widely: the halo client's
slot rows (108 registers each) over about 310 um, the stream output register (229) over 244 um.

After the tree (``make report-stage``, placement parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - figure
     - P11
     - P12
   * - setup
     - -10.4 ps, TNS -0.05 ns
     - -24.0 ps, TNS -0.74 ns
   * - hold (the hold repair stopped at 116 buffers, RSZ-0064)
     - +14.8 ps
     - -52.3 ps
   * - clock pins over 60 ps at SS
     - not measured after the tree
     - 666 of 10,548, worst 154.1 ps on a halo client slot row
   * - clock tree latency in the slow view (``early_views``)
     - not written
     - 139.3 to 262.3 ps

Global routing
==============

Global routing began with overflow and was still in its extra iterations after five of thirty, with about
20,000 congested edges in its fifth report. The congested edges carry the register file's read nets
(``u_engine.u_registers.elements[...]``):

.. code-block:: text

   violation type: Horizontal congestion
     srcs: ... net:u_engine.u_registers.elements\[1251\] net:u_engine.u_registers.elements\[1290\] ...
     comment: capacity:19 usage:22 overflow:3

Each bit of an operand is read through a one-hot select over all 72 elements. Placed by their data, the
registers of one bit lie together and the select is local; placed by element, every select reaches across all
72 blocks, so the wiring of 48 bits times two read ports crosses the register file. The run was stopped.

Trial trees on P12's placement
==============================

Two trees were built on a copy of P12's placement to judge the buffers, without repair (placement parasitics,
slow corner, with the port's driving cell):

.. list-table::
   :header-rows: 1

   * - clock buffers
     - register clock arrival, 5th percentile, median, 95th percentile
     - clock pins over 60 ps
   * - LVT BUFx16f, x12, x8; clusters of 30 within 20 um; levels balanced
     - 350.0, 386.7, 407.2 ps
     - 435
   * - the same in SLVT
     - 308.6, 340.7, 372.1 ps
     - 417

SLVT buffers took about 46 ps off the tree's insertion, and the flow now builds the partition's tree from
them.

Conclusion
==========

The clock slew sits on gated leaves whose registers must stay placed by their data. The next run (P13) keeps
the placement of P11 and copies each clock gate before the tree, once for each group of its registers within
24 um and 16 registers, so that the tree builder reaches every copy.

.. image:: pictures/p12_gfi_partition_place.png
