======================================================
T16: the top on P26's released views, to global routes
======================================================

Run T16 lays the current top out again from synthesis on P26's released views (``PARTITION_VIEWS`` and
``PARTITION_GDS`` of P26's folder, ``make gfi_top-grt REVISION=t16`` at twelve threads, 19:19 to 20:11),
since T15 was laid out on early views and its sign-off's macros check reads the difference. It was started
after T15's sign-off and the CI dry run, to judge the tree stage on the released models before a detailed
route; it is not routed in detail.

Synthesis gave 41,792 cells, as T15's. Global placement took 10 min 56 s (overflow 0.193 at the end), and the
placement repair 15,717 buffers in 4,379 nets (T15: 15,459 in 4,302).

The tree stage
==============

.. code-block:: text

   [INFO FLW-0240] slow corner: partition clock latency 257.7 to 341.2 ps, balanced to 299.5 ps
   [INFO FLW-0240] fast corner: partition clock latency 168.4 to 231.6 ps, balanced to 200.0 ps
   [INFO FLW-0242] slow corner, column 0: partition pins 352.5 and 352.7 ps; partition registers 652.1 ps, spine registers 650.6 ps, gated registers 654.4 ps
   [INFO FLW-0242] fast corner, column 0: partition pins 238.6 and 238.8 ps; partition registers 438.7 ps, spine registers 381.5 ps, gated registers 389.6 ps
   [INFO FLW-0242] fast corner, column 2: partition pins 236.5 and 236.6 ps; partition registers 436.5 ps, spine registers 385.6 ps, gated registers 359.9 ps
   [INFO RSZ-0094] Found 212 endpoints with setup violations.
       final | ... | -114.465 | ... |     46 | u_stream_dist.g_in\[3\].entry0_route\[0\]$_SDFFE_PN0P_/D
   [INFO RSZ-0046] Found 12172 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -233.870 | -112811.008 | u_stream_dist.g_out[3].main_data[119]$_DFF_P_/SI
       final |      12 |    2822 |            0 |    +0.3% | -128.186 | -524.860 | u_halo_xbar.g_output[2].rsp_skid[82]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -106.11   worst slack min -128.19   tns max -1272.71
   shift-mode hold stage: worst slack min -208.97 before, 864 buffers, 19.52 after

The released views put the partitions' registers at 652 ps at SS behind the top's pins (T15 on the early
views: 528 ps), and the tree stage balances the top's spine and gated registers to them at SS. At FF the
same tree leaves the top's spine registers 42 to 57 ps and its gated registers 49 to 77 ps before the
partitions' registers: the balance buffers and the top's trunks do not scale across corners as the
partitions' own trees do. The hold repair met 12,172 endpoints at first (-233.9 ps, a scan hop into an
output node's data register) and stopped at -128.2 ps with 2,822 buffers.

Global routing
==============

.. code-block:: text

   Total         18083869       3145338           17.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1927263 um
   [INFO RSZ-0038] Inserted 1164 buffers in 557 nets.
   [INFO RSZ-0094] Found 177 endpoints with setup violations.
        0* | ... | -193.873 | ... |    177 | u_halo_xbar.g_input\[4\].req_main_dest\[1\]$_DFFE_PP_/D
     final | ... | -109.223 | ... |     53 | u_stream_dist.g_in\[3\].entry0_route\[0\]$_SDFFE_PN0P_/D
   [INFO RSZ-0046] Found 1199 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -138.559 | -6728.602 | u_stream_dist.g_out[3].main_data[113]$_DFF_P_/SI
       final |       0 |    1336 |            0 |    +0.0% |  20.001 |   0.000 | u_halo_xbar.g_output[5].rsp_port[24]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 1336 hold buffers.
   [INFO FLW-0160] clock pin slew at the slow corner: worst 101.3 ps at u_partition_7/core_clk; 15 of 10143 pins over 60 ps
   Elapsed time: 31:37.19[h:]min:sec. ... Peak memory: 5823080KB.

No overflow. Setup after the repair on the global routes is -109.2 ps on 53 endpoints, the worst an input
stage's entry route register. Hold on the global routes is met to the flow's 20 ps margin after 1,336 more
hold buffers (4,158 with the tree stage's 2,822, besides the shift-mode stage's 864). The worst clock pin
slew at SS is a partition's clock pin (101.3 ps, 15 pins over 60 ps).

What this leaves for the next run: setup (-109.2 ps on the global routes, against T15's -60.3 ps on the
early views) is to come nearer before a detailed route is started from this placement. The top's tree is
balanced at the slow corner, and on the released models the fast corner then leaves the top's registers about
50 to 80 ps ahead of the partitions' registers, which the hold repairs absorb with about 5,000 buffers; how
much of the setup loss those buffers and the later clock (652 ps at the partitions' registers at SS) cost was
not read.

The top on its global routes (``runs/pictures/t16_gfi_top_grt.png``, the partitions drawn from the released
LEF, the top's cells in the spine):

.. image:: pictures/t16_gfi_top_grt.png
