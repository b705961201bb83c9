==================================================================================
T7: the top with a dense M8/M9 grid, a registered response ready and shift hold
==================================================================================

T7 builds the top of commit ca2f0fc at six threads, on early views of run P12 (written from P12's tree stage):
``make -o gfi_partition-views gfi_top-route REVISION=t7 NUM_CORES=6 PARTITION_VIEWS=.../p12/early_views``.
Against T6 it has three changes:

- the crossbar's response outputs have a skid register, so a partition's response ready reaches only its own
  output's registers (commit bb0d494; T6's sign-off read -237.3 ps from ``u_partition_0/halo_rsp_in_ready``
  into input 5's response skid clock gate);
- M8 and M9 straps are 2 um wide with a pair every 10.8 um, fed from 96 bumps a net (commit f579fd5; T6 read
  40.8% of static drop);
- the tree stage's database is repaired for hold once more under the shift constraints, in a session of its
  own (T6 read -293.0 ps of shift-mode hold). This step is not kept (below).

The run was taken through global routing and stopped in the repair on the global routes, which was working on
the stream paths below. The figures on global routes come from a script that routes the tree stage's database
globally with the flow's settings and reports it without repair. T7 has no detailed route, GDS or sign-off run,
so the new grid's IR drop is not measured yet.

Placement
=========

Global placement took 48 minutes, twelve routability rounds of which ended with the placer reverting to its
least congested snapshot (``GPL-0089``), as the top's estimate counts the partitions' area, where only M7 is
free, as overflowed (35% of the tiles). A first shift-mode repair inside the tree stage's own session left the
shift port delays (2,500 ps) in the stage's SDC, which read -2.84 ns of setup on the scan and reset inputs at
the functional period; that tree and the global route begun on it were discarded. The repair now runs in a
session of its own. The placement stage's key was written again by hand after ``place_pre_detail.tcl`` lost a
block that acts only on placement-held registers, of which the top has none, rather than placing again.

Tree
====

.. code-block:: text

   [INFO FLW-0240] slow corner: partition clock latency 139.3 to 262.3 ps, balanced to 200.8 ps
   [INFO FLW-0242] slow corner, column 2: partition pins 330.3 and 330.3 ps; partition registers 531.1 ps,
                   spine registers 527.4 ps, gated registers 528.0 ps
   hold repair (functional):  11,657 endpoints, 5,092 buffers, worst -48.2 ps left (a sequencer stage's scan input)
   hold repair (shift, 4_2_shift_hold.log): worst -668.6 ps on 525 endpoints before, 2,193 buffers, +19.9 ps after

The setup repair after the tree ended at -515.9 ps on the stream distribution's entry route registers. These
paths pass through the partitions' stream input, where P12's early view gives 420 to 535 ps from
``stream_in_data[248]`` to ``stream_in_ready`` at SS; P12 placed the matrix elements' registers in blocks
(its record), which lengthened that arc, so the figure does not stand for a routed partition.

The picture shows the tree stage's database, with the M8 and M9 straps over the partitions:

.. image:: pictures/t7_gfi_top_cts.png

Global routes
=============

Global routing had no overflow (17.65% of the resources, 1,993,394 um of wire). Without repair on the global
routes, at the slow corner:

.. code-block:: text

   worst slack max -1612.63   tns max -199461.16   worst slack min -58.90
   [INFO FLW-0160] clock pin slew at the slow corner: worst 136.9 ps at
                   u_halo_xbar.g_input[1].rsp_skid[131]$_DFF_P_/CLK; 18 of 10127 pins over 60 ps
   setup u_stream_dist    974 endpoints, worst -1612.6 ps  entry1_route[0] <- stream_in_valid
   setup u_halo_xbar      113 endpoints, worst  -200.8 ps  g_input[5].req_skid[4] <- g_input[2].req_main_valid
   setup u_fabric_to_core 164 endpoints, worst  -340.9 ps  u_event_ack_sync.sync_meta[0] <- done_ack

The response path that failed in T6 now ends at output 0's own skid gate, with slack:

.. code-block:: text

    444.0  781.7 v u_partition_0/halo_rsp_in_ready (gfi_partition)
     55.5  837.2 v wire70260/Y (BUFx12_ASAP7_75t_L)
     ...
     68.9 1092.5 v _50390_/Y (OR3x1_ASAP7_75t_L)
      4.1 1137.0 ^ u_halo_xbar.g_output[0].u_rsp_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
            112.2   slack (MET)

The stream and reset paths are the unrepaired long wires of the global routes and P12's stream arc, and are
not read further here. The crossbar's worst setup endpoint is now on the request side.

Shift-mode hold
===============

The repair under the shift constraints met shift hold at placement parasitics, but its buffers sit on the
paths between the two clock domains, which the functional constraints bound to 909 ps without clock latency.
On the event acknowledge synchronizer the functional check then reads:

.. code-block:: text

      71.6   71.6 v u_fabric_to_core.done_ack$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
      85.4  157.0 v hold84340/Y (HB4xp67_ASAP7_75t_L)
      ... 13 more hold buffers ...
            1195.1   data arrival time
     909.0  909.0   max_delay
            -312.8   slack (VIOLATED)

In shift the core registers are clocked well after the fabric registers (hold misses of up to 668.6 ps before
the repair), because the core tree is balanced to the partitions' latency and the fabric tree is not. Buffering the data for that difference
breaks the functional bound, so the step is taken out of the flow. The cure is a fabric clock tree whose
latency at the crossings matches the core tree's, which no run has tried yet.

Not run
=======

The repair on global routes, detailed routing, GDS, the sign-off run and the IR analysis of the new grid.
