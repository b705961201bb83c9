=====================================================
T12: the top with a read pointer for each destination
=====================================================

T12 builds the top of commit 2a7b4fa (the stream distribution's pointer copies, on the flow of c04ae64) on
P14's released views (``build/gfi_partition/p14/views``, one corner a session, and P14's GDS). Synthesis to
placement ran through the Makefile at six threads (``make -o gfi_partition-views gfi_top-place REVISION=t12
NUM_CORES=6 PARTITION_VIEWS=... PARTITION_GDS=...``), then ``gfi_top-cts`` (the tree and the shift-mode hold
stage) at six threads, and global routing with its repair as the ORFS step ``do-5_1_grt``. No later stage was
run: the top is to be routed on the partition's next released views.

The change
==========

In T10 each input stage's read pointer selected all 256 bits of the head entry for both of its partitions and
the next stage, and the partition reads the beat's kind and site for its ready in the offered cycle. Each
destination now has a copy of the pointer that toggles with it, selecting the whole beat beside that
destination, and the header bits 255:242 of each partition's select have a copy of their own; the pointer
itself keeps the route and the next stage. The top bench passed (13 of 13, ``FIGURE link_cycles 1539``).

Figures
=======

.. code-block:: text

   synthesis:          41,713 cells with the eight partitions (T10: 36,619)
   placement repair:   [INFO RSZ-0034] Found 4242 slew violations.   [INFO RSZ-0038] Inserted 14986 buffers in 4242 nets.
   tree stage:         [INFO FLW-0240] slow corner: partition clock latency 259.4 to 433.0 ps, balanced to 346.2 ps
                       [INFO FLW-0244] slow corner: core registers 694.2 ps, fabric registers 692.2 ps
                       [INFO FLW-0246] fabric clock root delayed by 28 buffers
                       [INFO RSZ-0032] Inserted 1788 hold buffers.
   shift-mode hold:    worst slack min -227.05 before, 865 buffers, worst slack min 20.01 after
   global routing:     overflow 0, 17.38% of the resources, 1,901,554 um
   repair on the global routes: 639 slew violations, 1,086 buffers (1,288 s);
                       163 setup endpoints, 16 worked on, 42 buffers, 481 resized (463 of them thresholds),
                       -57.3 ps on 6 endpoints after it; 1,564 hold endpoints

