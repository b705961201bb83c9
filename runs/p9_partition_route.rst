========================================================================================================
P9: the partition with scan port buffers, long nets buffered before the tree and repair on global routes
========================================================================================================

P9 takes the partition RTL of run P8 (commit 90e103c; no partition RTL has changed since) from synthesis to
GDS with eight threads on a new machine, with these flow changes against P8:

- global placement reverts the timing-driven placer's repairs (``GPL_KEEP_OVERFLOW = 0``);
- the scan ports that the chains join straight to a flop get a buffer beside the port at stitch time (P8:
  nine scan ports met logic with no buffer);
- after the tree, each clock gate's output net whose registers span more than 20 um (half perimeter) or
  number more than eight is cut into groups by halving, each group driven by a buffer at its centre, and the
  gate is sized for the buffers (P8: 218 ps of clock slew at TT on the matrix elements' gated leaves, against
  60 ps);
- hold is repaired after the tree to a margin of 40 ps instead of 20 (P8 lost 49 ps of hold between the tree
  and the routed database on the SRAM write data and the scan inputs).

During the run the leaf cutting was turned off again (below), the hold margin after the tree turned out not to
take effect, and two changes were added: nets over 100 um are buffered before the tree, and the route stage
repairs on the global routes. The final database is the one with these.

Global placement
================

The first P9 placement, and the CI run of commit 768f058 beside it, both stalled in global placement at
eight threads:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 2800, overflow: 0.194, keep resizer changes at: 1, HPWL: 726518514
       final |     -0.1% |    5100 |     6129 |         0
       3080 |   0.3364 |  1.139187e+07 |   +0.33% |  7.40e-04 |
       8680 |   0.3737 |  1.162456e+07 |   -0.46% |  9.02e+08 |

The repair that the placer kept at an overflow of 0.19 raised it to 0.34, and it never came down while the
density penalty grew by twelve orders; this is the divergence that CI met at six threads (GPL-0305), not a
matter of the thread count. Both runs were stopped, and the placer now reverts its repairs.

Placement then converged (timing-driven iterations at overflow 0.63 and 0.195, both virtual), and the
floorplan check passed on the placed database with 16 chains of 655 or 656 flops and all 32 scan ports
buffered (``FLW-0125``).

Clock tree
==========

The tree stage was run three times on that placement.

1. With a buffer below each group of a cut leaf (430 leaves over 24 um or 12 registers, 2,400 buffers), the
   buffered leaves came one buffer later than the rest: after repair ``report-stage`` read setup -29.0 ps and
   hold -51.8 ps, on scan inputs between neighbours of which one had the extra buffer. Two link banks had
   been hung on one leaf and read 153 ps of clock slew at their clock pins.
2. With leaves cut only over 36 um (379 leaves, 2,290 buffers) the skew stayed, and the run was stopped while
   the setup repair worked on a chain of 35 slew buffers on ``u_engine.operand_slot_held[0]`` that the resize
   step after placement builds (-597 ps before repair, mended by repair in every try).
3. The third version copied the leaf's driver for each further group, so that every register stays at the
   same depth of the tree, and hung at most one SRAM on a leaf:

.. code-block:: text

   [INFO FLW-0150] 379 clock leaf nets cut, with 1911 copies of their drivers
       final |      79 |    1294 |      170 |     29 |    56 |    +0.1% |  -30.515 |   -37101.2 |    -2063.0 |    227 | u_ctrl.phase_compute$_SDFF_PP0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 17 hold buffers.

On that database, before repair and with placement parasitics at the slow corner, every register and SRAM
clock pin had under 40 ps of slew (10,335 pins under 20 ps, 165 from 20 to 40). ``make report-stage``
after repair (slow corner, placement parasitics):

.. code-block:: text

   worst slack max -26.25   tns max -1243.84   worst slack min -8.74
   setup endpoints flop D            149  worst -26.2 ps  u_engine.fetch_pointer[0]$_SDFFE_PN0P_/D <- u_engine.reserved[1]$_SDFFE_PP0P_/QN
   setup endpoints clock gate ENA      5  worst -23.8 ps  u_engine.u_registers.g_scalar[3].u_gate.u_icg/ENA <- u_engine.rebuilt[0]$_SDFFE_PP0P_/QN
   setup endpoints sram addr_in        8  worst  -8.9 ps  u_link_read.link_bank_2.u_macro/addr_in[1] <- _119777_/QN
   261.62  431.61 latency    (registers to SRAM clock pins)

The hold repair stopped after 17 buffers, well short of its 40 ps margin (it reported the margin unmet
without naming a cause).

Global routing of that tree had no overflow (40.6% of the resources), and the flow's report read setup
-312.9 ps and TNS -210.8 ns:

.. code-block:: text

                 56.94   19.62  411.28 ^ momentum_stage.u_macro/clk (fakeram7_64x256)
     4   67.34   36.46  239.80  651.08 v momentum_stage.u_macro/rd_out[37] (fakeram7_64x256)
                 48.61  439.65 1090.72 v _078395_/A (XOR2x2_ASAP7_75t_SL)
   ...
    25  102.65   15.99   20.71  180.12 ^ clkbuf_0_u_engine.u_registers.g_matrix[2].g_element[6].element_clk/Y (BUFx12_ASAP7_75t_L)
                879.12  293.12  473.24 ^ clkbuf_2_2_0_u_engine.u_registers.g_matrix_2_.g_element_6_.element_clk_copy4/A (BUFx8_ASAP7_75t_L)
                                -252.74   slack (VIOLATED)   (hold)

