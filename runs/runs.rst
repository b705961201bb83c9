====
Runs
====

Each row is one run that decided something. Timing is at the slow corner with 5% OCV and 27 ps uncertainty,
hold at the fast corner. Area is the core area. Records are in the files named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - P1 (p1_partition_placement.rst)
     - gfi_partition, 2c32fb6
     - detailed placement, one trial tree
     - -366
     - -737
     - +5.6
     - 0
     - not run
     - 42,293 (243.2 x 173.9)
   * - P2 (p2_partition_placement.rst)
     - gfi_partition, 589e187
     - global placement
     - -213
     - -129
     - +23.6 (slow corner)
     - not run
     - not run
     - 39,576 (235.3 x 168.2)
   * - B1 (b1_function.rst)
     - both levels, 167cbdb
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - T1 (t1_top_placement.rst)
     - gfi_top, 167cbdb, stand-in partition abstract
     - global placement
     - -25
     - -0.10
     - +9.1
     - 5 (trial global route)
     - not run
     - 467,765 (1057.6 x 442.3 die)
   * - B2 (b2_mutant_survivors.rst)
     - both levels, e7344b4; top bench again at 3eee2f3, top mutants again at 12d47cd
     - bench, coverage, mutants (all passed at e7344b4; at 3eee2f3 and 12d47cd the top catches 24 of 30, see
       pending)
     -
     -
     -
     -
     -
     -
   * - P3 (p3_partition_cts.rst)
     - gfi_partition, ff8d635
     - global route, stopped in the repair after it
     - -161.7 (after the tree)
     - -597
     - +29.5 (slow corner)
     - 0
     - not run
     - 39,576 (235.3 x 168.2)
   * - P4 (p5_partition_route.rst)
     - gfi_partition, 9408a38
     - detailed placement
     - -25.6
     - -0.14
     - not run
     - not run
     - not run
     - 39,576
   * - P5 (p5_partition_route.rst)
     - gfi_partition, 72bf540
     - detailed route, stopped (DRT-0255)
     - +0.08 (after the tree), -78 (global route)
     - 0 (after the tree), -2.2 (global route)
     - +28.7 (slow, after the tree), -32 (global route)
     - 0
     - not run
     - 39,576
   * - T2 (t2_top_flow.rst)
     - gfi_top, RTL of 99fac89, early partition views
     - detailed route, stopped in its first pass (22,640 violations at 90%)
     - -275.8 (global route)
     - -45.3
     - -89.1 (not repaired)
     - 0
     - not run
     - 438,359 (core; die 1026.4 x 430.9, 442,287)
   * - T3 (t3_top_cts.rst)
     - gfi_top, 492e6d3 with the tree fixes, early views from P6
     - clock tree, then global route (0 overflow)
     - -521.5 (scan-enable endpoints aside)
     - -3,282 (all endpoints)
     - -924.6
     - 0
     - not run
     - 438,359
   * - P6 (p6_partition_route.rst)
     - gfi_partition, 69179cc
     - final (ECO stage skipped), whole sign-off by groups
     - -0.1 (after the tree), -171.1 (final, flow)
     - 0 (after the tree), -30.4 (final, flow)
     - +7.6 (slow, after the tree), -37.9 (final, flow)
     - 0
     - 0 router violations; sign-off drc see pending
     - 39,576
   * - T4 (t4_top_clock.rst)
     - gfi_top, RTL of T3, early views from P6
     - clock tree, then global route (0 overflow)
     - -317.8 (after the tree), -361 (global route)
     - -6.2 (after the tree), -27.1 (global route)
     - +39.9 (slow, after the tree), +9.2 (both corners, global route)
     - 0
     - not run
     - 438,359
   * - P7 (p7_partition_route.rst)
     - gfi_partition, 94f5b2c
     - detailed route, ended by the kernel (out of memory)
     - -1.5 (after the tree), -83.0 (global route)
     - 0 (after the tree)
     - +8.6 (slow, after the tree)
     - 0
     - not run
     - 39,576
   * - P8 (p8_partition_route.rst)
     - gfi_partition, 90e103c with the ECO stage of efd7256
     - final, GDS, whole sign-off
     - -4.6 (after the tree), -50.7 (global route), -81.0 (routed), -20.2 (after the ECO)
     - -0.02 (after the tree), -8.6 (routed), -0.25 (after the ECO)
     - +20.2 (slow, after the tree), -29.2 (routed, not repaired)
     - 0
     - 0 router violations; sign-off see the record
     - 39,576
   * - T5 (t5_top_route.rst)
     - gfi_top, 6abde17 and later flow commits, early views from P8
     - final, GDS (merged by hand); sign-off ended with the machine
     - -14.1 (after the tree), -113.7 (routed), -55.5 (after the ECO)
     - -0.02 (after the tree), -0.32 (after the ECO)
     - +20.1 (slow, after the tree), -34.0 (routed and after the ECO)
     - 0
     - 0 router violations; no sign-off
     - 438,359
   * - P9 (p9_partition_route.rst)
     - gfi_partition, 90e103c with the flow of 5a52cf4
     - final, GDS, whole sign-off
     - -16.7 (after the tree), -34.0 (global route, repaired), -132.4 (routed), -61.7 (after the ECO; sign-off)
     - -0.62 (after the tree), -1.55 (global route), -55.3 (routed), -4.33 (sign-off)
     - -3.8 (FF, sign-off)
     - 0
     - 0 router violations; sign-off DRC 0 on 87 of 432 windows
     - 39,576
   * - T6 (t6_top_route.rst)
     - gfi_top, bbfd2d0 with the flow of fb312a3 and the net rename of 5be3a11, early views from P9
     - final, GDS, whole sign-off
     - -87.2 (after the tree), -104.9 (global route), -132.8 (routed, flow's report), -237.3 (sign-off)
     - -2.57 (after the tree), -4.62 (global route), -30.5 (sign-off)
     - -72.0 (FF, sign-off), -293.0 (shift, SS)
     - 0
     - 0 router violations; sign-off see the record
     - 438,359
   * - P10 (p10_partition_tree.rst)
     - gfi_partition, P9's placement with gated clock trees built again
     - global route (repaired), stopped
     - -39.0 (after the tree), -109.5 (global route)
     - -8.01 (after the tree), -4.59 (global route)
     - -330.5 (global route before repair)
     - 0
     - not run
     - 39,576
   * - P11 (p11_partition_select.rst)
     - gfi_partition, c10313f with the flow of 8746a14
     - global route (repaired); detailed route stopped
     - -10.4 (after the tree), -20.5 (global route)
     - -0.05 (after the tree), -0.02 (global route)
     - +14.8 (after the tree), +20.0 (global route, to the margin)
     - 0
     - not run
     - 39,576
   * - P12 (p12_partition_clump.rst)
     - gfi_partition, c10313f with the flow of 122ec7d (gated registers placed in blocks)
     - global route, stopped in its extra iterations
     - -24.0 (after the tree)
     - -0.74 (after the tree)
     - -52.3 (after the tree)
     - about 20,000 congested edges after five extra iterations
     - not run
     - 39,576
   * - P13 (p13_partition_gate_copies.rst)
     - gfi_partition, c10313f with the flow of 7b5413a (clock gates copied before the tree)
     - global route, stopped in its extra iterations
     - -53.9 (after the tree)
     - -1.02 (after the tree)
     - +26.9 (after the tree)
     - 3,813 congested edges after fifteen extra iterations
     - not run
     - 39,576
   * - T7 (t7_top_grid.rst)
     - gfi_top, ca2f0fc on P12's early views
     - global route without repair, stopped
     - -515.9 (after the tree, on P12's stream arc)
     - see the record
     - -48.2 (after the tree, functional), +19.9 (shift, placement parasitics)
     - see the record
     - not run
     - 438,359
   * - P14 (p14_partition_spread.rst)
     - gfi_partition, d2afc52 with a placement density of 0.47
     - GDS from a fresh global route (the ECO stage stopped), whole sign-off run without a verdict (see the record)
     - -368.5 (sign-off, SS; -578.4 on the stage's global routes, -230.0 after a fresh route)
     - -97.87 (sign-off, SS)
     - -19.7 (sign-off, FF, func); -34.4 (FF, shift)
     - 0
     - 0 (routing, pass 29)
     - 39,576
   * - T8 (t8_top_fabric_tree.rst)
     - gfi_top, d2afc52 with the fabric tree delay and shift-mode hold stage, on P14's early views
     - detailed routing, stopped at the end of the session
     - -321.1 (after the repair on global routes)
     - -10.29 (endpoint TNS, same)
     - +20.0 (functional, global routes), +19.8 (shift, after the tree)
     - 0
     - not run
     - 438,359
   * - T9 (t9_top_port_buffers.rst)
     - gfi_top, c46012e (port buffers beside their pins), on P14's early views
     - global routing
     - -1,190.3 (global routes, stage report; a partition scan input behind 158 fF of unbuffered wire)
     - -95.13 (same)
     - +20.9 (same, slow corner); +20.0 shift after the tree
     - 0
     - not run
     - 438,359
   * - T10 (t10_top_slew_limit.rst)
     - gfi_top, c04ae64 (slew limit of 320 ps in the SDCs), on P14's early views
     - global routing
     - -204.5 (global routes, stage report; the stream distribution's read pointer to a partition's site input)
     - -51.01 (same)
     - +24.8 (same, slow corner); +19.9 shift after the tree
     - 0
     - not run
     - 438,359
   * - P15 (p15_partition_eco.rst)
     - gfi_partition, P14's routed database; the flow's ECO stage (threshold swaps) of 8b2f53f, after a buffering
       ECO trial that was stopped in its detailed route
     - final, GDS, whole sign-off: SIGNOFF OPEN, 25 passed, slack, clocks and electrical open
     - -172.3 (sign-off, SS; +4.0 estimated after the stopped trial's repair)
     - -13.3 (sign-off, SS)
     - -20.4 (sign-off, FF, func); -34.4 (FF, shift)
     - 0
     - 0 (P14's routes, unchanged by the swaps)
     - 39,576
   * - T12 (t12_top_pointer_copies.rst)
     - gfi_top, 2a7b4fa (a read pointer for each destination of the stream distribution's head entry), on P14's
       released views
     - global routing; the hold repair on global routes stopped after 1,268 buffers
     - -214.7 (placement, ideal clocks), -244.4 (after the tree), -57.3 (global routes, after the setup repair)
     - -1.55 (placement), -0.95 (after the tree), -0.14 (global routes, endpoint TNS)
     - +12.2 (after the tree, slow corner); -18.1 (global routes, worst corner, when the repair was stopped)
     - 0
     - not run
     - 438,359
   * - T13 (t12_top_pointer_copies.rst)
     - gfi_top, T12's placement (2a7b4fa), tree, routing and final stage on P15's released views and GDS
     - final, GDS; sign-off in two --only runs (all but bench, coverage and mutants): SIGNOFF FAIL through
       crossings (configuration, passed when run again), macros (a stale pending row) and goals (no bench in
       the run); then a whole run: SIGNOFF OPEN, 23 passed (DRC among them), open mutants, ir, slack, clocks,
       electrical, levels
     - -244.4 (after the tree), -61.6 (global routes, stage report), -67.3 (sign-off, SS; 3 endpoints)
     - -0.95 (after the tree), -0.21 (global routes), -0.10 (sign-off)
     - +10.9 (global routes, slow corner); sign-off -14.5 (SS), -11.0 (FF) in func, -63.7 (SS) in shift
     - 0
     - 0 routing violations after 7 passes (3 h 17 min); sign-off DRC 0 on 907 of 4,532 windows (whole run)
     - 438,359
   * - P17 (p17_partition_patch_route.rst)
     - gfi_partition, P15's routed database (after its swaps); the buffering ECO with ECO_PLACE_ONLY, then patch
       routes with the other wires held
     - ECO repair and legalization; three patch routes stopped in their first pass
     - -172.3 before, +3.1 after the repair (estimated parasitics for the new nets)
     - 0.00 after the repair (same)
     - -18.6 after the repair (same, the momentum SRAM's write data)
     - not run
     - 9,737 router violations at 30% of the first pass for 2,991 nets, when stopped
     - 39,576
   * - T14 (t14_top_eco.rst)
     - gfi_top, T13's routes after its swaps (2a7b4fa) on P15's views; the top's ECO scripts of 7914a16
     - ECO decided and legalized (clock delay ahead of three clock gates, slew repair, functional and
       shift-mode hold cells); not routed
     - -67.3 before, +5.4 after (T13's extraction, placement estimates for the new nets)
     - 0.00 after (same)
     - -57.4 after the clock delay, +10.0 (func) and +10.3 (shift) after the hold cells (same)
     - not run
     - not run
     - 438,359
   * - P18 (p18_partition_reroute.rst)
     - gfi_partition, P17's legalized repair; hold delay cells (eco_hold_delay.tcl), then a route of the whole
       partition from the guides and a patch route with the other wires held, both stopped
     - hold ECO and legalization; two detailed routes stopped (the whole partition in its fourth pass, the
       patch in its fifth)
     - -36.1 before and after the hold cells (pre-ECO extraction, estimates for the changed nets)
     - -0.42 (same)
     - -18.6 before, +1.2 after the hold cells (same)
     - not run
     - 128,361 router violations at 30% of the fourth pass (whole partition); 15,040 after the fourth pass
       (patch of 3,027 nets)
     - 39,576
   * - P19 (p19_partition_fresh_route.rst)
     - gfi_partition, P18's database with its hold cells; every wire off, a fresh global route with the critical
       nets first, a repair on those routes, then the flow's detailed route
     - global route and repair; detailed route stopped after pass 14; a route in parts saved its first two passes
     - -309.8 on the fresh routes (-359.8 with the flow's arguments alone), +3.7 after the repair (global-route
       parasitics)
     - -3.25 on the fresh routes (-15.64 with the flow's arguments alone), 0.00 after the repair (same)
     - +3.8 on the fresh routes (-61.7 with the flow's arguments alone), +20.0 after the repair (same)
     - 0 on both fresh routes; the repair's incremental routes report none
     - 901 router violations after pass 14 (68,061 after pass 0)
     - 39,576
   * - P20 (p20_partition_density.rst)
     - gfi_partition, P14's resize step with a detailed-placement padding of one site
     - global route, stopped in its 19th extra iteration
     - -76.3 (after the tree's repair, placement parasitics)
     - not read
     - not read
     - 1,448 congested edges after 15 extra iterations (P14: 9)
     - not run
     - 39,576
   * - P21a, P21b (p20_partition_density.rst)
     - gfi_partition, P14's placement; leaf clusters of 20 within 30 um (P21a), hold to 20 ps outside the SRAM
       and scan-input nets (P21b)
     - tree stage
     - -11.9 (P21a, after the tree's repair), -11.9 (P21b)
     - not read
     - +20.0 (P21b, the repair's own figure)
     - not run
     - not run
     - 39,576
   * - P22 (p20_partition_density.rst)
     - gfi_partition, P14's tree stage placed globally again
     - placement, not pursued
     - -339.1 (placement parasitics; -16.0 before)
     - -165.7
     - -125.4 (same; -35.1 before)
     - not run
     - not run
     - 39,576
   * - P23, P23b (p20_partition_density.rst)
     - gfi_partition, P14's IO placement with a partial blockage over the register file's crowded bins during
       global placement, at 30% (P23) and 60% (P23b)
     - P23: global route, then a detailed route to pass 5; P23b: global route failed with overflow
     - +0.1 (P23, after the tree's repair), -12.5 (P23, global-route stage report; P14: -578.4)
     - -0.24 (P23, same; P14: -157.4)
     - +19.6 (P23, same, slow corner)
     - P23: 0 after 22 extra iterations; P23b: 34 after 30 (GRT-0116)
     - P23: 286 router violations after pass 5 (P14: 1,971); taken up again, stopped by DRT-1231
     - 39,576
   * - P23c (p20_partition_density.rst)
     - gfi_partition, P23's placement; the tree stage with each clock gate kept at its nearest registers
     - global route
     - -0.94 (after the tree, placement parasitics), -19.0 (global-route stage report)
     - -0.21 (global-route stage report)
     - +18.0 (same, slow corner)
     - 0 after 16 extra iterations (3 congested edges after 15)
     - not run
     - 39,576
   * - P24 (p24_partition_current_rtl.rst)
     - gfi_partition, d648e63 (stream port's beat decision mended; register file headroom and held ECO regions in
       the settings)
     - global route
     - -6.2 (after the tree, placement parasitics), -998.1 (global-route stage report)
     - -331.5 (global-route stage report)
     - +23.0 at SS after the tree; -78.7 at FF after the repair on global routes
     - 0 after 23 extra iterations
     - not run
     - 39,576
   * - P25 (p25_partition_layer_shares.rst)
     - gfi_partition, 84915b7 (global routing leaves 25% of M2 and M3, 10% of M4 and none of M5 and M6 to the
       detailed router)
     - detailed route, stopped early in its eleventh pass
     - -4.4 (after the tree, placement parasitics), -1.0 (global-route stage report)
     - -0.004 (global-route stage report)
     - -11.5 at SS after the tree; +32.5 at SS and no endpoint below 0 at FF on the global routes
     - 0 after 2 extra iterations
     - 5,461 after pass 9 (stopped)
     - 39,576
   * - P25b (p25_partition_layer_shares.rst)
     - gfi_partition, 84915b7 with 25% of M2 to M4 and 10% of M5 and M6 left to the detailed router (the
       shares that the flow sets from the next commit), from P25's tree stage
     - detailed route, stopped in its twenty-third pass
     - -7.7 (global-route stage report)
     - -0.063 (global-route stage report)
     - +45.7 at SS and no endpoint below 0 at FF on the global routes
     - 0 after 5 extra iterations
     - 37 after pass 21 (stopped)
     - 39,576
   * - P26 (p26_partition_route.rst)
     - gfi_partition, P25b's global routes; the flow of a9ce2ff, then the detailed route ended after pass 40
       (route settings of 6476cb9), fill, ECO stage, final and views of the next commit (build folder p25b)
     - final, views and whole sign-off (SIGNOFF OPEN with the routing row; the first run, before that row,
       ended SIGNOFF FAIL on routing)
     - -27.8 (sign-off, SS; 22 endpoints)
     - -0.19 (sign-off)
     - func met at every corner; shift -13.0 at FF (7 endpoints from halo_req_in_addr)
     - 0 (P25b)
     - 13 router violations after pass 40 (sign-off routing check); sign-off DRC 0
     - 39,576
   * - T15 (t15_top_current_rtl.rst)
     - gfi_top, current RTL (a9ce2ff) on early views of P25b's tree stage through the detailed route; ECO stage,
       final and sign-off on P26's released views and GDS
     - final and whole sign-off (SIGNOFF OPEN)
     - -134.0 (sign-off, SS; -60.3 on the global routes, early views)
     - -3.81 (sign-off)
     - -78.4 at SS, -75.6 at FF (2,311 endpoints) in func (sign-off)
     - 0
     - 0 after pass 6; sign-off DRC 0 on 907 of 4,532 windows
     - 438,359
   * - T16 (t16_top_released_views.rst)
     - gfi_top, current RTL (be62d93) on P26's released views, from synthesis
     - global routing with its repair (not routed in detail)
     - -106.1 after the tree, -109.2 on the global routes (53 endpoints)
     - -1.27 after the tree, -1.56 on the global routes (the repair's endpoint TNS)
     - -128.2 after the tree's 2,822 hold buffers; +20.0 on the global routes after 1,336 more
     - 0
     - not run
     - 438,359
   * - B3 (b3_two_lanes.rst)
     - gfi_partition at LANES = 2, working tree on 0ce74b2
     - partition bench, every run of its list (10 of 10 pass; the broken case fails 10 of 10)
     - 
     - 
     - 
     - 
     - 
     - 
   * - D1 (d1_m4_line_end_check.rst)
     - own DRC deck for M4 spacing at line ends; the platform's gcd example and a broken case
     - not run on P26's or T15's GDS
     - 
     - 
     - 
     - 
     - 0 markers on gcd; 5 of 5 on the broken case
     - 
   * - P27 (p27_partition_rebuild.rst)
     - gfi_partition, current RTL on the flow of 0d81775, from synthesis in a clean build folder
     - final and views; sign-off drc alone (seed 4)
     - -27.8 after the ECO stage (flow report, SS; P26 the same)
     - -0.19 (flow report)
     - as P26
     - 0
     - 13 router violations after pass 40; line-end deck 1 marker (M4.S.2 at (114.755, 80.688)); sign-off drc
       FAIL on it
     - 39,576
   * - T17 (t17_top_rebuild.rst)
     - gfi_top, current RTL on the flow of 0d81775, as T15: early views of P27's tree stage through the
       detailed route, then ECO stage and final on P27's released views and GDS
     - final (no sign-off run)
     - -134.0 after the ECO stage (flow report; T15 the same)
     - -3.80 (flow report)
     - not read
     - 0
     - 0 router violations after pass 6; line-end deck 8 markers (P27's gap in each copy); sign-off drc not run
     - 438,359
   * - D2 (d2_line_end_check.rst)
     - line-end deck extended to M4 to M7 (0d81775); its broken case, then P27's and T17's GDS
     - broken case in CI, both levels' final GDS
     - 
     - 
     - 
     - 
     - 11 of 11 on the broken case; 1 on P27, 8 on T17
     - 
   * - P28 (p28_partition_mend.rst)
     - gfi_partition, current RTL from synthesis on the flow of 6f282ef (route mend stage)
     - final and whole sign-off (SIGNOFF FAIL on the two pending rows that the mend made stale; the rest as
       P26)
     - -27.8 (sign-off, SS; 22 endpoints)
     - -0.19 (sign-off)
     - func met at every corner; shift -12.7 at FF (7 endpoints)
     - 0 (as P27)
     - 13 router violations after pass 40, 0 after the mend; sign-off DRC and line-end deck 0
     - 39,576