.. list-table::
   :header-rows: 1

   * - figure
     - T10 (one pointer, P14's early views)
     - T12 (a pointer a destination, P14's released views)
   * - buffers of the placement repair
     - 20,052
     - 14,986
   * - ``make report-stage`` on ``3_place.odb`` (ideal clocks, slow corner)
     - -626.4 ps, TNS -101.23 ns, 862 failing flop inputs
     - -214.7 ps, TNS -1.55 ns, 42 failing flop inputs
   * - ``make report-stage`` on ``4_cts.odb`` (placement parasitics, propagated clocks)
     - not run
     - -244.4 ps, TNS -0.95 ns, hold +12.2 ps
   * - repair on the global routes, setup
     - -204.5 ps, TNS -51.01 ns (stage report after the whole repair)
     - -57.3 ps on 6 endpoints, endpoint TNS -0.14 ns (the repair's own figure, before hold repair)

After the tree, no stream input of a partition is among the failing endpoints. The worst setup path left runs
the other way, from partition 6's ``stream_out_valid`` to the main register's clock gate of output node 2:

.. code-block:: text

   346.0 ^ u_partition_6/core_clk (gfi_partition)
   597.6  943.6 v u_partition_6/stream_out_valid (gfi_partition)
   ...
   1   48.3  471.5  187.7 1382.9 ^ _59023_/Y (AOI21x1_ASAP7_75t_SL)
             740.1  195.4 1578.4 ^ u_stream_dist.g_out[2].u_main_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
   required 1334.0 (gate clock at 502.8 ps, setup 66.8 ps)        slack -244.4

The partition's view gives ``stream_out_valid`` 597.6 ps after its clock pin, and the grant ends in an
AOI21x1 driving 48.3 fF of wire to the gate; the repair on the global routes took this path to -57.3 ps. The
clock gates of the output nodes are clocked about 190 ps before the partitions' registers (502.8 against
694.2 ps), which costs this path that much.

The hold repair on the global routes began with 1,564 endpoints and had added 1,268 buffers, with its worst
endpoint (a crossbar response register's scan input) held at -18.1 ps, when it was stopped to leave the
machine's memory to a CI run; no database of it was written. T12 is not routed further: the top is to be
built on P15's released views (run T13, from T12's placement).

The top after the tree stage (``runs/pictures/t12_gfi_top_cts.png``; the spine between the two rows of
partitions holds the top's cells):

.. image:: pictures/t12_gfi_top_cts.png

T13: the tree and global routes on P15's views
==============================================

T13 takes T12's placement (copied into a folder of its own) and runs the tree stage, the shift-mode hold stage
and global routing with its whole repair on P15's released views, as ORFS steps at six threads. The views'
LEF is P14's, and their port timing gave the same tree: the stage report after the tree read -244.4 ps as in
T12, and the shift-mode hold stage again added 865 buffers (-227.1 to +20.0 ps).

.. code-block:: text

   global routing:     overflow 0, 17.38% of the resources, 1,901,549 um
   repair on the global routes: 1,086 slew buffers; setup -57.3 ps on 11 endpoints after its own repair;
                       [INFO RSZ-0032] Inserted 2016 hold buffers.   (1,563 endpoints, to +20.0 ps)
   make report-stage on 5_1_grt.odb (global-route parasitics, slow corner):
   worst slack max -61.59   tns max -211.44   worst slack min 10.85
   setup endpoints clock gate ENA      4  worst  -61.6 ps  u_stream_dist.g_out[2].u_main_gate.u_icg/ENA <- u_partition_6/stream_out_valid
   setup endpoints flop D             16  worst  -13.5 ps  u_partition_1/stream_in_valid <- u_stream_dist.g_in[1].read_pointer$_SDFFE_PN0P_/QN
   u_stream_dist.g_in[1].u_entry1_gate.u_icg/ENA    -27.66 (VIOLATED)
   scan_out[7] (output)                  909.00  895.67   13.33 (MET)

Against T10 on its global routes (-204.5 ps, TNS -51.01 ns), the top now misses by -61.6 ps on 20 endpoints
(TNS -0.21 ns), and the fabric chain's scan output meets by 13.3 ps (T10: -21.5 ps). What is left:

- the output nodes' main clock gates, whose enables come from a partition's ``stream_out_valid`` (597.6 ps
  after the partition's clock pin in its view) while the gates are clocked about 190 ps before the partitions'
  registers;
- the input stages' entry clock gates, whose enables follow the previous stage's route through its read pointer;
- a partition's ``stream_in_valid``, which the read pointer still selects (the route), -13.5 ps.

The last could take the header pointer copy, as the header bits do. T13 is not routed in detail.

T13: detailed route, ECO stage, final and sign-off
==================================================

The detailed route ran from T13's global routes as ORFS's own step at eight threads (with, for its first
two and a half hours, P17's ECO and patch-route trials beside it), then the fill step, the flow's ECO stage
(``eco.tcl``) and the final stage with P15's GDS (``PARTITION_GDS``):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.      Number of violations = 22153.
   [INFO DRT-0195] Start 1st optimization iteration.      Number of violations = 3540.
   [INFO DRT-0195] Start 2nd optimization iteration.      Number of violations = 2131.
   [INFO DRT-0195] Start 3rd optimization iteration.      Number of violations = 29.
   [INFO DRT-0195] Start 4th guides tiles iteration.      Number of violations = 2.
   [INFO DRT-0195] Start 5th guides tiles iteration.      Number of violations = 2.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.    Number of violations = 0.
   Total wire length = 1781805 um.   Total number of vias = 770476.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 3:16:42 ... Peak memory: 18975264KB.

T6's route took 86 minutes to the same end; this one met seven times as many violations in its first pass
(22,153) and took 3 h 17 min. Where the first pass's violations lay was not read.

The ECO stage found 34 endpoints over on its own extraction and swapped five cells:

.. code-block:: text

   worst slack max -67.35   worst slack min -19.59   tns max -286.91
   [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
   worst slack max -67.35   worst slack min -19.59   tns max -103.44

The final stage's report (21 minutes, 6.9 GB) gives the same -67.35 ps, at an output node's main clock gate
whose enable comes from partition 6's ``stream_out_valid``, the path that global routing had shown
(-61.6 ps). The gate's clock arrives 498.7 ps after the clock pin (the capture edge at 1,407.7 ps, through a
chain of 16 balance buffers), about 195 ps before the partitions' registers, and the view gives the enable
597.6 ps after the partition's clock pin. Hold at FF is
-20.0 ps at an input stage's entry registers (``u_stream_dist.g_in[0].entry0_data[253]``), whose entry gate
clocks them at 451.2 ps.

The flow's own IR report (the platform's supply points, the top's cells alone, 89.1 mW at SS) gives on VDD
an average drop of 3.49 mV but a worst of 370 mV (58.8%), and on VSS 2.3 mV and 23.4 mV (3.7%). The
worst VDD node was not located; sign-off's IR check feeds the bumps.

The picture after the final stage is ``runs/pictures/t13_gfi_top_final.png``.

Sign-off of T13
---------------

For time, the sign-off ran as two ``--only`` runs side by side on the final database, with P15's views and
GDS (``-D revision=t13 -D partition_views=build/gfi_partition/p15/views -D partition_gds=...``; the
configuration now names the partition's GDS as a variable):

- every check but the function checks that CI runs (bench, coverage, mutants) and the decks, at six jobs with
  ``--record`` (47 minutes);
- ``--only drc,lvs`` at three jobs.

.. code-block:: text

   SIGNOFF FAIL gfi_top-t13 (not signed off): 16 passed; failed: crossings, macros, goals; open: ir, slack,
     clocks, electrical, levels; not applicable: antenna, record; not run: bench, coverage, mutants, frozen,
     drc, lvs, rebuilt, faults
   figures: synth_cells=41705 ... cell_area_um2=11316 wire_length_um=1.7818e+06 power_mw=643.45
     setup_slack_ns=-0.067345 hold_slack_ns=-0.063703 timed_endpoints=48598

Lock, size, design, structure, equiv, placement, rtl, grid, parasitics, power (643.4 mW at TT on the workload,
an estimate, each partition counted with P15's 79.2 mW), gatesim, exceptions, constrained, sdc, corners and
routing passed; LVS passed in the second run (the GDS's metal traced to the cells' pins; the kit has no LVS
deck). The three failures:

- crossings: the entry for the drop count named ``u_stream_dist.drop_binary[7]``, since T6's synthesis had
  shared the Gray count's top bit with the binary count; this synthesis keeps ``drop_gray[7]`` as a register
  of its own, and the pattern matched nothing. The entry now names the Gray count alone, and
  ``--only crossings`` on T13 passed (10 of 10).
- macros: the pending row for T6's early LEF was no longer needed (the LEF is the released one), and is
  removed.
- goals: ``link_cycles_times_lanes`` needs the bench's figure, and the bench was left out of this run.

Open:

.. code-block:: text

   fail setup/func/SS: -0.067345 ns, u_partition_6/stream_out_valid to u_stream_dist.g_out[2].u_main_gate.u_icg/ENA;
        3 of 23766 endpoints miss, by 0.1034 ns in all
   fail hold/func/SS: -0.014488 ns, u_stream_dist.g_in[3].entry1_data[2]$_DFF_P_/QN to
        u_halo_xbar.g_output[6].rsp_port[109]$_DFF_P_/SI; 3 of 23611 endpoints miss
   fail hold/func/FF: -0.010977 ns, u_sequencer_stages.g_column[0].drop_return[0]$_DFF_P_/QN to
        u_stream_dist.g_in[0].entry0_data[233]$_DFF_P_/SI; 5 of 23611 endpoints miss
   fail hold/shift/SS: -0.063703 ns, u_fabric_to_core.answer_reject$_SDFFE_PN0P_/QN to
        u_fabric_to_core.u_answer_sync.sync_meta[1]$_DFF_PN0_/D; 17 of 23764 endpoints miss
   fail hold/shift/FF: -0.032372 ns, scan_in[124] to u_partition_7/scan_in[4]; 18 of 23764 endpoints miss
   fail removal/shift/FF: -0.000913 ns, core_rst_n to u_reset_sync.u_core_sync.sync_meta$_DFF_PN0_/RESETN
   fail slew/func/SS: 54 pins over; worst u_halo_xbar.g_input[1].rsp_main[8]$_DFF_P_/D 0.3864 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst test_mode_chain43994/A 0.3378 ns
   fail slew/func/TT (clocks): 130.99 ps (at most 60), u_sequencer_stages.g_column[1].rst_n$_DFF_P_/CLK;
        28 of 10135 pins over
   fail drop/VDD: 5.782 % (at most 1.5), 40.5 mV at u_partition_4 (140.589, 346.323)
   fail drop/VSS: 5.7047 % (at most 1.5), 39.9 mV at u_partition_0 (140.589, 86.913)
   fail gfi_partition: build/signoff/gfi_partition-p15/report.json says OPEN   (levels)

Against T6 (P9's views, before the slew limit and the pointer copies), setup went from -237.3 ps on 623
endpoints to -67.3 ps on 3, functional hold from -72.0 to -14.5 ps, shift hold from -293.0 to -63.7 ps, slew
misses from 1,434 pins to 55, and the static drop on the grid of commit f579fd5 from 28.1% to 5.8%. The
SLVT share of the top's cells is 4.5% (``make slvt_share`` on T13: 3,196 of 70,491).

Where the drop is: the run's ``ir/VDD.voltage.csv`` (one row per cell supply terminal, at TT's 0.70 V) puts
the eight lowest nodes at the partitions' own supply terminals, one in the middle of each partition, where
the analysis draws each partition's whole current (about 113 mA at 79.2 mW):

.. code-block:: text

   u_partition_4  VDD  140.589  346.323  0.659526      u_partition_0  VDD  140.589   84.597  0.660149
   u_partition_6  VDD  637.389  346.323  0.660293      u_partition_2  VDD  637.389   84.597  0.660381
   (partitions 1, 3, 5 and 7: 0.666 to 0.667 V)
   worst top cell: wire47404  VDD  861.894  257.580  0.683295   (16.7 mV, 2.4%)
   median drop over the top's cells: 1.4 mV

So the top's own cells would still miss 1.5% by 6 mV at one wire buffer, and the figure of 5.8% is set by
drawing each partition's current at one point. In the layout each partition takes its current through its M6
straps over its whole area; an analysis that spreads it so was not run.

Own checks on T13
-----------------

``make flat_timing`` with T13's and P15's final netlists and SPEFs (``flat_inputs`` given on the command
line; a first attempt lost its fast func session to the out-of-memory killer beside the sign-off and was run
again):

.. code-block:: text

   corner mode   setup WNS (ns)  setup TNS (ns)  hold worst (ns)
   slow   func           -0.172        -100.245           -0.015
   slow   shift           6.435           0.000           -0.064
   fast   func            0.111           0.000           -0.022
   fast   shift           6.719           0.000           -0.014
   worst setup paths across a partition edge, slow func:
     -81.6 ps u_partition_6/u_stream.out_valid$_SDFFE_PN0P_/QN to u_stream_dist.g_out[2].u_main_gate.u_icg/ENA
     -42.2 ps scan_in[18] to u_partition_0/grid_port[1]$_DFF_P_/SI, across u_partition_0/scan_in[10]
     -28.8 ps u_stream_dist.g_in[1].read_pointer$_SDFFE_PN0P_/QN to u_partition_1/u_stream.u_main_gate.u_icg_copy10/ENA
   worst hold paths across a partition edge, fast func:
     -11.9 ps u_sequencer_stages.g_column[0].c1[15]$_DFF_P_/QN to u_partition_4/c1_port[15]$_DFF_P_/D

The flat setup at SS is the partition's own miss (P15: -172.3 ps in each copy). Across the partition edges
the flat run reads the output-node gate path 14 ps worse than sign-off on the views (-81.6 against -67.3 ps),
and shows two paths that the views hide: a scan input into partition 0 (-42.2 ps) and the read pointer into
partition 1's stream clock-gate copies (-28.8 ps), the last being the path the header pointer copy could take.

``make insertion_skew`` on that run:

.. code-block:: text

   slow: insertion up to 763.2 ps (at most 595), skew across the partitions 198.1 ps (at most 100)
   fast: insertion up to 564.4 ps (at most 595), skew across the partitions 171.8 ps (at most 100)
     u_partition_6   10548    596.0    660.9    763.2      (slow: min, mean, max ps)
     gfi_top          9914    580.5    633.6    671.7

Each partition spreads about 167 ps at SS from its earliest matrix element leaves to its momentum SRAM's
clock pin, which sets both the skew and, with the top's 573 ps or so to a partition's clock pin, the insertion.

The decks
---------

``--only drc,lvs`` passed LVS after 36 minutes. The DRC deck ran on its windows at three jobs and had
written 88 of 907 window reports when it was stopped, 77 minutes after the run began, to leave the machine to
a CI run; T13 has no DRC verdict. The window reports hold the same rule names as P15's, whose DRC check passed
(the check's own reading of them was not reproduced here), and ``V7.M8.AUX.2`` on the top's M8 straps.

Whole sign-off of T13
---------------------

The whole run, every check in one run, on T13's final database with P15's views and GDS:
``signoff run signoff/gfi_top.toml -D revision=t13 -D partition_views=build/gfi_partition/p15/views -D
partition_gds=build/gfi_partition/p15/results/6_final.gds -j 12 --record --out
build/signoff/gfi_top-t13-whole`` (6,800 s, beside the partition's placement trials P20 to P23 at three or
four threads each).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6800 s
           note: the deck ran on 907 of the die's 4532 windows; --seed draws others
           note: 435289 markers lie in 19 rules that stock blocks break too, and are not judged
   SIGNOFF OPEN gfi_top-t13 (not signed off): 23 passed; open: mutants, ir, slack, clocks, electrical, levels;
     not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_link_cycles=1539 bench_lanes=1 synth_cells=41705 die_area_um2=4.4229e+05
     core_area_um2=4.3836e+05 cell_area_um2=11316 wire_length_um=1.7818e+06 power_mw=643.45 period_ns=0.909
     setup_slack_ns=-0.067345 hold_slack_ns=-0.063703 timed_endpoints=48598 exceptions=13
     excepted_endpoints=754 ...

So the top's current RTL has a whole run on record, with a DRC verdict. Every failure is on the pending
list, with the figures of the two ``--only`` runs above: setup -67.3 ps at SS on three endpoints, hold -14.5
ps (SS), -8.4 ps (TT) and -11.0 ps (FF) in func and -63.7 ps (SS), -15.3 ps (TT) and -32.4 ps (FF) in
shift, removal -0.9 ps (FF, shift), 54 pins over the slew limit at SS, clock slew 131.0 ps at TT on 28
pins, static drop 5.78% (VDD) and 5.70% (VSS), mutants 24 of 30, and the levels check (P15 is open). The
bench, coverage (3 of 3), crossings (10 of 10) and the goal (1,539 cycles a link) passed. The mutants' six
survivors were not tried for equivalence: the kernel ended the proofs' yosys for memory (``yosys exited
with -9``; the kernel's log names yosys.bin at 16.9 GB), while the trials' probes ran beside it. The
survivors are the six of the mutant survivor record. ``--record`` added the bench's figures to T13's rows
of ``runs/signoff.csv``.
