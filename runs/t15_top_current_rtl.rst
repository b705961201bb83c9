==============================================================
T15 (front end): the top's current RTL on early partition views
==============================================================

T15 is the top of the current RTL (the stream port's beat decision and the top's full scan mended), taken from
synthesis to the tree stage through the Makefile's targets at three threads, beside run P26's detailed route.
Its partition views are early ones, written from run P25b's tree stage (``make gfi_partition-early-views
REVISION=p25b``, one corner a session, ``build/gfi_partition/p25b/early_views``), given to the top through the
environment so that the stages' keys hold only the views' content:

.. code-block:: text

   PARTITION_VIEWS=build/gfi_partition/p25b/early_views NUM_CORES=3 \
     make -o gfi_partition-views -o gfi_partition-early-views gfi_top-cts REVISION=t15

The partition's LEF written from its tree stage covers M1 to M6 with obstructions (``-bloat_occupied_layers``)
and has the floorplan's pins, as a routed partition's will; synthesis, floorplan and placement key on the LEF
alone, and the tree stage on the Liberty views, which change once the partition is routed. So the tree stage
below is to be run again on the released views, and only the stages before it may stand.

Figures
=======

.. code-block:: text

   synthesis:          41,792 cells with the eight partitions
   global placement:   overflow 0.194 after 2,858 iterations, 1,104 s
   placement repair:   [INFO RSZ-0034] Found 4302 slew violations.  [INFO RSZ-0038] Inserted 15459 buffers in 4302 nets.
   detailed placement: 73,667 instances
   make report-stage STAGE=3_place (ideal clocks, slow corner):
                       worst slack max -248.58   tns max -5371.41   worst slack min 22.89
   make check-top-floorplan (3_3_place_gp.odb):
                       ok: 7 core_clk chains of 1397 to 1398 flops
                       ok: 1 fabric_clk chains of 219 to 219 flops
                       ok: 10003 scan flops on the top's chains; plain: 128 retiming the partition chains and 4 listed
                       check_top_floorplan: pass

The worst path at placement is the input stage's read pointer of ``u_stream_dist.g_in[1]`` into partition 5's
``stream_in_valid``: the pointer's QN drives a chain of 16 repair buffers (96.7 to 573.3 ps) ahead of the
select, and with ideal clocks the partition's own clock latency in the view (158.8 ps) counts against the
path. The placement repair buffered the pointer as in T12 (14,986 buffers there).

The tree stage on these views (``4_1_cts.log``, slow and fast corners loaded):

.. code-block:: text

   [INFO FLW-0242] slow corner, column 0: partition pins 333.3 and 333.4 ps; partition registers 528.1 ps, spine registers 533.3 ps, gated registers 529.3 ps
   [INFO FLW-0244] slow corner: core registers 525.9 ps, fabric registers 521.6 ps
   [INFO FLW-0246] fabric clock root delayed by 19 buffers
   [INFO RSZ-0094] Found 471 endpoints with setup violations.
   [INFO RSZ-0046] Found 10988 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7836 hold buffers.
   tns max -1659.39   worst slack max -64.08   worst slack min -54.85
   shift-mode hold stage: worst slack min -244.24 before, 722 buffers, 19.78 after

The hold repair began at -119.6 ps on 10,988 endpoints (T12 on P14's released views: 1,564 after the tree,
1,788 buffers) and left ``u_stream_dist.g_in[1].payload_pointer[0]`` at -54.8 ps; the endpoints it worked on
are the input stages' entry data and the scan inputs of the sequencer stages and the stream distribution.
Why so many more endpoints than in T12 was not read; the early views' clock latency is one candidate
('signoff help closing' gives a top balanced to a tree-stage view 40 ps off the routed partition's latency).

A probe on the tree stage's database (fast corner alone, placement parasitics, propagated clocks; not
committed) read -54.6 ps worst hold and 45 endpoints below 0, all of them scan inputs. The worst is a scan hop
from an input stage's gated entry register to the stage's payload pointer on the spine tree:

.. code-block:: text

   292.9 ^ u_stream_dist.g_in[1].entry1_data[200]$_DFF_P_/CLK   (behind the entry gate and six balance BUFx2)
   358.2 v u_stream_dist.g_in[1].payload_pointer[0]$_SDFFE_PN0P_/SI   (one hold buffer on the hop)
   409.9 ^ u_stream_dist.g_in[1].payload_pointer[0]$_SDFFE_PN0P_/CLK   (spine tree, clock_west and clock_spine_1)
   slack -54.6 ps

At FF the gated entry registers are clocked 117 ps before the spine register that their chain reaches next.

The top after the tree stage (``runs/pictures/t15_gfi_top_cts.png``; the partitions drawn from the early LEF,
the top's cells in the spine):

.. image:: pictures/t15_gfi_top_cts.png

Not run: global routing and later stages. The top is to be laid out from this placement on the partition's
released views once the partition is final.
