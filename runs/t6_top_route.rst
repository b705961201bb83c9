=======================================================================
T6: the top on run P9's early views, with the placer's repairs reverted
=======================================================================

T6 builds the top of commit bbfd2d0 (the RTL of run T5) on a new machine with eight threads, on early
partition views of run P9: ``make -o gfi_partition-views gfi_top-route NUM_CORES=8
PARTITION_VIEWS=.../early_views``. Against T5 the placer reverts its own timing repairs
(``GPL_KEEP_OVERFLOW = 0``, for the partition's divergence in run P9), and the scan ports of the top's own
chains are buffered at stitch time:

.. code-block:: text

   [INFO FLW-0111] replaced 8822 flops by scan flops
   [INFO FLW-0121] stitched 8822 scan flops into 8 chains
   [INFO FLW-0125] 16 scan ports buffered

Views and clock tree
====================

The first early views came from P9's third tree, whose clock to ``halo_rsp_in_ready`` read 487 ps at the
slow corner: ``report-stage`` after the top's tree read -201.2 ps (TNS -17.5 ns) on the crossbar's response
clock gates and the partitions' stream inputs. Views written from P9's database after its repair on global
routes read 372 ps for that arc, and the top's tree stage was run again on them (the LEF unchanged):

.. code-block:: text

   worst slack max -87.24   tns max -2569.08   worst slack min 20.88
   setup endpoints flop D                     43  worst -87.2 ps  u_stream_dist.g_in[2].entry0_route[0]$_SDFFE_PN0P_/D <- u_stream_dist.g_in[2].read_pointer$_SDFFE_PN0P_/QN
   setup endpoints clock gate ENA from port    4  worst -81.0 ps  u_stream_dist.g_in[0].u_entry1_gate.u_icg/ENA <- stream_in_valid
   setup endpoints clock gate ENA             19  worst -74.6 ps  u_halo_xbar.g_input[5].u_rsp_skid_gate.u_icg/ENA <- u_partition_0/halo_rsp_in_ready
   [INFO FLW-0242] slow corner, column 0: partition pins 330.5 and 330.5 ps; partition registers 518.3 ps, spine registers 529.1 ps, gated registers 519.4 ps
   [INFO FLW-0242] slow corner, column 3: partition pins 329.3 and 329.3 ps; partition registers 517.1 ps, spine registers 516.4 ps, gated registers 513.9 ps

T5 read -14.1 ps at this point with the placer's repairs kept. As in P9, the route stage now repairs on the
global routes.

Routing beside the partition
============================

A first detailed route of T6 ran beside P9's (32.4 GB) and was ended by the kernel at 17.9 GB, as intended:
the top's router had the higher OOM score, so that the partition's run went on.

Global route
============

The top's global route with the repair on its routes was then run by hand as ORFS's ``do-5_1_grt`` step
(six threads), without the detailed route, which could not finish in the session once the partition's had
run; the Makefile's route stage therefore has no key for it, and the next ``make gfi_top-route`` runs the whole
stage again:

.. code-block:: text

   Total         18490263       3142791           17.00%             0 /  0 /  0
   [INFO RSZ-0051] Resized 234 instances: 36 up, 0 up match, 0 down, 198 VT
   [INFO RSZ-0032] Inserted 846 hold buffers.
   worst slack max -104.94   tns max -4616.24
   worst path: u_stream_dist.g_in[1].read_pointer$_SDFFE_PN0P_ -> u_partition_1 (stream input, early view)

No overflow (17.0% of the resources). The worst paths enter the partitions' stream inputs from the stream
distribution's read pointers, timed against the early views' input arcs; they are to be read again on the
released views of run P9.

Detailed route, ECO and final
=============================

The detailed route was run from that global route as ORFS's own steps (eight threads), and the stage key
written as the route stage would have. It took 86 minutes and 18.5 GB and ended clean:

.. code-block:: text

   Completing 100% with 0 violations.
   Total wire length = 1800963 um.
   Total number of vias = 702949.

The ECO stage then swapped 80 cells to faster thresholds; the flow's report read -132.8 ps setup and
-31.7 ps hold on the extracted database, on both sides of the swaps.

Net names
=========

The first whole sign-off run of T6 could not read the netlist:

.. code-block:: text

   ERROR: ... final.v:142637: ... clock_balance_u_halo_xbar_g_input_0_u_rsp_main_gate_u_icg67997
   fail SS: 180 of 60275 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_chain52412, ...

``insert_buffer`` numbers its cells and nets from one count, and the clock-balance and scan-enable chain
scripts gave both the same base name, so cell ``..67998`` drove net ``..67997`` and another cell bore that
net's name. Yosys and Verilator refuse such a netlist, and the parasitic annotation missed the 180 nets.
The scripts now give the nets their own suffix, and the ECO stage renames any net that bears a cell's name
(184 nets in T6, run again from the routed database in a checkout of the same commit). The GDS is unchanged
by the rename.

Sign-off
========

``signoff run signoff/gfi_top.toml -j 6 --record`` on the renamed database, with two configuration fixes
that a short ``--only structure,crossings`` run had shown: the drop count's Gray register lives in the stream
distribution (synthesis shares its top bit with the binary count), and the partitions' tied stream bits and
the scan inputs in func mode take static crossing entries; the AHB-Lite slave's unused upper data byte and
``htrans[0]`` are listed as allowed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, placement, equiv, crossings, grid, bench, coverage, rtl, parasitics,
       corners, constrained, sdc, exceptions, lvs, power
     - pass (power 528 mW at TT on the workload, an estimate; each partition counts with P9's 64.9 mW)
   * - slack
     - setup -237.3 ps at SS, hold -72.0 ps at FF, shift-mode hold -293.0 ps
   * - clocks
     - clock slew 82.9 ps at TT on 3 of 9,063 pins
   * - electrical
     - 1,434 pins over the slew limit at SS (517.7 ps), 57 over the capacitance limit
   * - macros
     - T6 was built on the early LEF, which differs from the released one in 10 items
   * - ir
     - 40.8% (VDD) and 37.0% (VSS), with one feed point a bump
   * - routing, drc, gatesim
     - pass (the DRC deck ran on 907 of the die's 4,532 windows)
   * - mutants
     - 24 of 30 caught, against 26

The drop is spread over the whole top (the best cell sees 108 mV), so it is not an open strap. Each bump
was fed at one point of a 1.6 um M9 strap, which crowds its 31 mA into one node. With each bump's 16 um pad
fed along its strap (nine points), ``signoff run --only ir`` read 28.1% on VDD and 25.8% on VSS, so the
crowding explains a third of it; the rest lies in the top grid below M9, which has not been examined.

Own checks
==========

.. code-block:: text

   SCAN SHIFT PASS: 136 chains, 2490 bits each, 3737 cycles
   flat_timing: slow func setup WNS -0.424 ns TNS -103.164 ns, hold worst -0.055 ns
   flat_timing: fast func setup WNS -0.186 ns TNS -0.304 ns, hold worst -0.087 ns
   flat_timing: slow shift setup WNS 0.000 ns TNS 0.000 ns, hold worst -0.293 ns
   slow: insertion up to 700.0 ps (at most 595), skew across the partitions 199.9 ps (at most 100)
   fast: insertion up to 504.7 ps (at most 595), skew across the partitions 162.6 ps (at most 100)
   slvt_share: gfi_top: 57087 standard cells, 53893 LVT, 3194 SLVT, 0 RVT, SLVT 5.6%

The shift check now traces through the top's scan-out registers, which it had taken for a break in the
chain. The latest sinks in the flat run are the matrix element registers behind the long gated leaves
(see P10): each partition spreads its own sinks over 146 ps at SS, more than the whole skew budget.