Two faults show. The momentum SRAM's read data runs unbuffered from the SRAM at x = 35 um to the momentum
expansion at x = 156 um (465 um of route guides on bit 37, 440 ps of wire): in P8 the placer's kept repairs
had buffered such nets, and the resize step after placement buffers only for slew and capacitance. And the
copies of a matrix element's leaf drivers, 25 of them spread over the element, load its gated root net with
103 fF, whose far end then sees 879 ps of slew. The route stage was stopped before detailed routing. The leaf
cutting is now off (the code stays, behind ``LONG_LEAF_SPAN``), and nets over 100 um are buffered before the
tree (``PRE_CTS_MAX_WIRE``); the tree stage was run again on the same placement.

Second tree and global route
============================

With nets over 100 um buffered before the tree (534 long wires, 780 buffers) and no leaf cutting, the setup
repair after the tree ended at -16.7 ps (TNS -0.62 ns, 114 endpoints); the hold repair again stopped short of
its margin. Global routing had no overflow (39.4%), but the flow's report read -150.5 ps and TNS -108 ns:

.. code-block:: text

     2    1.57   32.99   66.69  442.88 ^ u_engine.operand_slot_held[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    64   77.59   75.82   21.35  646.98 v _068969_/Y (INVx8_ASAP7_75t_SL)
                307.85  102.23  749.21 v load_slew27705/A (BUFx16f_ASAP7_75t_SL)
                                -150.46   slack (VIOLATED)

The engine's operand selects, buffered on placement estimates, run long on the routed layers: P8, whose placer
kept its own timing repairs, read -50.7 ps here. Detailed routing was stopped again, and the route stage now
repairs on the global routes (``SKIP_INCREMENTAL_REPAIR = 0``).

With the repair on the global routes (215 buffers in, 61 out, 544 cells resized, then 1,001 hold buffers to
the 20 ps margin), the flow's report after global routing read:

.. code-block:: text

   [INFO FLW-0009] Clock core_clk slack -33.994
   tns max -1546.32

against -50.7 ps in P8 at the same point. The worst paths run between neighbouring matrix elements and into
a scalar clock gate's enable.

Detailed routing, ECO and final
===============================

Detailed routing converged to no violations in 61 minutes (45,150 after its first pass, peak 32.5 GB). A
top route started beside it was ended by the kernel, as its OOM score had been set to make it. On extracted
parasitics the routed database read:

.. code-block:: text

   worst slack max -132.42   worst slack min -3.77   tns max -55326.26
       final |       0 |    1027 |        0 |      0 |     0 |    +0.0% |  -61.651 |   -36374.7 |    -4823.4 |    340 | u_engine.u_registers.g_port\[0\].lane_addend\[18\]$_SDFF_PN0_/D
   [INFO FLW-0310] applied 1027 threshold swaps

Setup lost 98 ps between global routing (-34.0 ps) and the extracted database, against 30 ps in P8, and the
ECO stage's 1,027 threshold swaps took it to -61.7 ps (TNS -4.8 ns, 340 endpoints). Hold, which the repair on
global routes took to its 20 ps margin, read -3.8 ps after routing, against -29.2 ps in P8. The final stage
wrote the GDS, and the views were written one corner a session.

Own checks on the final database: ``make scan_shift-gfi_partition`` passed (16 chains, 1,312 bits each,
1,970 cycles), ``make utilization`` gave 90,996 cells and 44.0% of the free core, and ``make slvt_share``
3.7% SLVT on the partition (3,210 of 86,714 standard cells; the top's database does not exist yet, so the
check as a whole fails).

Sign-off
========

``signoff run signoff/gfi_partition.toml -j 6 --record`` on the final database (36 minutes, beside a CI run)
ended ``SIGNOFF OPEN``: 25 checks pass, among them LVS, DRC (0 markers judged on 87 of 432 windows), routing,
parasitics, gate simulation of every bench run, equivalence, RTL comparison, power and IR; slack, clocks and
electrical are open.

.. list-table::
   :header-rows: 1

   * - check
     - P9
     - P8
   * - setup at SS
     - -61.7 ps (299 of 22,218 endpoints, 4.33 ns in all)
     - -20.2 ps (25 endpoints, 0.25 ns)
   * - hold at FF
     - -3.8 ps (one endpoint, the momentum SRAM's write data)
     - -29.2 ps (16 endpoints in func, 48 in shift)
   * - clock slew at TT
     - 241.6 ps against 60 (2,967 of 10,493 pins)
     - 217.5 ps (2,391 pins)
   * - port registers about the mean arrival at SS
     - 64.1 ps against 45.5 (579 of 1,506)
     - 46.1 ps (10 of 1,507)
   * - slew at SS
     - 262 pins over 320 ps (worst the scan_out[10] port buffer's input, 388 ps; the matrix element gates' SE
       inputs 336 ps at TT)
     - 67 pins (503 ps)
   * - unbuffered ports
     - none
     - 9 scan ports
   * - power, IR (estimates, since the SRAM views are typical only)
     - 64.9 mW on the workload at TT; static drop 0.35%
     - 63.9 mW; 0.31% VDD, 0.34% VSS

The worst clock slew is on ``clknet_2_3_0_u_engine.u_registers.g_matrix[2].g_element[1].element_clk``, a leaf
of 14 registers behind one matrix element's clock gate spanning 46.6 x 31.3 um, driven by a BUFx8 (read on the
final database). The cure that this run points to is placing each matrix element's registers together, or a
buffer below each group of a gated leaf with the rest of the tree delayed to match; neither is done yet.

Against P8, P9 has hold nearly closed and its ports buffered, and is worse in setup, clock slew, port skew and
slew. The setup loss comes with the placer's reverted repairs; the route stage's repair on global routes won
back most of it before detailed routing (-34.0 ps), but the extracted database lost 98 ps more.
