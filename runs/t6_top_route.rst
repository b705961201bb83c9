=======================================================================
T6: the top on run P9's early views, with the placer's repairs reverted
=======================================================================

T6 builds the top of commit bbfd2d0 (the RTL of run T5) on a new machine with eight threads, on early
partition views of run P9: ``make -o gfi_partition-views gfi_top-route NUM_CORES=8
PARTITION_VIEWS=.../early_views``. Against T5 the placer reverts its own timing repairs
(``GPL_KEEP_OVERFLOW = 0``, for the partition's divergence in run P9), and the scan ports of the top's own
chains are buffered at stitch time:

.. code-block:: text

   [INFO FLW-0111] replaced 8822 flops by scan flops
   [INFO FLW-0121] stitched 8822 scan flops into 8 chains
   [INFO FLW-0125] 16 scan ports buffered

Views and clock tree
====================

The first early views came from P9's third tree, whose clock to ``halo_rsp_in_ready`` read 487 ps at the
slow corner: ``report-stage`` after the top's tree read -201.2 ps (TNS -17.5 ns) on the crossbar's response
clock gates and the partitions' stream inputs. Views written from P9's database after its repair on global
routes read 372 ps for that arc, and the top's tree stage was run again on them (the LEF unchanged):

.. code-block:: text

   worst slack max -87.24   tns max -2569.08   worst slack min 20.88
   setup endpoints flop D                     43  worst -87.2 ps  u_stream_dist.g_in[2].entry0_route[0]$_SDFFE_PN0P_/D <- u_stream_dist.g_in[2].read_pointer$_SDFFE_PN0P_/QN
   setup endpoints clock gate ENA from port    4  worst -81.0 ps  u_stream_dist.g_in[0].u_entry1_gate.u_icg/ENA <- stream_in_valid
   setup endpoints clock gate ENA             19  worst -74.6 ps  u_halo_xbar.g_input[5].u_rsp_skid_gate.u_icg/ENA <- u_partition_0/halo_rsp_in_ready
   [INFO FLW-0242] slow corner, column 0: partition pins 330.5 and 330.5 ps; partition registers 518.3 ps, spine registers 529.1 ps, gated registers 519.4 ps
   [INFO FLW-0242] slow corner, column 3: partition pins 329.3 and 329.3 ps; partition registers 517.1 ps, spine registers 516.4 ps, gated registers 513.9 ps

T5 read -14.1 ps at this point with the placer's repairs kept. As in P9, the route stage now repairs on the
global routes.

Routing beside the partition
============================

A first detailed route of T6 ran beside P9's (32.4 GB) and was ended by the kernel at 17.9 GB, as intended:
the top's router had the higher OOM score, so that the partition's run went on.

Global route
============

The top's global route with the repair on its routes was then run by hand as ORFS's ``do-5_1_grt`` step
(six threads), without the detailed route, which could not finish in the session once the partition's had
run; the Makefile's route stage therefore has no key for it, and the next ``make gfi_top-route`` runs the whole
stage again:

.. code-block:: text

   Total         18490263       3142791           17.00%             0 /  0 /  0
   [INFO RSZ-0051] Resized 234 instances: 36 up, 0 up match, 0 down, 198 VT
   [INFO RSZ-0032] Inserted 846 hold buffers.
   worst slack max -104.94   tns max -4616.24
   worst path: u_stream_dist.g_in[1].read_pointer$_SDFFE_PN0P_ -> u_partition_1 (stream input, early view)

No overflow (17.0% of the resources). The worst paths enter the partitions' stream inputs from the stream
distribution's read pointers, timed against the early views' input arcs; they are to be read again on the
released views of run P9. T6 stops here in this session: no detailed route, GDS or sign-off.
