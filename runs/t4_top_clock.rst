=======================================================
T4: the top's gated spine trees, insertion and hold
=======================================================

T4 rebuilt the top's clock-tree stage on the RTL of run T3 (unchanged since commit 492e6d3) with the early
partition views written from run P6's database after its tree, three threads. Synthesis to placement ran as
``make -o gfi_partition-views gfi_top-place PARTITION_VIEWS=.../early_views``. The hooks gave the same
latencies on it as on run T3's placed database. The functional SDC changed after that (the scan-enable exception below), which keys
synthesis, so the clock-tree stage was run as the ORFS stage target ``do-cts`` on that placed database rather
than through ``make gfi_top-cts``. Placement was therefore repaired without the new exception, as in run T3.

Cause
=====

Run T3's worst paths (skid to main register of stream stage 2, setup -521.5 ps and hold -924.6 ps) were clocked
through copies of clock gates that the tree builder makes itself. It copies a gate or a tap whose registers lie
in two groups far apart, and builds no tree below a copy whose net is not listed or under a listed net. The
copy of ``u_stream_dist.g_in[2].u_skid_gate`` drove 254 registers straight from an ICGx1 (2.1 ns of slew), so
they were clocked up to 1,556 ps after the pin. Setting dont_touch on the gates does not stop the copying. The
balancing step also measured only the registers under the plain taps, so the gated ones were never compared
with the partitions.

.. code-block:: text

   run T3, capture clock of u_stream_dist.g_in[2].skid_data[243], fast corner
     2    7.6   36.8  205.6  496.8 ^ clone_1_clock_spine_2/Y (BUFx12_ASAP7_75t_SL)
   254  194.4 1085.2  462.1  958.8 ^ clone_1_u_stream_dist.g_in[2].u_skid_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)

Fix
===

- A gate whose registers are split by a gap of over 50 um in x is split into two gates with the same clock
  and enables, each with its own listed net, and every gate is moved to the centre of its registers. Ten gates
  were split (50 gated nets), and the tree builder copied no gate. It still copies the tap of column 1, whose
  copy drives 7 registers without a tree.
- The gates of each column hang on a gate tap at their centre, fed by a repeater path of its own from the end
  of the trunk, and the gate taps are not listed. The plain spine registers hang on one tap for each column at
  their centre, behind a buffer beside the half node.
- clock_balance.tcl balances each plain tap and each clock gate as a group of its own, with BUFx2 delay
  buffers in front of the tap or the gate's clock pin, to its column's partitions (pin plus the view's mean
  inner latency). The partition pins are no longer delayed. The step added 399 delay buffers.
- The trunk and H-tree repeat with SLVT BUFx12f every 125 um in place of INVx13 pairs every 70 um.
- The functional SDC holds the setup exception from scan_enable and test_mode under FLOW_SCAN_FREE, as the
  partition's does, in place of the tree hook. The tree hook repairs hold at both corners after setup
  (HOLD_SLACK_MARGIN 20 ps).

The trunk cell and spacing were chosen by the arrival at the partition pins before the tree (slow corner,
placement parasitics, M5 clock wires). The first rows were measured with the tree of run T3 around them, the
last two with the final taps and gate paths.

.. list-table::
   :header-rows: 1

   * - repeater
     - spacing (um)
     - partition pins (ps)
   * - INVx13 pairs (run T3)
     - 70
     - 419 to 422
   * - CKINVDCx20 pairs
     - 100
     - 460
   * - BUFx24
     - 80 to 200
     - 354 to 385
   * - BUFx16f
     - 80 to 130
     - 331 to 367
   * - BUFx12f, final tree
     - 85 to 115, 150 to 250
     - 339 to 370
   * - BUFx12f, final tree
     - 125 and 135
     - 329 to 332

Clock latencies
===============

.. code-block:: text

   [INFO FLW-0242] slow corner, column 0: partition pins 331.7 and 331.8 ps; partition registers 533.6 ps, spine registers 537.1 ps, gated registers 534.4 ps
   [INFO FLW-0242] slow corner, column 1: partition pins 331.1 and 331.2 ps; partition registers 533.0 ps, gated registers 533.9 ps, spine registers 532.0 ps
   [INFO FLW-0242] slow corner, column 2: partition pins 330.1 and 330.1 ps; partition registers 532.0 ps, spine registers 528.6 ps, gated registers 530.6 ps
   [INFO FLW-0242] slow corner, column 3: partition pins 329.5 and 329.6 ps; partition registers 531.4 ps, spine registers 534.5 ps, gated registers 529.8 ps
   [INFO FLW-0242] fast corner, column 0: partition pins 222.5 and 222.6 ps; partition registers 341.1 ps, spine registers 330.3 ps, gated registers 331.2 ps
   [INFO FLW-0242] fast corner, column 1: partition pins 222.0 and 222.1 ps; partition registers 340.6 ps, gated registers 309.4 ps, spine registers 322.1 ps
   [INFO FLW-0242] fast corner, column 2: partition pins 221.2 and 221.3 ps; partition registers 339.7 ps, spine registers 338.0 ps, gated registers 301.1 ps
   [INFO FLW-0242] fast corner, column 3: partition pins 220.7 and 220.8 ps; partition registers 339.2 ps, spine registers 318.2 ps, gated registers 316.0 ps
   [INFO FLW-0243] column 0: 7 gated groups at 523.6 to 548.7 ps
   [INFO FLW-0243] column 1: 17 gated groups at 527.6 to 542.7 ps
   [INFO FLW-0243] column 2: 23 gated groups at 523.2 to 541.1 ps
   [INFO FLW-0243] column 3: 3 gated groups at 523.7 to 538.3 ps

