===========================================================================
P25 and P25b: the partition's current RTL with global routing's layer shares
===========================================================================

P25 is the partition's current RTL from synthesis, with global routing leaving 25% of M2 and M3, 10% of M4 and
none of M5 and M6 to the detailed router (``GRT_LAYER_ADJUSTMENTS``, commit 84915b7), where the platform leaves
25% of every layer. Every stage ran through the Makefile's targets at twelve threads (``make gfi_partition-grt``,
then ``make gfi_partition-route``, ``REVISION=p25 NUM_CORES=12``). Its detailed route did not converge, and was
stopped. P25b took P25's tree stage and routed it again, leaving 25% of M2 to M4 and 10% of M5 and M6 to the
detailed router, the shares that the flow now sets.

Why the layer shares changed
============================

Run P24 (same flow but the platform's shares) read -42.3 ps hold at FF on a fresh global route of its tree
stage before any repair, and its repair on the global routes spent 87 minutes on hold. The register tree's
leaves west of the first link bank came 40 to 60 ps later at FF than on placement parasitics. Tracing the tree
upwards on both parasitics (probe, not committed) put the lag on a few trunk nets near the bank, not on the
leaves; at SS:

.. list-table::
   :header-rows: 1

   * - net (pins, half perimeter)
     - arrival change at its load, placement to global route
   * - ``clknet_1_1_0_core_clk_regs`` (3, 54.4 um)
     - +22.3 to +25.3 ps (the common part)
   * - ``clknet_2_2_0_core_clk_regs`` (3, 62.2 um)
     - +25.3 to +61.0 ps at ``clkbuf_3_4_0``
   * - ``clknet_5_22_0_core_clk_regs`` (10, 71.8 um)
     - +40.1 to +85.3 ps at ``clkbuf_leaf_284``

The route guides of ``clknet_2_2_0_core_clk_regs`` run from its load west of the bank at (129.5, 51.3) um down
M5 to the core's south edge, east on M4 in the 2 um below the bank, and up M5 in the write-back bay to its
driver at (151.6, 71.0) um: about 185 um of guides for a three-pin net of 62 um half perimeter. The SRAMs block
M1 to M4, so over a bank M6 is the only horizontal layer: the route counted one to six M6 guides a gcell row
across x = 142 um between y = 40 and 75 um, and no M6 guide of this net crossed the bank. The guide counts
against each gcell's capacity were not read.

Fresh global routes of P24's tree stage with other shares (probe ``grt_adj``, four threads each, clock nets on
M4 to M6, 30 congestion iterations at most; setup at SS and hold at FF before any repair):

