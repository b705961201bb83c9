=========================================================
P28: the partition's last route violations routed again
=========================================================

P28 is the current RTL's partition built again from a clean build folder at twelve threads on the flow of
commit 6f282ef, which adds the route mend stage (``make gfi_partition-mend``, ``flow/scripts/route_mend.tcl``
and ``route_mend_round.tcl``) between the route stage and the ECO stage:

.. code-block:: text

   make gfi_partition-route REVISION=base NUM_CORES=12
   make gfi_partition-final REVISION=base NUM_CORES=12
   make gfi_partition-views REVISION=base NUM_CORES=12

Through the route stage it repeats P27 (and P26) exactly: 1,248,857 um of global routes, 455 buffers on 229
nets and 259 hold buffers in the global route's repair; 55,753 violations after the detailed route's pass 0,
23,679 after pass 1.
The detailed route took 2 h 32 min (peak 37.0 GB) and left the same 13 violations in four pairs of nets
(``net28186`` and ``elements[295]``, ``net28277`` and ``net30861``, ``elements[103]`` and ``elements[151]``,
four each; ``elements[1687]`` and ``elements[2167]``, one).

The mend
========

``make gfi_partition-final REVISION=base NUM_CORES=12`` then ran the mend stage, each start a fresh OpenROAD
session at twelve threads from the route stage's database:

.. code-block:: text

   [INFO FLW-0424] detailed route left 13 violations on 8 nets
   [INFO FLW-0425] round 1, start 1: 8 nets and the nets of 0 pins from 5_route_routed.odb
   [WARNING FLW-0427] round 1, start 1: DRT-1231 on u_link_read.row0\[51\]$_DFFE_PP_/SE; started again with its net
   [INFO FLW-0425] round 1, start 2: 8 nets and the nets of 1 pins from 5_route_routed.odb
   [WARNING FLW-0427] round 1, start 2: DRT-1231 on u_engine.g_slot\[2\].g_third\[2\].value_n\[33\]$_DFF_P_/SE; started again with its net
   [INFO FLW-0425] round 1, start 3: 8 nets and the nets of 2 pins from 5_route_routed.odb

Start 1 stopped at 40% of the router's first pass, as the clean-up of P26 had; start 2, with the first scan
enable net (``net30421``) routed again too, passed that point and stopped at 80 to 90% of the first pass on a
second scan enable pin; start 3 (ten nets, ``net30360`` added) passed the whole first pass (peak about 36 GB).
Each start took about ten minutes to its stop. Violations after each pass of start 3:

.. code-block:: text

   pass:        0   1   2   3   4   5   6   7   8   9  10  11  12  13  14 to 20  21
   violations: 358  31  22  20  20  13  13   9   9   7   7   2   2   1   1         0

   [INFO DRT-0267] cpu time = 04:40:04, elapsed time = 00:36:47, memory = 32284.86 (MB), peak = 36702.38 (MB)
   [INFO DPL-0001] Placed 118800 filler instances.
   [INFO FLW-0430] round 1: 0 violations on 0 nets (report .../reports/5_2_mend-1-3.rpt)

No other net lost its wires in the incremental global routes (FLW-0435 was not raised in any start). The
first pass's violations are those that the rerouted nets meet among the held wires; the router mended them
and the 13 of the route stage in 21 passes.

The stage then wrote ``5_route_mended.odb`` (a copy of the round's database, byte for byte) and stopped with
a Tcl error on its last line (``Ambiguous command name "y"``): the driver script had been edited (one comment
line added) while it ran, and OpenROAD reads a script as it goes, so the tail of the edited file was read at
the old offsets. No key was written for the stage. The ECO stage and the final stage were run as the Makefile
runs them, as ORFS steps on the build folder (``run RUN_SCRIPT=flow/scripts/eco.tcl`` with
``ECO_LOAD_DB=5_route_mended.odb``, then ``do-finish do-gds``, twelve threads), so that the mend did not run a
second time.

ECO stage, final and the line ends
==================================

The ECO stage read its own extraction of the mended database and swapped thresholds only: worst setup at SS
-99.36 ps before, -27.83 ps after 492 threshold swaps (P27: -99.35 and -27.82 ps), hold +15.14 ps before and
+6.14 ps after. The final stage wrote the GDS (design area 24,772 um2, 63% utilization with the macros, as
the flow reports it). The partition's views were not written in this run.

``scripts/drc_line_ends.sh`` over the whole final GDS (the partition half of ``make drc_line_ends``; KLayout,
40 s):

.. code-block:: text

   LINE ENDS PASS: 0 markers at line ends and corners (0 of M4.S.2, 0 of M4.S.3, 0 of M5.S.2, 0 of M5.S.3, 0 of M6.S.2, 0 of M6.S.3, 0 of M7.S.2, 0 of M7.S.3)

The gap of P27 at (114.755, 80.688) um is gone.

Whole sign-off
==============

``signoff run signoff/gfi_partition.toml -j 12 --record`` on the final database (1,988 s), with the pending
list of before the mend:

.. code-block:: text

   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row gfi_partition:routing: remove the row
   FAIL  drc          4 of 5 items passed
           fail pending/*: nothing fails under the pending row gfi_partition:drc: remove the row
           note: the deck ran on 87 of the die's 432 windows; --seed draws others
           note: 49002 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  slack        setup -27.826 ps at SS in func (22 of 23,874 endpoints); hold in shift -12.7 ps at FF (7), -6.3 ps at TT (5), -0.3 ps at SS (2)
   OPEN  electrical   slew 384 ps at SS on 94 pins; one output at 24.41 fF against 23.04 fF
   OPEN  clocks       clock slew 78.683 ps at TT on 3 of 10,543 pins
   PASS  lvs, equiv, parasitics, gatesim, power (79.78 mW), ir (0.466%), mutants (29 of 30), bench, coverage, macros, corners, ...
   SIGNOFF FAIL gfi_partition-base (not signed off): 23 passed; failed: routing, drc; open: slack, clocks, electrical

Routing (the router's checker afresh: no violation) and DRC (the flow's deck and the own line-end deck) passed
every item but the pending rows for them, which the mend had made stale; both rows are removed. A run of
routing and drc alone with the updated pending list (``signoff run signoff/gfi_partition.toml --only
routing,drc -j 4``): ``PASS  routing      6 of 6 items passed``; its drc had not ended when this record was
written. No whole sign-off with the updated list has been run. Every other figure equals P26's but shift hold at FF (-12.7 ps, P26
-13.0 ps).
