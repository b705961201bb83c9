=========================================================
T4: the top's clock tree, gated spine trees and insertion
=========================================================

T4 reworked the top's clock-tree hooks on the RTL of run T3 (unchanged since commit 492e6d3), with the early
partition views written from run P6's database after its tree. The hooks were run in an OpenROAD session of
their own on run T3's placed database, in the order of the flow's clock-tree stage (clock_tree.tcl, the
platform's inverter repair, clock_tree_synthesis, detailed placement, clock_balance.tcl), at the slow corner
with placement parasitics and M5 clock wires. The flow's own target was not yet run on the new hooks.

Cause
=====

In run T3 the worst setup and hold paths (-521.5 ps and -924.6 ps, skid to main register of stream stage 2)
were clocked through copies of clock gates that the tree builder had made itself. It clones a gate or a tap
whose registers lie in two groups far apart, and then builds no tree below the copy, because the copy's net is
not among the listed nets. The copy of ``u_stream_dist.g_in[2].u_skid_gate`` drove 254 registers directly
from an ICGx1 with a slew of 2.1 ns, so those registers were clocked up to 1,556 ps after the pin.

.. code-block:: text

   run T3, capture clock of u_stream_dist.g_in[2].skid_data[243] (fast corner)
     2  7.6   36.8  205.6  496.8 ^ clone_1_clock_spine_2/Y (BUFx12_ASAP7_75t_SL)
   254 194.4 1085.2  462.1  958.8 ^ clone_1_u_stream_dist.g_in[2].u_skid_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)

Setting dont_touch on the gates did not stop the cloning. The balancing step also measured only registers
that a plain tap feeds, so the gated registers were never compared with the partitions.

Fix
===

- Each gate whose registers are split by a gap of over 50 um in x is split before the tree into two gates
  with the same clock and enables, each with its own listed net. On T3's database 10 gates were split (50
  gated nets) and the tree builder made no copy of a gate. It still copies the tap of column 1, whose copy
  drives 7 registers without a tree.
- The gates hang on one gate tap for each column, which is not listed, and the plain spine registers on one
  tap for each column, at the centre of their loads. Both hang on a buffer beside the half node, so that
  their wires do not load the column path.
- clock_balance.tcl measures the plain and the gated registers of each column apart and delays only the
  early group. The partition pins are no longer delayed, since they set the insertion.
- The trunk and the H-tree repeat with SLVT BUFx12f every 100 um in place of INVx13 pairs every 70 um.
- The scan-enable exception moved from the tree hook to the functional SDC, under FLOW_SCAN_FREE, as in the
  partition's SDC, and the tree hook now also repairs hold at both corners.

Trunk cell and spacing were chosen by the arrival at the partition pins before the tree:

.. list-table::
   :header-rows: 1

   * - repeater
     - spacing (um)
     - partition pins, slow corner (ps)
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

Results
=======

.. code-block:: text

   [INFO FLW-0242] column 0: partition pins 330.3 and 330.3 ps; partition registers 532.2 ps, spine registers 541.5 ps, gate registers 578.4 ps
   [INFO FLW-0242] column 1: partition pins 329.4 and 329.5 ps; partition registers 531.4 ps, spine registers 530.8 ps, gate registers 602.3 ps
   [INFO FLW-0242] column 2: partition pins 328.8 and 328.9 ps; partition registers 530.7 ps, spine registers 526.0 ps, gate registers 655.3 ps
   [INFO FLW-0242] column 3: partition pins 328.0 and 328.1 ps; partition registers 529.9 ps, spine registers 524.0 ps, gate registers 526.2 ps

.. list-table::
   :header-rows: 1

   * - slow corner, after the tree and balancing
     - run T3
     - run T4 session
   * - partition clock pins (ps)
     - 378 to 405
     - 328 to 331
   * - partition registers, column mean (ps)
     - 580 to 607
     - 530 to 532
   * - partition registers, latest (pin plus 248.4 ps) (ps)
     - up to 653
     - up to 579
   * - plain spine registers, column mean (ps)
     - 581 to 604
     - 524 to 542
   * - gated spine registers, column mean (ps)
     - not measured
     - 526 to 655
   * - latest register (ps)
     - 1,556
     - 779

The session's worst slacks after balancing, before any repair, were -598 ps (setup) and -561 ps (hold, over
both corners). They were read with the placed database's constraints, which leave scan_enable timed, so they
do not compare with run T3's figures after its exception.

The trunk and H-tree now cost 329 ps from the pin to the partition pins at the slow corner (run T3: 378 to
405 ps), so every partition register lies within the 595 ps limit with the views' 248.4 ps of inner tree, and
the columns land at 530 to 532 ps. The gated registers of columns 0 to 2 still arrive 46 to 125 ps after the
partitions, because a gate tap, the gate and the gate's own tree take longer than the partition's tree. They
set the latest register at 779 ps and the worst setup and hold paths, so the gated branches are not yet balanced. Feeding the
gate taps from the trunk's end instead was tried and made every column later (607 to 671 ps).

Not run or unchecked
====================

- The flow's target ``make gfi_top-cts``, ``make report-stage LEVEL=gfi_top STAGE=4_cts``, setup and hold
  repair after the tree, global routing and sign-off were not run on the new hooks.
- Latencies at the fast corner per column were not measured; the session's figures above are at the slow corner.
- The views give the partition's tree as 155.4 to 248.4 ps at the slow corner, not the 278 to 440 ps quoted
  for run T3, and the figures above use the views.