The fast corner's figures are early arrivals. The trunk and H-tree now cost 330 to 332 ps from the pin to the
partition pins at the slow corner and 221 to 223 ps at the fast corner (run T3: 378 to 405 ps at the slow
corner), with a slew of 37 ps at the pins. With the views' inner tree of 155.4 to 248.4 ps, the columns land
at 531 to 534 ps and the latest register at 580.2 ps, 15 ps within the 595 ps limit. At the slow corner the
plain groups lie within 4 ps and each gated group within 16 ps of its column's partitions. At the fast corner
the gated groups of columns 1 and 2 arrive 31 and 39 ps before the partitions, since the delay buffers shrink
more than the SLVT trunk and the partition's tree between the corners.

Timing after the tree
=====================

``make report-stage LEVEL=gfi_top STAGE=4_cts`` (slow corner, placement parasitics), against run T3:

.. list-table::
   :header-rows: 1

   * - after the tree's repairs
     - run T3
     - run T4
   * - setup WNS (ps)
     - -1,110.2
     - -317.8
   * - setup TNS (ns)
     - -3,282
     - -6.2
   * - hold WNS, slow corner (ps)
     - -924.6
     - +39.9
   * - hold WNS, both corners, in the stage (ps)
     -
     - +20.0
   * - scan-enable endpoints (flops and gates)
     - 7,867
     - 0
   * - flop D endpoints, worst (ps)
     - 970, -521.5
     - 104, -113.4
   * - clock-gate ENA endpoints, worst (ps)
     - 29, -421.3
     - 24, -317.8
   * - output ports, worst (ps)
     - 36, -235.1
     - 33, -152.3

.. code-block:: text

   setup endpoints output port                    33  worst   -152.3 ps  scan_out[84] <- u_partition_4/scan_out[12]
   setup endpoints clock gate ENA                 24  worst   -317.8 ps  u_stream_dist.g_in[1].u_main_gate.u_icg_far/ENA <- u_stream_dist.g_in[1].main_data[242]$_DFF_P_/QN
   setup endpoints flop D                        104  worst   -113.4 ps  u_stream_dist.g_in[1].main_route[2]$_SDFFE_PN0P_/D <- u_stream_dist.g_in[1].main_data[242]$_DFF_P_/QN

Setup repair after the tree found 283 failing endpoints (run T3: 1,087). Hold repair found 3,539 endpoints
at either corner and inserted 7,694 hold buffers in 50 seconds (standard-cell and partition area 333,254 um2,
against 332,644 in run T3). The worst flop and gate-enable paths both run from the stream stage's main
register through ``u_partition_5/stream_in_ready``, which takes 354 ps inside the partition without a
register, and a gate enable must also arrive before its gate's clock, about 130 ps ahead of the registers. The
scan outputs of the west columns still miss their bound to the east pins. These three need register stages in
the RTL.

Global routing
==============

Global routing of the tree's database ran as the ORFS stage target ``do-5_1_grt`` (three threads) in 8
minutes 31 seconds, with no overflow on any layer (16.8% usage, 1,878,005 um of wire, M2 27.8%, M4 26.6%, M6
22.1%). ``make report-stage LEVEL=gfi_top STAGE=5_1_grt`` (slow corner, global-route parasitics, no repair at
this stage):

.. code-block:: text

   worst slack max -361.10
   tns max -27122.99
   worst slack min 41.01
   setup endpoints output port                    33  worst   -275.6 ps  scan_out[84] <- u_partition_4/scan_out[12]
   setup endpoints clock gate ENA                 35  worst   -361.1 ps  u_stream_dist.g_in[1].u_main_gate.u_icg_far/ENA <- u_stream_dist.g_in[1].main_data[242]$_DFF_P_/QN
   setup endpoints flop D                        292  worst   -258.2 ps  u_partition_3/seq_c1[19] <- u_fabric_to_core.seq_c1[19]$_SDFFE_PN0P_/QN

The new flop misses are the sequencer's configuration broadcast from the west end to partition 3, which run T2
already named as needing a register stage. With global-route parasitics at both corners, the partition pins
lie at 334.7 to 339.9 ps (slow) and 223.6 to 227.7 ps (fast), the latest register at 590.0 ps (a sequencer
register at the west end), and hold at +9.2 ps.

Not run or unchecked
====================

- ``make gfi_top-cts`` itself was not run on the new SDC, since it would have rebuilt synthesis and placement.
- Detailed routing, the final stage and sign-off.
- The copy of tap 1 (7 registers without a tree) is left as it is.
- The views give the partition's tree as 155.4 to 248.4 ps at the slow corner, and the figures above use them.
  The released partition's tree will be slower, and the 5 to 15 ps left under the insertion limit will not
  hold then.
- Clock slew inside the trunk and H-tree reaches 130 ps at the slow corner at some repeater inputs (37 ps at
  the partition pins). Slew at the register clock pins was not checked against sign-off's limit.
