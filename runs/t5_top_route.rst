=====================================================
T5: the top with its register stages, to GDS
=====================================================

T5 built the top of commit 6abde17 and later flow commits (the sequencer, reset and scan-output register
stages, the two-entry stream input stages, the clock-tree work of run T4, scan domains traced through clock
gates) on early partition views written from run P8's database after its tree, with six threads:
``make gfi_partition-early-views view_stage=.../4_cts.odb``, then ``make -o gfi_partition-views gfi_top-route
NUM_CORES=6 PARTITION_VIEWS=.../early_views``. The final stage merged run P8's final partition GDS.

Scan
====

Until now the stitch traced a flop's clock back to its port only through cells with one input, so every flop
behind a clock gate had no clock domain and was left out of the top's chains (an earlier placement stitched
1,582 of 8,950 scan flops). It now passes through the gate's clock pin. The 128 retiming flops on the
partitions' scan outputs stay plain flops and outside the top's chains (``SCAN_KEEP``), since they already
stand in the partition chains' paths.

.. code-block:: text

   [INFO FLW-0111] replaced 8822 flops by scan flops
   [INFO FLW-0114] 128 flops matching scan_retime* kept plain
   [INFO FLW-0124] chain 0 on core_clk: 1244 scan flops          (chains 1 to 6: 1244 or 1245)
   [INFO FLW-0124] chain 7 on fabric_clk: 110 scan flops
   [INFO FLW-0121] stitched 8822 scan flops into 8 chains

The 113 flops with an asynchronous reset (AHB-Lite registers, reset synchronizers) have no scan twin and stay
out of the chains.

Clock tree and hold
===================

With every gated flop now on a chain, neighbours on a chain hang on different taps and gates, and the first
tree stage stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 9513 endpoints with hold violations.
       0 |  0 |     0 | 0 | +0.0% | -121.221 | -54714.371 | u_stream_dist.g_out[3].skid_data[8]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 12722 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The top's hold repair now may use the HB delay cells (the platform's dont-use list bars them) with a 10 ps
margin and up to 30% new buffers. It closed hold with 7,500 cells:

.. code-block:: text

   final | 0 | 7500 | 0 | +0.3% | 20.004 | 0.000 | u_fabric_to_core.u_drop_sync.sync_out[5]$_DFF_P_/D

``make report-stage LEVEL=gfi_top STAGE=4_cts`` (slow corner, placement parasitics, clock nets on M5):

.. code-block:: text

   worst slack max -14.09   tns max -23.42   worst slack min 20.13
   setup endpoints clock gate ENA from port   2  worst -14.1 ps  u_stream_dist.g_in[0].u_entry1_gate.u_icg/ENA <- stream_in_valid
   setup endpoints clock gate ENA             1  worst  -0.8 ps  u_stream_dist.g_out[2].u_main_gate.u_icg_far/ENA

Against run T3 (-521.5 ps setup and -924.6 ps hold after the tree) the register stages and the balanced
gated trees leave only the stream input's valid into the first stage's clock gates. The columns balance at
537 to 552 ps at the slow corner on the early views (partition latency 162.5 to 250.7 ps in the views, balanced
to 206.6 ps).

Routing
=======

Global routing took 4 minutes with no overflow (16.9% of the resources).
