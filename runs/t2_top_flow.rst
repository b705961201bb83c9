=====================================
T2: the top through the flow to GDS
=====================================

The top was taken through the project's flow with four threads, from the RTL of commit 99fac89 and the
scripts of commit 37c8c60, on early partition views written from the
partition's placed database (LEF) and from its database after the clock tree (Liberty, one corner a session,
without set_driving_cell). The die was resized for the partition outline of 237.978 x 170.910 um to
1026.378 x 430.920 um: columns on a 248.4 um pitch, channels of 10.422 um, a spine of 86.4 um and west and east
columns of 20.25 um. The floorplan check passes on the placed database. Synthesis to detailed placement ran
as make gfi_top-place. The clock tree, routing and finishing ran as the ORFS stage targets on that placed
database, because a merge of newer RTL into the branch would have rebuilt everything from synthesis in the
time left. In that RTL the partition registers its sweep-active input, which removes the worst miss below,
and the flow no longer leaves stream_in_ready out of setup repair.

Scan
====

The top's 11,048 plain flops were swapped for SDFH scan flops after the floorplan and stitched after global
placement into seven core_clk chains of 1,562 or 1,563 flops and one fabric_clk chain of 110, each running west
from the east pins and back. The stitch finds thirteen synchronizer first stages (the drop count, status and
event synchronizers) and ends no chain on one. The 113 flops with an asynchronous reset (the reset and event
synchronizers and the register slave's control state) have no scan twin and stay out of the chains. The
partitions' 16 chains each pass straight to the top's scan ports. The partition's own stitch gives the same
chains as before the domain option was added (compared net by net on the partition's placed database).

Clock
=====

The core_clk trunk runs from the south pin up the centre channel to the middle of the spine and splits in an
H-tree of SLVT inverter pairs (INVx13, at most 70 um apart) to the four column nodes, each driving the clock
pins of its two partitions. The spine registers hang on four taps, one for each column, fed from the two half
nodes, and the tree builder builds only those four trees (SLVT buffers) and the fabric_clk tree. The taps were
then delayed until each column's spine registers lay within 10 ps of its partitions' port registers, taken at
the partition pin plus the mean of the view's clock-tree path (140.8 to 202.0 ps at the slow corner).

.. code-block:: text

      after the tree, slow corner, placement parasitics (report_clock_latency -include_internal_latency)
   column 0: spine registers 557.8 ps, partition registers 550.5 ps
   column 1: spine registers 548.7 ps, partition registers 549.4 ps
   column 2: spine registers 542.4 ps, partition registers 549.0 ps
   column 3: spine registers 556.5 ps, partition registers 547.4 ps
   core_clk latency: spine registers up to 583.95 ps, partition pins 378 to 381 ps plus 201.97 ps
   inside the partition, so at most 583.95 ps to any flop or SRAM pin; partitions within 4 ps of each other

Timing and routing
==================

Timing is from the flow's own reports at the slow corner (setup) and the fast corner (hold). The flow reads
the functional SDC with scan_enable free; from the clock tree on it also leaves scan_enable and every path
through a partition's stream_in_ready out of setup repair, so the figures from that stage on exclude them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - overflow
     - standard-cell area (um2)
   * - floorplan (ideal clocks)
     - +73.9
     - 0
     - -8.6
     -
     - 7,742
   * - detailed placement (ideal clocks)
     - -455.6
     - -2,576
     - +11.5
     -
     - 9,879
   * - clock tree, after setup repair
     - -158.9
     - -7.65
     - -80.5
     -
     - 10,236
   * - global route (no repair)
     - -275.8
     - -45.3
     - -89.1
     - 0
     - 10,237

.. code-block:: text

   global route: Total wirelength 1931443 um, overflow 0 on every layer
   usage M2 25.38%, M3 9.23%, M4 28.11%, M5 11.49%, M6 25.90%, M7 0.82%

Before the tree the worst paths all start at scan_enable, which the flow leaves free and which reaches every
scan flop of the die through a chain of about twenty buffers (-455 ps); sign-off holds it low. After the tree the
misses fall into four groups. The sweep-active register of the sequencer at the west end reaches every
partition, and each partition turns it into stream_in_ready without a register, back to the stream stage of
its column (-463 ps through partition 7, -226 through partition 6). The sequencer's configuration outputs
(seq_c0, seq_c1, seq_eps, seq_grid) and core_rst_sync_n run from the west end to partitions 3 and 7 in one
cycle (-90 to -30 ps). Partition scan outputs of the west columns reach the east scan pins 900 um away against
their 909 ps bound (-170 ps). Stream and crossbar skid registers lose up to 50 ps where launch and capture hang
on different spine trees, because the 5% derate on a 550 ps tree outweighs the common-path credit. Only the
last group is the flow's to mend; the first three need register stages in the RTL or a looser bound.

Hold misses 9,296 endpoints after the tree, 80 ps at worst, mostly the stream inputs into the first stream
stage (stream_in_data, 512 endpoints, -79 ps) and scan shift paths between neighbouring spine registers.
Hold repair (repair_timing -hold, 20 ps margin, both corners) had not finished its first pass after ten
minutes, so it was left out of this run.

Open problems
=============

- The views are early ones: the LEF from the partition's placed database and the Liberty models from its
  database after the tree, with placement parasitics. The routed partition's tree will be slower, and the taps
  must be balanced again on the released views (the clock-tree stage is keyed on the models for that).
- Setup is not met at any stage after the tree, for the reasons above, and hold is not repaired.
- The 113 flops with an asynchronous reset are not in any chain.
- Detailed routing was started on the globally routed database in spite of the setup and hold misses, to
  learn the router's run time on this die. After 42 minutes its first pass stood at 90% with 22,640
  violations and was stopped, so no final database, GDS, DRC count or whole sign-off run exists for T2. Pin
  access alone took 4 minutes. The router's time should be judged again on the newer RTL.
- No sign-off run beyond the early one was made on this run's layout (see below).

The early sign-off run on the placed database passed every group that it runs:

.. code-block:: text

   signoff run signoff/gfi_top.toml -D partition_views=build/gfi_partition/base/early_views --early 3_place.odb
   PASS  lock, placement (taps), exceptions, constrained, sdc; SIGNOFF PARTIAL

.. image:: pictures/gfi_top_cts.png
   :width: 600
