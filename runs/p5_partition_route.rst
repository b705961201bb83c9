=====================================================
P4 and P5: partition on the new engine, first routes
=====================================================

P4 took the partition of merge 9408a38 (the seq_sweep_active edge register, the operand-select stage and
the stream-ready change) to detailed placement with eight threads. The worst path was the lane's link operand
(``u_engine.u_registers.g_port[0].b_fixed``) at -25.6 ps, which commit fdb5466 moved into the second operand
stage, so P4 was stopped in the clock tree and P5 started from merge 72bf540.

.. code-block:: text

   P4 detailed place  wns max -25.56   tns max -141.30
   P5 detailed place  wns max 0.00     tns max 0.00
   P5 clock tree      [INFO RSZ-0094] Found 34 endpoints with setup violations.
                          final | 0 | 20 | 10 | 0 | 0 | +0.0% | 4.982 | ... | 0 | ...g_scalar\[2\].u_gate.u_icg/ENA
                      [INFO RSZ-0032] Inserted 1234 hold buffers.

``make report-stage STAGE=4_cts`` (slow corner, clock nets on M5) read the P5 tree as follows.

.. code-block:: text

   worst slack max 0.08
   tns max 0.00
   worst slack min 28.69
    265.50  435.31 latency
            169.81 skew

The 170 ps spread is between the registers (265 to 380 ps) and the SRAM clock pins, which hang on the
registers' leaf buffers and arrive last. Setup was met with it, so the tree was kept.

Global routing first took 18.6 minutes. The clock tree's non-default rule (double spacing) on the 72 element
clock gates of the matrix registers overflowed there, and every incremental reroute inside the repair after
global routing ran the congestion iterations again, so that repair had not finished after 40 minutes and the
run was stopped. The rule is now taken off the clock nets before global routing (``route_pre_global.tcl``), and
the repair after global routing is left to the ECO stage after detailed routing. Global routing then took one
minute at 37.4% usage with no overflow, and read -78 ps setup (a scalar register's clock-gate enable from the
instruction register, whose gate is clocked about 220 ps ahead of the registers) and 107 hold misses.

Detailed routing then stopped in its first pass.

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_engine.staple_cache_0.u_macro/wd_in[163]
   [ERROR DRT-0255] Maze Route cannot find path of net u_link_read.link_bank_1.rdata\[1\] in worker of routeBox ( 167580 0 ) ( 171570 3990 ).

The fakeram pins are 24 nm M4 shapes on the pitch of the M4 tracks, and the macros had been placed on row
edges only (y = 1.35 um), 6 nm off the tracks, so no track ran through any pin. The macros now stand on row
edges that are also multiples of the M4 pitch (2.16 um lattice), and the floorplan check fails any macro off
the tracks (its broken case, a bank lifted by 5 um, now fails on that as well).

.. list-table::
   :header-rows: 1

   * - figure
     - P4
     - P5
   * - synthesized cells, all
     - 72,133
     - 70,042
   * - setup after detailed placement
     - -25.6 ps
     - 0.0 ps
   * - setup and hold after the tree (own report)
     - not run
     - +0.08 ps, +28.7 ps (slow)
   * - global route, time and usage
     - not run
     - 1 min, 37.4%, no overflow
   * - detailed route
     - not run
     - stopped (DRT-0255)
