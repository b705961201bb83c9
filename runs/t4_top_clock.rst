=======================================================
T4: the top's gated spine trees, insertion and hold
=======================================================

T4 rebuilt the top's clock-tree stage on the RTL of run T3 (unchanged since commit 492e6d3) with the early
partition views written from run P6's database after its tree, three threads. Synthesis to placement ran as
``make -o gfi_partition-views gfi_top-place PARTITION_VIEWS=.../early_views`` and gave the same placed
database as run T3. The functional SDC changed after that (the scan-enable exception below), which keys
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
  inner latency). The partition pins are no longer delayed. The step added 442 delay buffers.
- The trunk and H-tree repeat with SLVT BUFx12f every 100 um in place of INVx13 pairs every 70 um.
- The functional SDC holds the setup exception from scan_enable and test_mode under FLOW_SCAN_FREE, as the
  partition's does, in place of the tree hook. The tree hook repairs hold at both corners after setup
  (HOLD_SLACK_MARGIN 20 ps).

The trunk cell and spacing were chosen by the arrival at the partition pins before the tree (slow corner,
placement parasitics, M5 clock wires):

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
   * - BUFx12f
     - 100
     - 322 to 324

Clock latencies
===============

.. code-block:: text

   [INFO FLW-0242] slow corner, column 0: partition pins 343.2 and 343.3 ps; partition registers 545.2 ps, spine registers 537.7 ps, gated registers 545.2 ps
   [INFO FLW-0242] slow corner, column 1: partition pins 342.4 and 342.5 ps; partition registers 544.4 ps, gated registers 547.4 ps, spine registers 551.0 ps
   [INFO FLW-0242] slow corner, column 2: partition pins 339.9 and 339.9 ps; partition registers 541.8 ps, spine registers 548.1 ps, gated registers 542.7 ps
   [INFO FLW-0242] slow corner, column 3: partition pins 339.1 and 339.1 ps; partition registers 541.0 ps, spine registers 533.0 ps, gated registers 540.0 ps
   [INFO FLW-0242] fast corner, column 0: partition pins 219.6 and 219.6 ps; partition registers 338.1 ps, spine registers 325.0 ps, gated registers 329.0 ps
   [INFO FLW-0242] fast corner, column 1: partition pins 218.9 and 219.0 ps; partition registers 337.4 ps, gated registers 310.7 ps, spine registers 325.6 ps
   [INFO FLW-0242] fast corner, column 2: partition pins 216.8 and 216.8 ps; partition registers 335.3 ps, spine registers 338.1 ps, gated registers 300.9 ps
   [INFO FLW-0242] fast corner, column 3: partition pins 216.1 and 216.2 ps; partition registers 334.6 ps, spine registers 311.2 ps, gated registers 313.6 ps
   [INFO FLW-0243] column 0: 7 gated groups at 538.2 to 552.2 ps
   [INFO FLW-0243] column 1: 17 gated groups at 537.2 to 552.8 ps
   [INFO FLW-0243] column 2: 23 gated groups at 534.1 to 553.5 ps
   [INFO FLW-0243] column 3: 3 gated groups at 535.1 to 546.0 ps

The fast corner's figures are early arrivals. The trunk and H-tree now cost 339 to 343 ps from the pin to the
partition pins at the slow corner and 216 to 220 ps at the fast corner (run T3: 378 to 405 ps at the slow
corner), of which the pin to the end of the trunk takes 136 ps. With the views' inner tree of 155.4 to
248.4 ps, the columns land at 541 to 545 ps and the latest register at 591.7 ps, within the 595 ps limit by
3 ps. At the slow corner every plain and gated group lies within 12 ps of its column's partitions. At the fast
corner the gated groups of columns 1 and 2 arrive 27 and 34 ps before the partitions, since the delay buffers
shrink more than the SLVT trunk and the partition's tree between the corners.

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
     - -308.5
   * - setup TNS (ns)
     - -3,282
     - -5.6
   * - hold WNS, slow corner (ps)
     - -924.6
     - +39.8
   * - hold WNS, both corners, in the stage (ps)
     -
     - +20.0
   * - scan-enable endpoints (flops and gates)
     - 7,867
     - 0
   * - flop D endpoints, worst (ps)
     - 970, -521.5
     - 81, -114.4
   * - clock-gate ENA endpoints, worst (ps)
     - 29, -421.3
     - 24, -308.5
   * - output ports, worst (ps)
     - 36, -235.1
     - 33, -152.3

.. code-block:: text

   setup endpoints output port                    33  worst   -152.3 ps  scan_out[84] <- u_partition_4/scan_out[12]
   setup endpoints clock gate ENA                 24  worst   -308.5 ps  u_stream_dist.g_in[1].u_main_gate.u_icg_far/ENA <- u_stream_dist.g_in[1].main_data[242]$_DFF_P_/QN
   setup endpoints flop D                         81  worst   -114.4 ps  u_stream_dist.g_in[1].main_route[2]$_SDFFE_PN0P_/D <- u_stream_dist.g_in[1].main_data[242]$_DFF_P_/QN

Setup repair after the tree found 246 failing endpoints (run T3: 1,087). Hold repair found 3,592 endpoints
at either corner and inserted 8,102 hold buffers in 65 seconds. The worst flop and gate-enable paths both run
from the stream stage's main register through ``u_partition_5/stream_in_ready``, which takes 354 ps inside the
partition without a register, and a gate enable must also arrive before its gate's clock, about 130 ps
ahead of the registers. The scan outputs of the west columns still miss their bound to the east pins. These
three need register stages in the RTL.

Not run or unchecked
====================

- ``make gfi_top-cts`` itself was not run on the new SDC, since it would have rebuilt synthesis and placement.
- Global routing, the stages after it and sign-off (global routing was started, see below if recorded).
- The copy of tap 1 (7 registers without a tree) is left as it is.
- The views give the partition's tree as 155.4 to 248.4 ps at the slow corner, and the figures above use them.
  The released partition's tree will be slower, and the 3 ps left under the insertion limit will not hold
  then.
