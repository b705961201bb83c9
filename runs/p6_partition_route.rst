===============================================
P6: partition with the SRAMs on the M4 tracks
===============================================

P6 took the partition of commit 69179cc (the RTL of P5, the SRAMs on the 2.16 um lattice, the clock tree's
non-default rule off before global routing and no incremental repair after it) through the project's flow
with eight threads, ``make gfi_partition-views NUM_CORES=8``.

.. code-block:: text

   detailed place   wns max 0.00   tns max 0.00
   clock tree       [INFO RSZ-0094] Found 147 endpoints with setup violations.
                        final | 0 | 73 | 15 | 0 | 2 | +0.0% | 1.162 | ... | 0 | u_stream.u_main_gate.u_icg/ENA
                    [INFO RSZ-0046] Found 10121 endpoints with hold violations.
                        final | 0 | 296 | 0 | +4.7% | -11.610 | -190.730 | u_engine.staple_cache_0.u_macro/wd_in[87]
                    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   global route     Total  4151031  1530959  36.88%  0 / 0 / 0
                    wns max -90.82   tns max -7214.11   hold violation count 139
   detailed route   [INFO DRT-0199]   Number of violations = 39609.   (first pass, 16 minutes)

``make report-stage STAGE=4_cts`` read the tree at the slow corner with the clock nets on M5.

.. code-block:: text

   worst slack max -0.14
   worst slack min 7.55
   setup endpoints sram wd_in   1  worst -0.1 ps  u_engine.staple_cache_0.u_macro/wd_in[111] <- u_engine.ir[35]/QN
    277.99  439.54 latency
            161.56 skew

Setup is met after the tree (one SRAM write-data pin at -0.1 ps), and global routing converged in one
minute. At global route the worst setup path is again the lane's link operand
(``u_engine.g_lane[0].busy`` to ``u_engine.u_registers.g_port[0].b_fixed[42]``, -90.8 ps), followed by the
scalar registers' clock-gate enables from the instruction register; each gate is clocked about 230 ps ahead of
its registers (171 against 403 ps), so an enable has that much less of the cycle. Hold misses after the tree are
the SRAM write-data pins at the fast corner (-11.6 ps), which the hold repair left because the same pins are
close to their setup limit.

The first pass of detailed routing left 39,609 violations (13,557 of them M2 end-of-line keep-outs), none of them
DRT-0419: every SRAM pin now has a track. The router converged in 57 minutes and nine passes, and antenna
checking found nothing.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Design area 21877 um^2 55% utilization.

The ECO stage was started on the routed database and stopped, to leave time for sign-off in the session, and
the final stage and GDS were made by the flow's own finishing targets from the routed database. So the final
database has no timing repair after detailed routing. Its report, with the flow's extraction, reads:

.. code-block:: text

   finish report_wns   wns max -171.13   (u_engine.ir[35] -> u_engine.u_writeback.rows_second[7])
   finish report_tns   tns max -30406.97
   hold violation count 285   (worst -37.90, u_engine.u_writeback.rows_first[32] -> a matrix element)

Setup after extraction is 80 ps worse than at global routing, and the worst paths all start at the
instruction register (the write-back's row selects, the SRAM write data and the scalar clock-gate enables).
Those decodes need a register stage of their own, and the hold misses need the ECO stage.

.. image:: pictures/p6_gfi_partition_cts.png
   :width: 600

Sign-off by groups
==================

With too little of the session left for one whole run, ``signoff run signoff/gfi_partition.toml`` was started
on the final database as six runs side by side, each with its own ``--only`` and ``--out`` (layout, timing,
logic, power and IR, DRC and LVS, gate simulation); together they cover every check but the project group's.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, placement, macros, grid, routing, antenna, crossings, parasitics, corners, sdc, constrained,
       exceptions, lvs, drc
     - pass (LVS traced metal and vias to the cell pins, as ASAP7 has no device-level deck; the DRC deck ran on
       87 of the die's 432 windows)
   * - gatesim
     - the synthesized netlist passes every run, the final netlist fails every run from all four starts
   * - slack
     - setup -171.1 ps at SS (566 endpoints, 30.4 ns), hold -40.6 ps at FF (225 endpoints)
   * - electrical
     - 164 pins over the 320 ps slew limit at SS, 13 scan_in ports with no buffer
   * - clocks
     - clock slew up to 188 ps at TT against 60 ps (2,362 clock pins), port registers 59 ps from the mean
       arrival against 45 ps
   * - structure
     - 27 constant outputs and 50 unread inputs not yet listed with reasons
   * - equiv
     - four SRAM clock pins differ from the synthesized netlist
   * - rtl
     - 4,535 registers' next states and 44 macro inputs differ from the RTL
   * - power, ir
     - the workload fails on the final netlist: ``halo server mu 0 site 115 word 0: got 000...0``

The last three share one cause, which the equivalence check named. The clock-tree script hangs each SRAM
clock pin on the nearest register leaf, and four of those leaves (link banks 0 and 1, staple caches 0 and 1)
lay behind clock gates of the matrix registers and the halo client, so those memories were clocked only when
an unrelated enable was high. ``cts_post.tcl`` now takes only a leaf whose path from ``core_clk`` passes no
clock gate; read on this final database, its test gives exactly those four leaves as gated and the other
three as free. The partition has not been rebuilt with it yet.

The project's own checks on the final database: ``make utilization`` gives 86,184 standard cells, 11,590.7 um2,
39.6% of the free core (29,289.9 um2 after the seven macros), and ``make slvt_share`` gives 0.3% SLVT (259 of
81,902 cells).
