===================================================
T12: the top with a read pointer for each destination
===================================================

T12 builds the top of commit 2a7b4fa (the stream distribution's pointer copies, on the flow of c04ae64) on
P14's released views (``build/gfi_partition/p14/views``, one corner a session, and P14's GDS). Synthesis to
placement ran through the Makefile at six threads (``make -o gfi_partition-views gfi_top-place REVISION=t12
NUM_CORES=6 PARTITION_VIEWS=... PARTITION_GDS=...``), then ``gfi_top-cts`` (the tree and the shift-mode hold
stage) at six threads, and global routing with its repair as the ORFS step ``do-5_1_grt``. No later stage was
run: the top is to be routed on the partition's next released views.

The change
==========

In T10 each input stage's read pointer selected all 256 bits of the head entry for both of its partitions and
the next stage, and the partition reads the beat's kind and site for its ready in the offered cycle. Each
destination now has a copy of the pointer that toggles with it, selecting the whole beat beside that
destination, and the header bits 255:242 of each partition's select have a copy of their own; the pointer
itself keeps the route and the next stage. The top bench passed (13 of 13, ``FIGURE link_cycles 1539``).

Figures
=======

.. code-block:: text

   synthesis:          41,713 cells with the eight partitions (T10: 36,619)
   placement repair:   [INFO RSZ-0034] Found 4242 slew violations.   [INFO RSZ-0038] Inserted 14986 buffers in 4242 nets.
   tree stage:         [INFO FLW-0240] slow corner: partition clock latency 259.4 to 433.0 ps, balanced to 346.2 ps
                       [INFO FLW-0244] slow corner: core registers 694.2 ps, fabric registers 692.2 ps
                       [INFO FLW-0246] fabric clock root delayed by 28 buffers
                       [INFO RSZ-0032] Inserted 1788 hold buffers.
   shift-mode hold:    worst slack min -227.05 before, 865 buffers, worst slack min 20.01 after
   global routing:     overflow 0, 17.38% of the resources, 1,901,554 um
   repair on the global routes: 639 slew violations, 1,086 buffers (1,288 s);
                       163 setup endpoints, 16 worked on, 42 buffers, 481 resized (463 of them thresholds),
                       -57.3 ps on 6 endpoints after it; 1,564 hold endpoints

.. list-table::
   :header-rows: 1

   * - figure
     - T10 (one pointer, P14's early views)
     - T12 (a pointer a destination, P14's released views)
   * - buffers of the placement repair
     - 20,052
     - 14,986
   * - ``make report-stage`` on ``3_place.odb`` (ideal clocks, slow corner)
     - -626.4 ps, TNS -101.23 ns, 862 failing flop inputs
     - -214.7 ps, TNS -1.55 ns, 42 failing flop inputs
   * - ``make report-stage`` on ``4_cts.odb`` (placement parasitics, propagated clocks)
     - not run
     - -244.4 ps, TNS -0.95 ns, hold +12.2 ps
   * - repair on the global routes, setup
     - -204.5 ps, TNS -51.01 ns (stage report after the whole repair)
     - -57.3 ps on 6 endpoints, endpoint TNS -0.14 ns (the repair's own figure, before hold repair)

After the tree, no stream input of a partition is among the failing endpoints. The worst setup path left runs
the other way, from partition 6's ``stream_out_valid`` to the main register's clock gate of output node 2:

.. code-block:: text

   346.0 ^ u_partition_6/core_clk (gfi_partition)
   597.6  943.6 v u_partition_6/stream_out_valid (gfi_partition)
   ...
   1   48.3  471.5  187.7 1382.9 ^ _59023_/Y (AOI21x1_ASAP7_75t_SL)
             740.1  195.4 1578.4 ^ u_stream_dist.g_out[2].u_main_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
   required 1334.0 (gate clock at 502.8 ps, setup 66.8 ps)        slack -244.4

The partition's view gives ``stream_out_valid`` 597.6 ps after its clock pin, and the grant ends in an
AOI21x1 driving 48.3 fF of wire to the gate; the repair on the global routes took this path to -57.3 ps. The
clock gates of the output nodes are clocked about 190 ps before the partitions' registers (502.8 against
694.2 ps), which costs this path that much.

The hold repair on the global routes began with 1,564 endpoints and had added 1,268 buffers, with its worst
endpoint (a crossbar response register's scan input) held at -18.1 ps, when it was stopped to leave the
machine's memory to a CI run; no database of it was written. T12 is not routed further: the top is to be
built on P15's released views (run T13, from T12's placement).

The top after the tree stage (``runs/pictures/t12_gfi_top_cts.png``; the spine between the two rows of
partitions holds the top's cells):

.. image:: pictures/t12_gfi_top_cts.png

T13: the tree and global routes on P15's views
==============================================

T13 takes T12's placement (copied into a folder of its own) and runs the tree stage, the shift-mode hold stage
and global routing with its whole repair on P15's released views, as ORFS steps at six threads. The views'
LEF is P14's, and their port timing gave the same tree: the stage report after the tree read -244.4 ps as in
T12, and the shift-mode hold stage again added 865 buffers (-227.1 to +20.0 ps).

.. code-block:: text

   global routing:     overflow 0, 17.38% of the resources, 1,901,549 um
   repair on the global routes: 1,086 slew buffers; setup -57.3 ps on 11 endpoints after its own repair;
                       [INFO RSZ-0032] Inserted 2016 hold buffers.   (1,563 endpoints, to +20.0 ps)
   make report-stage on 5_1_grt.odb (global-route parasitics, slow corner):
   worst slack max -61.59   tns max -211.44   worst slack min 10.85
   setup endpoints clock gate ENA      4  worst  -61.6 ps  u_stream_dist.g_out[2].u_main_gate.u_icg/ENA <- u_partition_6/stream_out_valid
   setup endpoints flop D             16  worst  -13.5 ps  u_partition_1/stream_in_valid <- u_stream_dist.g_in[1].read_pointer$_SDFFE_PN0P_/QN
   u_stream_dist.g_in[1].u_entry1_gate.u_icg/ENA    -27.66 (VIOLATED)
   scan_out[7] (output)                  909.00  895.67   13.33 (MET)

Against T10 on its global routes (-204.5 ps, TNS -51.01 ns), the top now misses by -61.6 ps on 20 endpoints
(TNS -0.21 ns), and the fabric chain's scan output meets by 13.3 ps (T10: -21.5 ps). What is left:

- the output nodes' main clock gates, whose enables come from a partition's ``stream_out_valid`` (597.6 ps
  after the partition's clock pin in its view) while the gates are clocked about 190 ps before the partitions'
  registers;
- the input stages' entry clock gates, whose enables follow the previous stage's route through its read pointer;
- a partition's ``stream_in_valid``, which the read pointer still selects (the route), -13.5 ps.

The last could take the header pointer copy, as the header bits do. T13 is not routed in detail.
