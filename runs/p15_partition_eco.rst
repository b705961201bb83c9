=====================================
P15: a timing ECO on P14's routes
=====================================

P15 starts from P14's routed database (``5_route_routed.odb``, commit bb0d494 with the flow of d2afc52), whose
extracted timing read -368.5 ps at SS. It copies P14's results up to that database into a folder of its own
and runs ECO scripts on it as ORFS ``run`` steps.

What the extracted database shows
=================================

A scratch STA session on P14's ``6_final.odb`` with its ``6_final.spef`` at SS (the func SDC, propagated
clocks) gave the worst path and the failing endpoints by start and end register group:

.. code-block:: text

   worst slack max -368.49   tns max -58303.26
     6   36.4  478.8  202.5  664.7 ^ u_engine.g_lane[0].tag4[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
               580.8  121.2  785.9 ^ _097209_/B (NOR2x1_ASAP7_75t_L)
     7   22.3  362.0  251.0 1036.9 v _097209_/Y (NOR2x1_ASAP7_75t_L)
     ...
                            1614.1 v u_engine.u_registers.g_port[0].lane_addend[38]$_SDFF_PN0_/D
   KIND 322 u_engine.load_register -> u_engine.u_registers.g_matrix
   KIND 241 u_engine.load_source -> u_engine.u_registers.g_matrix
   KIND 144 u_engine.load_slot -> u_engine.u_registers.g_matrix
   KIND 70 u_engine.seed_source -> u_engine.u_registers.g_scalar
   KIND 51 u_engine.g_lane -> u_engine.u_registers.g_port

A scan flop of the smallest size drives 36.4 fF at 479 ps of slew, and a NOR2x1 behind it 22.3 fF: nets that
the repair had buffered for their global routes came out longer on their detailed routes. Most failing
endpoints sit behind the register file's load selects. Sizing and buffers are the cure, which the flow's ECO
stage (``eco.tcl``, threshold swaps that keep every footprint and wire) cannot apply.

A buffering ECO
===============

``flow/scripts/eco_buffer.tcl`` (eight threads) repairs on the extracted parasitics, legalizes only the new
and resized cells with every other cell locked, takes the wires off each net whose pins changed or whose cells
moved or changed, and routes those nets again from incremental global routes:

.. code-block:: text

   [INFO FLW-0320] before the ECO
   worst slack max -368.49   worst slack min -21.81   tns max -97836.45
   [INFO RSZ-0039] Resized 78 instances.
   [INFO RSZ-0038] Inserted 238 buffers in 322 nets.
   [INFO RSZ-0051] Resized 2053 instances: 515 up, 0 up match, 0 down, 1538 VT
   [INFO RSZ-0043] Swapped pins on 227 instances.
   [INFO RSZ-0049] Cloned 55 instances.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   [INFO FLW-0325] after the repair, with the new nets estimated from placement
   worst slack max 3.99   worst slack min -17.52   tns max 0.00
   [INFO FLW-0321] 2640 new or resized cells
   [INFO FLW-0323] 257 old cells moved; 5869 nets to route again

So the repair alone closes setup on these parasitics (+4.0 ps, with the new nets estimated from placement).
The detailed route did not converge:

.. code-block:: text

   Completing 10% with 0 violations.   elapsed time = 00:10:36, memory = 19639.17 (MB).
   Completing 20% with 0 violations.   elapsed time = 00:22:56, memory = 34551.72 (MB).
   Completing 30% with 1296289 violations.   elapsed time = 00:25:58, memory = 37906.29 (MB).

It was stopped there (the machine had 3 GB left). Its first pass walks the whole partition, slower than P14's
route from scratch (10% in 10.6 minutes at eight threads, against 2.8 minutes at twelve), and meets over a
million violations, as run P8 did (2.9 million, without the locks). Why was not found here; the router's log
names no pin-access or guide fault before its first pass. The script wrote no database before its route, so the repair was lost with
it; it now writes ``5_4_eco_placed.odb`` ahead of the route, and is not part of the flow's ECO stage.

The flow's ECO stage
====================

P15 then ran the flow's own ECO stage on the same database (``eco.tcl`` and ``eco_apply.tcl``, six threads):
threshold swaps alone, which keep every cell's place and footprint, applied to the routed database in a
session of their own so that every wire stays as routed.

.. code-block:: text

   worst slack max -368.49   worst slack min -21.81   tns max -97836.45
       final |  0 |  2178 |  0 |  0 |  0 |  +0.0% | -172.259 | -36675.9 | -13275.8 |  377 | u_engine.u_registers.g_port\[0\].lane_addend\[38\]$_S
   [INFO RSZ-0051] Resized 2178 instances: 0 up, 0 up match, 0 down, 2178 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -172.26   worst slack min -21.81   tns max -13275.79
   [INFO FLW-0306] applied 2178 threshold swaps

The swaps took the worst setup from -368.5 to -172.3 ps and the failing endpoints from 2,087 to 377 on the
ECO's own extraction. Hold is unchanged (-21.8 ps), since the stage adds no buffer.

The final stage (fill, extraction, GDS) took the swapped database, and its report read -172.26 ps setup (TNS
-13.28 ns) and -24.14 ps hold. The views for the top were then written from it, one corner a session
(``build/gfi_partition/p15/views``; the LEF is the same as P14's). The layout is P14's, cell for cell and wire
for wire (see P14's picture), since every swap keeps its cell's footprint.

Sign-off
========

``signoff run signoff/gfi_partition.toml -D revision=p15 -j 6 --record`` (4,749 s, beside the top's T13 and,
for its first minutes, a CI run) ended:

.. code-block:: text

   SIGNOFF OPEN gfi_partition-p15 (not signed off): 25 passed; open: slack, clocks, electrical
   OPEN  slack        30 of 36 items passed
         fail setup/func/SS: -0.17226 ns (at least 0), u_engine.g_lane[0].tag4[0]$_DFF_P_/QN to
              u_engine.u_registers.g_port[0].lane_addend[38]$_SDFF_PN0_/D; 378 of 23889 endpoints miss, by 13.3 ns in all
         fail hold/func/TT: -0.003529 ns; 7 of 23889 endpoints miss
         fail hold/func/FF: -0.020376 ns, u_engine.u_registers.g_matrix[0].g_element[5].value_n[19]$_DFF_P_/QN to
              u_engine.u_registers.g_port[0].g_scalar_a.a_scalar_select[5]$_DFF_P_/SI; 207 of 23889 endpoints miss
         fail hold/shift/FF: -0.034432 ns (at least 0), scan_in[8] to partition_id_port[1]$_DFF_P_/SI; 271 of 23889 endpoints miss
   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 397 pins over; worst u_stream.out_payload[167]$_DFF_P_/D 0.673 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst _078552_/Y 25.17 fF (at most 23.04)
   OPEN  clocks       5 of 10 items passed
         fail port_skew/func/SS/core_clk: 0.070625 ns (at most 0.04545); 292 of 1506 port registers over
         fail slew/func/TT: 243.14 ps (at most 60); 16 of 10541 pins over
   PASS  power        3 of 3 items passed        (79.2 mW at TT on the workload, an estimate)
   PASS  ir           2 of 2 items passed        (VDD 0.43% static, an estimate)
   PASS  drc          3 of 3 items passed        (the deck ran on 87 of the die's 432 windows)
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed

Setup at TT now passes; setup at SS and hold are as the ECO's own figures said. Lock, size, placement,
structure, design, grid, crossings, equivalence, coverage, LVS, bench, macros, parasitics, corners,
exceptions, constrained, sdc, routing, RTL and goals passed as well. This is the first verdict on record for
the partition's current RTL (P14's two runs were ended before theirs).

Not run
=======

A detailed route of the buffering ECO's patch that holds the other wires (the way ``signoff help closing``
describes for sky130, from the DEF with the held nets made special); hold repair with buffers on the routed
database.
