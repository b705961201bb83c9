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

The top's hold repair now may use the HB delay cells (the platform's dont-use list bars them) with a 20 ps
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

Detailed routing converged to no violations in about 95 minutes (20,290 after its first pass), at about
15 GB. On extracted parasitics the routed top read -113.7 ps of setup and -34.0 ps of hold. The ECO stage's
threshold swaps (120 cells) took setup to -55.5 ps (TNS -0.32 ns); hold stayed at -34.0 ps, since the stage
swaps cells and adds no buffers, and the flow's own report counted 229 hold misses.

Final stage and GDS
===================

The final stage wrote the database, netlist and SPEF, and its GDS merge stopped on the fakeram cells: the top's
``GDS_ALLOW_EMPTY`` had replaced the platform's fakeram pattern. The GDS was then merged with ORFS's
``do-gds`` by hand, and the setting now extends the platform's pattern (commit 768f058).

What did not finish
===================

The whole sign-off of the top (``signoff run signoff/gfi_top.toml -j 6 --record``) and the top's scan shift
simulation were started on this database and ended with the machine before they reported, so T5 has no
sign-off record. The flat timing check ran and failed on four nets of the top's ``test_mode`` buffer chain,
which reach only the partitions' unread ``test_mode`` inputs and so have no parasitics inside them; the
check counted hierarchical pins as loads, and now counts only leaf pins and ports (commit e862ba0).
Insertion and skew need that flat run and were not measured. The databases of T5 were lost with the machine;
the next top run rebuilds them from the committed files.
