===============================================================
P24: the partition's current RTL, from synthesis to global route
===============================================================

P24 is the first run of the partition from its sources since the stream port keeps the sweep state with each
taken beat (commit 72341f0), with the register file's headroom blockage and the held ECO regions in the flow's
settings (commit d648e63). It ran through the Makefile's stages to the tree stage and then the flow's global-route
stage (``do-5_1_grt``), all at eight threads, and was not routed in detail: the global-route stage ended at
-998.1 ps setup and -78.7 ps hold at FF.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2 min
     - 70,980 cells, 19,423 um2
   * - floorplan and global placement
     - 7 min
     - floorplan check passed: utilization 50.7%, 16 chains of 658 or 659 flops, register file headroom 14% full
   * - resize and detailed placement
     - 4 min
     - 21,589 um2 (55% of the core)
   * - tree stage
     - 10 min
     - setup -6.2 ps (TNS -0.02 ns), hold +23.0 ps at SS, placement parasitics; its hold repair at FF ended at
       -8.5 ps (``RSZ-0064``); 23,590 um2 (60%)
   * - global route and its repair
     - 118 min
     - no overflow after 23 extra iterations, 1,343,676 um; -998.1 ps setup (TNS -331.5 ns), hold -7.5 ps at SS
       and -78.7 ps at FF; clock pins over 60 ps at SS: 4 of 10,550 (worst 83.2 ps); 25,649 um2 (65%)

The ECO regions held through every stage. Global placement left 506 cells in them, and the later legalizations
moved 133 (detailed placement), 60 (tree stage) and 48 (repair on global routes) other cells out:

.. code-block:: text

   [INFO FLW-0392] 506 cells marked in the ECO regions
   [INFO FLW-0394] global route: 48 cells moved out of the ECO regions
   [INFO FLW-0391] global route: ECO region 155.5 41.2 163.3 78.2 14.5% full
   [INFO FLW-0391] global route: ECO region 207.0 41.2 214.8 78.2 8.8% full

The repair on global routes
===========================

The stage's repair took most of its time. ``repair_design`` put in 1,035 buffers on 501 nets (532 slew
violations, 7 minutes). The setup repair took the 2,950 failing endpoints from -102.9 ps to -2.8 ps (10
endpoints). The hold repair then found 2,006 endpoints below the 20 ps margin at FF, worst -131.2 ps (TNS
-49.3 ns), and in 87 minutes and 2,900 iterations brought them to -78.7 ps (TNS -3.80 ns) before it gave up:

.. code-block:: text

       final |      20 |       2 |            0 |    +2.5% | -78.728 | -3797.858 | u_engine.g_cmac[0].u_lane.bi[23]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

On the stage's database 203 endpoints miss hold at FF (probe): 152 scan inputs, 37 register data inputs and 14
others.

After the legalization and the incremental routes that follow the repair, the stage's own report read
-998.1 ps on 1,062 register inputs. The worst path runs through net ``_027796_``, an inverter's output with six
pins in a box of 13.6 x 47.0 um, whose global route is 624.2 um long and takes 950 ps of wire delay:

.. code-block:: text

        5   96.2   88.1   68.4  802.7 v _080790_/Y (INVx3_ASAP7_75t_L)
       22   38.3  107.8  989.6 1792.4 v wire29400/Y (BUFx16f_ASAP7_75t_L)
   [INFO GRT-0237] Net _027796_ global route wire length: 624.15um

A fresh global route of the repaired database (probe, 30 congestion iterations) stopped with overflow
(``GRT-0116``). The repairs on the global routes took the cell area from 23,590 um2 (60% of the core) to
25,649 um2 (65%), above the floorplan's 60%, so the incremental routes found room only far away.

Where the hold misses come from
===============================

A fresh global route of the tree stage's database, with no repair (probe, not committed), read -405.2 ps setup
(TNS -113.9 ns) and -42.3 ps hold at FF, the worst hold endpoints the scan inputs of the multiply-accumulate
lanes. The clock arrivals at FF moved as follows between the tree stage's placement parasitics and that route:

.. list-table::
   :header-rows: 1

   * - sinks
     - change of arrival (ps), least, median, most
   * - register tree, 3,225
     - -6.8, +4.5, +59.6
   * - gate-copy trees, 6,421
     - -5.4, +9.0, +39.7

The range of arrivals grew from 170.6 to 226.1 ps to 178.4 to 265.2 ps. The 412 sinks that arrive over 40 ps
later lie in x 100 to 140, y 0 to 80 um, west of the first link bank, all on register-tree leaves
(``clkbuf_leaf_260`` to ``288_core_clk_regs``). The same route with the clock nets on M5 and M6 only read
-607.7 ps and -132.4 ps, with the register tree's sinks up to 130.2 ps later, so the clock's lowest layer stays M4.

Not done
========

No detailed route, ECO, final stage, views or sign-off; the figures above are the flow's own and the probes', on
placement and global-route parasitics. The register tree's lag west of the link banks is not yet explained, and
no change against it or against the repairs' area has been tried.
