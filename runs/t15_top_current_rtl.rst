===============================================================
T15 (front end): the top's current RTL on early partition views
===============================================================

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

Global routing
==============

The top went on from this tree stage, still on the early views, while the partition's final stage was not
yet written: global routing with its repair at three threads (``make gfi_top-grt REVISION=t15``, 39 min 37 s,
5.8 GB), beside the partition's route clean-up and final stages.

.. code-block:: text

   Total            18482149       3120149           16.88%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1914580 um
   [INFO RSZ-0034] Found 600 slew violations.
   [INFO RSZ-0038] Inserted 1116 buffers in 539 nets.
   [INFO RSZ-0094] Found 203 endpoints with setup violations.
       0* | ... |  -92.863 | ... |    203 | u_stream_dist.g_out\[3\].main_data\[253\]$_DFF_P_/D
    final | ... |  -60.316 | ... |     25 | u_stream_dist.g_in\[3\].header_pointer\[1\]$_SDFFE_PN0P_/D
   [INFO RSZ-0046] Found 611 endpoints with hold violations.
    final |       0 |     239 |            0 |    +0.0% | -80.758 | -80.758 | u_stream_dist.g_in[3].entry0_data[243]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 239 hold buffers.
   [INFO FLW-0160] clock pin slew at the slow corner: worst 92.5 ps at u_sequencer_stages.g_column[2].done_return[1]$_DFF_P_/CLK; 7 of 10143 pins over 60 ps

No overflow. Setup ends at -60.3 ps on 25 endpoints, the worst an input stage's header pointer (the read
pointer's loop through the stage's entry select). Hold is left on one endpoint: the repair stayed at -80.758 ps
for all its iterations. A probe on the saved database (fast corner alone, placement parasitics, propagated
clocks, the functional SDC; not committed) gives the path:

.. code-block:: text

   365.6 ^ u_stream_dist.g_in[3].header_pointer[1]$_SDFFE_PN0P_/CLK   (spine tree, clock_east, clone_1_clock_spine_3)
   411.6 v u_stream_dist.g_in[3].entry0_data[243]$_DFF_P_/SI          (straight from the pointer's QN, fanout 7)
   494.3 ^ u_stream_dist.g_in[3].entry0_data[243]$_DFF_P_/CLK         (entry gate behind five balance BUFx2)
   slack -77.6 ps

It is a scan hop from a register on the spine tree to a gated entry register clocked 129 ps later, with no
delay on the hop; the pointer's QN also drives the stage's functional select, whose setup is the worst of the
run. Why the repair put no delay cell on the SI branch was not read.

Detailed route
==============

The detailed route started from these global routes at eight threads at 15:37 (``make gfi_top-route
REVISION=t15``, early views), beside the partition's sign-off. The partition's released LEF, written later from
its final database, differs from the early LEF in the obstruction rectangles only (they reach to 0.421 and
0.445 um from its lower left corner, where the early ones began at 1.35 and 1.327 um), so the top is routed
against obstructions that leave about a micrometre more at two edges of each partition than the final one.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22130.     (pass 0)
   [INFO DRT-0199]   Number of violations = 3151.      (pass 1)
   [INFO DRT-0199]   Number of violations = 2059.      (pass 2)
   [INFO DRT-0199]   Number of violations = 47.        (pass 3)
   [INFO DRT-0199]   Number of violations = 10.        (passes 4 and 5, guides tiles)
   [INFO DRT-0199]   Number of violations = 0.         (pass 6, stubborn tiles)
   Total wire length = 1788768 um.   Total number of vias = 763404.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 1:23:20[h:]min:sec. CPU time: user 32257.35 sys 1981.80 (684%). Peak memory: 18962640KB.

T13's route of the same schedule took 3 h 17 min at eight threads beside other runs; this one 1 h 23 min.

ECO stage and final
===================

The fill, then the flow's ECO stage and the final stage, now with P26's released views and GDS
(``PARTITION_VIEWS`` and ``PARTITION_GDS`` in the environment; the ORFS steps run directly, since make would
key the tree stage on the released models and lay the top out again):

.. code-block:: text

   worst slack max -139.98   worst slack min -78.37   tns max -23315.63
   [INFO RSZ-0094] Found 534 endpoints with setup violations.
   [INFO RSZ-0051] Resized 255 instances: 0 up, 0 up match, 0 down, 255 VT
   worst slack max -133.96   worst slack min -78.37   tns max -3804.69

On the extraction and the released views, setup is -140.0 ps before the swaps, where the global routes on the
early views read -60.3 ps. The worst path after the swaps (final stage report, SS) is again partition 6's
``stream_out_valid`` into an output node's main clock gate: the view gives the output 561.6 ps after the
partition's clock pin (P15's: 597.6 ps), and the enable then runs through an OA21, an inverter, an AND3 and
five slew buffers of a 39-load tree to ``u_stream_dist.g_out[3].u_main_gate.u_icg/ENA`` at 1,294.7 ps, while
the gate's clock pin sees the capture edge at 1,225.4 ps (316.4 ps after it, through six balance buffers),
and the gate's setup time is 51.0 ps: -133.96 ps.

The top after the final stage (``runs/pictures/t15_gfi_top_final.png``, the partitions drawn from the
released LEF):

.. image:: pictures/t15_gfi_top_final.png