.. list-table::
   :header-rows: 1

   * - share left to the detailed router
     - setup
     - TNS
     - hold
     - wire
     - extra iterations
     - clock arrival change at FF, least to most
   * - 25% on M2 to M6 (the platform's)
     - -405.2 ps
     - -113.9 ns
     - -42.3 ps
     - 1,343,676 um
     - 23
     - -6.8 to +59.6 ps
   * - 25% on M2 to M4, 10% on M5 and M6 (run P25b, the flow's shares now)
     - -164.5 ps
     - -31.8 ns
     - -11.0 ps
     - 1,276,215 um
     - 11
     - -22.7 to +18.7 ps
   * - 25% on M2 and M3, 10% on M4 to M6
     - -119.0 ps
     - -23.3 ns
     - -13.0 ps
     - 1,261,549 um
     - 7
     - -20.0 to +18.5 ps
   * - 30% on M2 and M3, 10% on M4 to M6
     - -125.7 ps
     - -27.5 ns
     - -23.0 ps
     - 1,272,523 um
     - 9
     - not read
   * - 25% on M2 and M3, none on M4 to M6
     - -68.9 ps
     - -19.3 ns
     - -6.6 ps
     - 1,243,948 um
     - 2
     - -24.4 to +16.2 ps
   * - 25% on M2 and M3, 10% on M4, none on M5 and M6 (run P25)
     - -92.7 ps
     - -18.6 ns
     - -6.2 ps
     - 1,248,662 um
     - 3
     - -22.6 to +19.3 ps

P25 took the last row, which kept the platform's share on M2 and M3, where the cells' pins are reached, and a
tenth of M4, which carries the SRAMs' pins; M5 and M6 were a quarter full in every trial. Its detailed route did
not converge (below), and P25b took the second row, which keeps the platform's share on M2 to M4.

Synthesis
=========

The partition's RTL changed after P24's synthesis (commit d648e63) only in the staple engine, which now declares
three decode wires before their first use. Synthesis of the current RTL gave 68,444 cells and 19,170 um2
(macros included) against P24's 70,980 cells and 19,423 um2, so P25 starts from synthesis rather than from P24's
tree stage. The two netlists were not compared for equivalence.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2 min
     - 68,444 cells, 19,170 um2
   * - floorplan and global placement
     - 12 min
     - floorplan check (``make check-floorplan REVISION=p25``) passed: 16 chains of 658 or 659 flops, 10,543
       scan flops, register file headroom 13% full, ECO regions 16% and 2% full, hold-buffer strips 4 to 14%
   * - resize and detailed placement
     - 5 min
     -
   * - tree stage
     - 12 min
     - setup -4.4 ps (TNS -0.013 ns), hold -11.5 ps at SS, placement parasitics; 4 clock pins over 60 ps at SS
       (worst 80.8 ps); its hold repair at FF ended at -21.2 ps against its 40 ps margin (``RSZ-0064``);
       23,427 um2 with the macros
   * - global route and its repair
     - 13 min
     - no overflow after 2 extra iterations, 1,232,231 um; setup -1.0 ps (TNS -3.75 ps, 7 endpoints) and hold
       +32.5 ps at SS, no endpoint below 0 ps hold at FF (probe); clock pins over 60 ps at SS: 5 of 10,550
       (worst 100.1 ps, ``u_engine.load_source[12]``); 24,762 um2 with the macros

The placement and tree stages ran beside a CI dry run. Times are wall clock.

The repair on the global routes: ``repair_design`` put in 372 buffers on 187 nets (210 slew violations), the
setup repair took the failing endpoints to +0.24 ps with 145 buffers, and the hold repair found 205 endpoints
below its 20 ps margin at FF and met it (+20.1 ps) with 257 buffers, where P24's found 2,006 (worst -131.2 ps)
and stopped at -78.7 ps after 87 minutes. The ECO regions read 15.5% and 1.4% full after the stage's
legalization (15 cells moved out).

Clock arrivals at FF from the tree stage's placement parasitics to the global-route stage's routes moved by
-19.0 to +15.1 ps (median +0.6 ps); the range of arrivals went from 173.1 to 230.7 ps to 171.6 to 229.9 ps
(P24, tree stage to a fresh global route: -6.8 to +59.6 ps, range 178.4 to 265.2 ps).

Layout of the global-route stage: ``runs/pictures/p25_gfi_partition_grt.png``.

Detailed route
==============

The flow's detailed route (``make gfi_partition-route``, twelve threads, the machine to itself) started from the
global-route stage's database at 01:35 and was stopped by hand early in its eleventh pass (pass 10), at 03:20,
since it was not converging: each pass took off about a tenth of what was left. Violations after each pass
(pass times in minutes; peak memory 37.0 GB), with run P23's (RTL of bb0d494, the platform's shares, stopped
after its fifth pass for a saved database):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - P25
     - 65,440
     - 36,957
     - 38,588
     - 16,411
     - 10,888
     - 8,987
     - 7,557
     - 6,814
     - 6,107
     - 5,461
   * - minutes
     - 13.8
     - 16.0
     - 12.9
     - 10.4
     - 7.7
     - 8.3
     - 7.4
     - 7.3
     - 8.0
     - 9.7
   * - P23
     - 58,046
     - 22,316
     - 20,730
     - 2,420
     - 673
     - 286
     -
     -
     -
     -

After the fifth pass (the router's own report, ``5_route_drc.rpt-5``) the 8,987 violations were 2,561 on M3,
2,500 on M2, 2,225 on M4, 786 on M5, 417 on V3 and 262 on V4; by kind 4,053 end-of-line keep-outs, 2,381
shorts, 912 end-of-line spacings, 803 metal spacings and 671 cut spacings. They lie in the engine between the
register file and the link banks: in 20 um bins, x 100 to 120, y 120 to 140 um held 1,848, and the bins of x 80
to 160, y 80 to 160 um nearly all the rest. P23's 286 after its fifth pass were 171 on M2, 54 on M3 and 34 on M4,
in x 60 to 120, y 80 to 140 um. P25's excess on M4 and M5 suggests that global routing, with a tenth of M4 and
none of M5 held back, put more wire there than the router could place around the engine's via stacks; but the
layer shares are not the only difference from P23 (RTL, netlist, held ECO regions).

No routed database exists for P25: no ECO, final stage, views or sign-off.

P25b: the platform's share on M2 to M4
======================================

P25b started from P25's tree stage (its saved stages copied to a folder of their own) and ran the flow's
global-route stage and detailed route as ORFS targets at twelve threads, with this configuration and
``GRT_LAYER_ADJUSTMENTS="M2-M4 0.25 M5-M6 0.10"`` on the command line (``do-5_1_grt do-5_2_route``); the flow
now sets those shares itself.

Global route and its repair (16 minutes): no overflow after 5 extra iterations, 1,248,857 um. ``repair_design``
put in 455 buffers on 229 nets (250 slew violations); the setup repair ended at +0.08 ps with 148 buffers; the
hold repair found 200 endpoints below its 20 ps margin at FF and met it with 259 buffers. The stage's report
(``report_stage.tcl`` on its database, slow corner): setup -7.7 ps (TNS -0.063 ns; 18 register inputs, worst a
matrix element from the momentum SRAM's read data, and 6 from the halo request ports), hold +45.7 ps; no endpoint
below 0 ps hold at FF (probe); 5 clock pins over 60 ps at SS, worst 98.5 ps at ``u_engine.load_source[12]``,
a register on a level-5 trunk net of the register tree (15 pins in 43.7 x 43.2 um, one BUFx8); 24,772 um2 with
the macros; ECO regions 15.5% and 1.4% full (16 cells moved out). Clock arrivals at FF moved by -21.0 to +12.8
ps from the tree stage's placement parasitics (median -2.2 ps).

P25b's detailed route (the flow's, twelve threads, the machine to itself but for short probes at two threads)
started at 03:37 and was stopped by hand in its twenty-third pass, at 05:55; it had come down to 37
violations, the same after its last two passes. Violations after each pass (minutes a pass, read from the
router's own lines; peak memory 36.9 GB):

.. list-table::
   :header-rows: 1

   * - pass
     - P25b
     - minutes
     - P25
     - P23
   * - 0
     - 55,753
     - 15.7
     - 65,440
     - 58,046
   * - 1
     - 23,679
     - 19.3
     - 36,957
     - 22,316
   * - 2
     - 23,525
     - 14.0
     - 38,588
     - 20,730
   * - 3
     - 5,378
     - 9.2
     - 16,411
     - 2,420
   * - 4
     - 2,544
     - 4.3
     - 10,888
     - 673
   * - 5
     - 1,769
     - 3.2
     - 8,987
     - 286
   * - 6
     - 1,288
     - 2.8
     - 7,557
     -
   * - 7
     - 1,065
     - 2.6
     - 6,814
     -
   * - 8
     - 856
     - 3.0
     - 6,107
     -
   * - 9
     - 685
     - 4.0
     - 5,461
     -
   * - 10
     - 402
     - 3.5
     -
     -
   * - 11
     - 287
     - 4.6
     -
     -
   * - 12
     - 159
     - 2.9
     -
     -
   * - 13
     - 155
     - 4.6
     -
     -
   * - 14
     - 142
     - 5.7
     -
     -
   * - 15
     - 134
     - 11.3
     -
     -
   * - 16
     - 114
     - 7.6
     -
     -
   * - 17
     - 114
     - 6.1
     -
     -
   * - 18
     - 44
     - 6.4
     -
     -
   * - 19
     - 38
     - 1.1
     -
     -
   * - 20
     - 37
     - 0.7
     -
     -
   * - 21
     - 37
     - 0.7
     -
     -

The router's report after pass 10 (``5_route_drc.rpt-10``) placed 402 violations: 160 on M2, 100 on M3,
72 on M4, 33 on M5; 190 end-of-line keep-outs, 82 shorts; 195 of them in x 100 to 120, y 120 to 140 um, and
nearly all the rest in x 100 to 140, y 60 to 160 um, the engine south and east of the register file's blocked
rectangle. After the fifth pass that bin held 574 of 1,769 in P25b and 1,848 of 8,987 in P25, so the crowding
there is the placement's, whatever the layer shares. After pass 20 (``5_route_drc.rpt-20``) the 37 left were
23 on M2, 7 on M3, 5 on M4, one on M5 and one on V4 (18 end-of-line keep-outs, 7 metal spacings, 6 shorts),
21 of them in x 100 to 120, y 120 to 140 um and 12 in x 100 to 120, y 80 to 100 um.

No routed database exists for P25b either, since the stopped route wrote none: no ECO, final stage, views or
sign-off. The route of its global routes through the flow's whole schedule took 138 minutes to this point.
