==================================================
T3: the top on the current RTL through the tree
==================================================

T3 built the top of commit 492e6d3 (the registered crossbar grant and the spine without east skids, the
top flow of run T2) through the clock tree, with four threads, on early partition views written from run P6's
database after its tree: ``make gfi_partition-early-views view_stage=.../4_cts.odb`` and then ``make -o
gfi_partition-views gfi_top-cts PARTITION_VIEWS=.../early_views``, so that the partition's own stages were not
rebuilt under the top. Global routing was then started by the flow's own target on that database.

Two faults of the clock-tree hooks showed on the new RTL, whose spine and crossbar put 40 clock gates on core_clk.

.. code-block:: text

   Error: cts.tcl, 90 invalid command name "NULL"
   [ERROR CTS-0056] Error when finding -clk_nets in DB.

The balancing step delayed a late spine by naming the column node's last inverter, which the tree builder
clones for each load, so the name no longer existed. It now delays the column's two partition clock pins,
each on its own net. The 40 gated nets had no tree at all, because the tree builder builds only the nets
listed to it; with their loads of 139 flops unbuffered, setup read -1,720 ps and hold -1,798 ps after the tree.
Their nets are now listed, and renamed first, since the tree builder does not find a listed name with escaped
brackets. After both fixes the columns balance within 10 ps.

.. code-block:: text

   [INFO FLW-0231] 40 clock gate outputs get trees of their own
   [INFO FLW-0241] column 0: spine registers 600.1 ps, partition registers 607.2 ps
   [INFO FLW-0241] column 1: spine registers 587.0 ps, partition registers 579.9 ps
   [INFO FLW-0241] column 2: spine registers 581.2 ps, partition registers 579.9 ps
   [INFO FLW-0241] column 3: spine registers 604.1 ps, partition registers 604.6 ps

``make report-stage LEVEL=gfi_top STAGE=4_cts`` (slow corner, placement parasitics) split the misses after the
tree's repair as follows.

.. code-block:: text

   worst slack max -1110.19
   worst slack min -924.57
   setup endpoints flop SE from port          7824  worst -1110.2 ps  u_fabric_to_core.transfer_eps[11]/SE <- scan_enable
   setup endpoints output port                  36  worst  -235.1 ps  scan_out[84] <- u_partition_4/scan_out[12]
   setup endpoints clock gate SE from port      43  worst  -809.0 ps  u_halo_xbar.g_input[0].u_rsp_main_gate.u_icg/SE <- scan_enable
   setup endpoints flop D                      970  worst  -521.5 ps  u_stream_dist.g_in[2].main_data[13]/D <- u_stream_dist.g_in[2].skid_data[13]/QN
   setup endpoints clock gate ENA               29  worst  -421.3 ps  u_stream_dist.g_in[1].u_main_gate.u_icg/ENA <- u_stream_dist.g_in[1].main_data[242]/QN

The scan-enable endpoints are timed at the functional period only because the flow leaves scan_enable free;
sign-off holds it low there. The rest are real. With the partition's tree now at 278 to 440 ps inside, the
columns balance at 580 to 607 ps, over the 595 ps insertion limit. The spine's gated trees are built apart from
the taps and not balanced against them, which the skid-to-main paths of the stream stages (-521 ps) and the
stage clock-gate enables (-421 ps) show; the partitions' scan outputs of the west columns still miss their
bound to the east pins (-235 ps). These need the gated trees balanced to the taps, a shorter trunk or a
partition with less internal latency, and a register stage on the scan outputs.

Global routing of the tree's database (the flow's own target, four threads) took 2 minutes 24 seconds with
no overflow on any layer (16.8% usage). Not run: timing after global routing, detailed routing, the final
stage and sign-off.