Whole sign-off
==============

``signoff run signoff/gfi_top.toml -D revision=t15 -D partition_views=build/gfi_partition/p25b/views -D
partition_gds=build/gfi_partition/p25b/results/6_final.gds -j 12 --record`` on T15's final database with
P26's released views and GDS. A first start failed two checks early and was stopped: crossings, since this
synthesis keeps one register for the drop count's top bit, ``u_stream_dist.drop_binary[7]``, which equals the
Gray count's top bit and so crosses into ``u_drop_sync`` under that name (the crossing entry now names both),
and macros, the LEF difference above (now a pending row). The second start:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 66 s
   OPEN  electrical   7 of 13 items passed, 563 s
           fail slew/func/SS: 40 pins over; worst test_mode_chain44536/A 0.4687 ns (at most 0.32), u_halo_xbar.g_input[5].rsp_main[61]$_DFF_P_/D 0.3812 ns (at most 0.32)
   OPEN  slack        32 of 39 items passed, 564 s
           fail setup/func/SS: -0.13396 ns (at least 0), u_partition_6/stream_out_valid to u_stream_dist.g_out[3].u_main_gate.u_icg/ENA; 294 of 23877 endpoints miss, by 3.814 ns in all
           fail hold/func/SS: -0.078374 ns (at least 0), u_stream_dist.g_in[3].header_pointer[1]$_SDFFE_PN0P_/QN to u_stream_dist.g_in[3].entry0_data[243]$_DFF_P_/SI; 36 of 23722 endpoints miss, by 0.3012 ns in all
           fail hold/func/TT: -0.059161 ns (at least 0), ...; 1329 of 23722 endpoints miss, by 17.84 ns in all
           fail hold/func/FF: -0.075558 ns (at least 0), u_halo_xbar.g_output[5].rsp_port[34]$_DFF_P_/QN to u_partition_5/halo_rsp_in_data[34]; 2311 of 23722 endpoints miss, by 71.63 ns in all
   OPEN  macros       6 of 7 items passed, 566 s
           fail lef/gfi_partition: 10 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   OPEN  mutants      1 of 2 items passed, 796 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   OPEN  clocks       14 of 16 items passed, 827 s
           fail slew/func/TT: 80.767 ps (at most 60), u_sequencer_stages.g_column[2].done_return[1]$_DFF_P_/CLK; 1 of 10135 pins over
   PASS  lvs          7 of 7 items passed, 1207 s
   OPEN  ir           0 of 2 items passed, 1362 s
           fail drop/VDD: 5.8267 % (at most 1.5), 40.8 mV at u_partition_4 (140.589, 346.323)
           fail drop/VSS: 5.7489 % (at most 1.5), 40.2 mV at u_partition_0 (140.589, 86.913)
   PASS  routing      6 of 6 items passed, 1898 s
   PASS  drc          3 of 3 items passed, 3597 s
           note: the deck ran on 907 of the die's 4532 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN gfi_top-t15 (not signed off): 22 passed; open: mutants, macros, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=41784 cell_area_um2=11086 wire_length_um=1.7888e+06 power_mw=647.68 setup_slack_ns=-0.13396 hold_slack_ns=-0.078374 ...

In shift mode the worst hold path at each corner is the functional mode's, on 61, 1,353 and 2,341
endpoints at SS, TT and FF. The global routes' repair, on the early models, had left one endpoint below 0;
the hold misses at TT and FF on the released models and the extraction were not sorted by kind, and the worst
is a partition's halo response input. The top's
scan shift simulation (``make scan_shift-gfi_top`` on T15's and P26's final netlists) passes:
``SCAN SHIFT PASS: 136 chains, 2796 bits each, 4196 cycles``.

Flat timing and clock insertion (``make flat_timing`` and ``make insertion_skew`` with the top's revision t15
and the partition's results of P26):

.. code-block:: text

   flat_timing: slow func setup WNS -0.148 ns TNS -23.109 ns, hold worst -0.078 ns
   flat_timing: slow shift setup WNS 0.000 ns TNS 0.000 ns, hold worst -0.035 ns
   flat_timing: fast func setup WNS 0.000 ns TNS 0.000 ns, hold worst -0.089 ns
   flat_timing: fast shift setup WNS 0.000 ns TNS 0.000 ns, hold worst -0.064 ns
     -146.1 ps u_partition_6/u_stream.out_valid$_SDFFE_PN0P_/QN to u_stream_dist.g_out[3].u_main_gate.u_icg/ENA, across u_partition_6/stream_out_valid
   slow: insertion up to 677.4 ps (at most 595), skew across the partitions 125.7 ps (at most 100)
   fast: insertion up to 492.6 ps (at most 595), skew across the partitions 102.0 ps (at most 100)

Against T13 with P15 (763.2 ps, 198.1 and 171.8 ps), the insertion and the skew across the partitions came
down with P26's tree; the partitions' mean arrivals at SS lie between 585.3 and 634.5 ps, the latest sinks
the momentum SRAMs' clock pins.

What is left for the top: it is to be laid out again on P26's released views (the tree stage and its hold
repair on the released models, the routes against the released obstructions), and then the output nodes'
clock gates behind the partitions' ``stream_out_valid`` (T14's gate skew ECO) and the scan hops from the
spine tree into the gated entry registers.
