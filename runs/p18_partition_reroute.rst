==============================================================================
P18: hold delay cells on P17's repair, and a detailed route of the whole partition
==============================================================================

P18 takes P17's legalized buffering ECO (``5_4_eco_placed.odb``: 1,321 new or resized cells on P15's swapped
routes, commit bb0d494 for the partition's RTL) and adds hold delay cells. It then tries two detailed routes:
the flow's own route of the whole partition, with every signal wire taken off and the guides kept, and the
patch route of P17's scripts with every other wire held. Both were stopped before they converged. The
scripts are those of commits 97f3d61, 998b87b and af59ed4; ``ECO_REROUTE=1 make gfi_partition-final`` puts the
first chain ahead of the final stage, but that target has not itself been run (P18's steps were run as
separate ORFS commands with the same settings, each listed below).

Hold delay cells
================

P17's repair left hold at -18.6 ps on the momentum SRAM's write data: the register file's branch and the
setup-critical branch from the control meet in one AO21 ahead of the SRAM pin, and a hold buffer at the pin,
where ``repair_timing`` puts it, costs setup as much as it gives. ``flow/scripts/eco_hold_delay.tcl`` walks
each path under the hold target back from its endpoint and puts a delay cell ahead of the first standard-cell
input whose own setup slack at SS can carry it (the SRAM pin itself is passed over), for up to four rounds.
Parasitics are the extraction from before the ECO for nets that kept their wires and placement estimates for
the rest. Settings: target +10 ps at FF, 15 ps of setup kept at SS, HB4xp67 (the cell that the flow's own
hold repair already uses here) counted at 30 ps (FF) and 80 ps (SS); four threads.

.. code-block:: text

   [INFO FLW-0341] before the hold ECO
   worst slack max -36.11   worst slack min -18.56   tns max -422.87
   [INFO FLW-0342] round 1: 15 endpoints under the hold target
   [INFO FLW-0344] momentum_stage.u_macro/wd_in[113]: hold -18.6 ps, 1 cell(s) ahead of _089208_/A1 (setup 140.7 ps)
   ...
   [INFO FLW-0342] round 4: 2 endpoints under the hold target
   [INFO FLW-0344] momentum_stage.u_macro/wd_in[96]: hold -7.8 ps, 1 cell(s) ahead of _067517_/A2 (setup 460.1 ps)
   [INFO FLW-0345] 21 delay cells added; 0 endpoints left to the next layout
   [INFO FLW-0346] after the legalization, the new nets estimated from placement
   worst slack max -36.11   worst slack min 1.24   tns max -422.87

Twenty-one cells (largest move 1.0 um in legalization) take hold from -18.6 to +1.2 ps on these parasitics,
and leave setup where it was. The write-data bit 96 needed four cells in four rounds, each on another input
of its mux tree, since its branches arrive within a few picoseconds of each other.

Two earlier trials of the script on the same database were discarded, and the script changed after each:

- The first read the path's pins in the wrong order and stopped with a crash when it asked for setup slack
  while it still held the hold paths (the timer invalidates them); it now reads every path's pins first.
- The second put five cells at the SRAM pins themselves, placed at the SRAM's origin, and setup fell to
  -558.2 ps before legalization and to -50.0 ps after it (one HB4xp67 cost 130 ps at SS driving the pin and
  its wire). An SRAM pin is now passed over, and a cell is placed at its load pin.

The script was run once more after its legalization became a shared procedure (``eco_legalize.tcl``) and its
load went through ``eco_load.tcl``, on a copy of the same database: it chose the same 21 cells with the same
figures.

The setup figure of this view (-36.1 ps) is not that of P17's own repair session (+3.1 ps): here the nets that
the ECO changed are read with the pre-ECO extraction wherever their names survive, which puts old wires on
new pin sets (STA-1651 warnings), while the repair session estimated them afresh.

Detailed route of the whole partition
=====================================

``flow/scripts/eco_reroute_prep.tcl`` took the wires off all 84,710 signal nets that had them, checked that
every net with two or more pins keeps a guide, and wrote ``5_1_grt.odb``; then the flow's own
``do-5_2_route do-5_3_fillcell do-5_route`` ran at twelve threads, as P14's route did. For the first hour and
a half two-thread sessions of the top's ECO trial (T14) ran beside it.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3 (at 30%)
   * - violations
     - 191,677
     - 134,041
     - 132,965
     - 128,361
   * - minutes
     - 46
     - 32
     - 34
     - 25 so far
   * - P14's route from its fresh global routes
     - 62,740
     - 25,547
     - 24,297
     - 5,111 (whole pass)

The route peaked at 40.6 GB. Its first pass met three times P14's violations, and where P14's third pass had
cut them to a fifth, this one had cut them by 4% at 30% of the pass. At that pace it could not end within the
session, so it was stopped after 2 h 31 min. Which violations it met was not read: the router writes its
report every fifth pass. The cause of the difference from P14 is not known. What the two routes share is the
placement and the tree; what differs is 1,342 new or resized cells in the engine and the guides, which for the
3,027 nets that the ECO touched come from incremental global routes run while every other net kept its wires.

The patch route
===============

The same database then went to the patch route of P17's scripts (the ECO's nets routed with every other wire
held as special nets), this time with the machine to itself and twelve threads. Its steps ran in a folder of
their own (``build/gfi_partition/p18p``, with P18's ``5_4_eco_hold.odb`` as its ``5_4_eco_placed.odb``):
the prep listed 10,992 nets without wires, all with guides, and the restore from P15's final DEF gave 7,965 of
them their old wires back, leaving 3,027 nets to route (P17's 2,991 and the 36 that the delay cells touch).

The first patch route (twelve threads) ended its first pass after 13.4 minutes with 28,246 violations
(31.5 GB at its peak), most of them shorts and end-of-line keep-outs on M2 to M4, and had put 3,658 um of
patch wires on M7 and 4,381 um on M8, above the partition's top routing layer (M6). The scratch design is read
from DEF, which carries no routing layers, so the router took every layer; P17's three patch routes had the
same fault. That route was stopped in its second pass. ``eco_route_args.tcl`` now sets the flow's signal
layers (``set_routing_layers -signal M2-M6``, as the flow's floorplan stage does); a first try with the
router's own layer options stopped at once, since they are deprecated (DRT-0509).

With the layers set, the patch route (twelve threads, alone on the machine, 32.0 GB at its peak) went:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
   * - violations
     - 34,554
     - 20,293
     - 18,565
     - 15,040
   * - minutes
     - 10.5
     - about 10
     - about 9
     - 9.1

After the first pass the shorts lay mostly on M2 and M3 (5,846 and 6,323) and the end-of-line keep-outs on
M2 to M4, where the patch nets meet held wires that they cannot move. At a fifth fewer violations a pass the
route would have needed some twenty more passes, so it was stopped in its fifth to leave the machine to the
CI run before the session's end. No routed patch exists, so P18 has no final stage and no sign-off.

What follows from P18
=====================

- The hold cells are cheap and keep setup: 21 cells for the momentum SRAM's write data.
- Neither route converges at the pace that the session allowed. The route of the whole partition met three
  times the violations of P14's route of the same placement from fresh global routes, so the guides of the
  ECO's nets, made by incremental global routes beside the old wires, are the first suspect; a fresh global
  route of the repaired placement (the flow's ``GRT_FRESH_ROUTE``) and then the flow's detailed route is the
  next trial, with the setup that the fresh routes' detours cost read after extraction (see P14's record).
- The patch route is bounded by the held wires: it cuts its violations by about a fifth a pass.

What was not run
================

``ECO_REROUTE=1 make gfi_partition-final`` (the Makefile chain of these steps); the flow's ECO stage, final
stage, views and sign-off on any P18 layout, since none exists.

No layout picture comes with this record: the placement is P14's (see its picture) with the ECO's 1,342 cells
moved at most 1.0 um in legalization, and no route was finished.

Commands
========

Each step is an ORFS command in the run's folder with the project's ``DONT_USE_CELLS``:

.. code-block:: text

   run RUN_SCRIPT=flow/scripts/eco_hold_delay.tcl ECO_HOLD_TARGET=10 ECO_HOLD_SETUP=15 ECO_HOLD_CELL=HB4xp67_ASAP7_75t_L \
       ECO_HOLD_CELL_FAST=30 ECO_HOLD_CELL_SLOW=80 NUM_CORES=4
   run RUN_SCRIPT=flow/scripts/eco_reroute_prep.tcl NUM_CORES=12
   do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=12                  (stopped)
   patch variant (build/gfi_partition/p18p, 5_4_eco_hold.odb as 5_4_eco_placed.odb), NUM_CORES=12:
   run RUN_SCRIPT=flow/scripts/eco_patch_prep.tcl
   python3 flow/scripts/eco_patch_restore.py ../p15/results/6_final.def results/5_5_patch_in.def \
       results/5_5_patch_nets.txt results/5_5_patch_restored.def results/5_5_patch_nets_restored.txt
   sed 's/+ SOFT + PARTIAL/+ PARTIAL/' results/5_5_patch_restored.def > results/5_5_patch_scratch.def
   run RUN_SCRIPT=flow/scripts/eco_patch_route.tcl PATCH_DEF=... PATCH_NETS=... PATCH_GUIDES=... PATCH_OUT_DEF=...   (stopped)
