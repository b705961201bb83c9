=====================================================================
T14 (trial): the top's ECO on T13's routes, decided and legalized only
=====================================================================

T14 starts from T13's routed database after its threshold swaps (T13's ``5_route.odb``, copied as
``5_route_routed.odb`` into ``build/gfi_top/t14``; commit 2a7b4fa for the RTL; P15's views and GDS) and runs the
top's ECO scripts in sessions of two threads each, beside P18's detailed route. Nothing was routed: the
figures below are on T13's extraction for nets that kept their wires and placement estimates for the rest.
The scripts are those of commit 7914a16.

Clock delay ahead of the output nodes' clock gates
==================================================

T13 missed setup on three endpoints, the enables of the output nodes' main clock gates. Each enable comes from
a partition's ``stream_out_valid`` (599 ps from the partition's clock pin in P15's slow view) across the die,
while the gate is clocked at 498.7 ps, about 195 ps before the partitions' registers, so that the registers
below it are clocked with theirs (``clock_balance.tcl``). ``flow/gfi_top/eco_gate_skew.tcl`` gives each gate
whose enable misses the target the delay that the enable needs, as a chain of BUFx2 (18 ps each at SS) ahead of
its clock pin, capped by the enable's own hold and the launches of its registers (target +15 ps, 20 ps kept):

.. code-block:: text

   [INFO FLW-0361] u_stream_dist.g_out[2].u_main_gate.u_icg: enable setup -67.3 ps, hold 245.8 ps; 256 registers, launch setup 372.2 ps; 5 delay cells
   [INFO FLW-0361] u_stream_dist.g_out[3].u_main_gate.u_icg: enable setup -33.1 ps, hold 98.2 ps; 257 registers, launch setup 348.7 ps; 3 delay cells
   [INFO FLW-0361] u_stream_dist.g_out[3].u_skid_gate.u_icg: enable setup -3.0 ps, hold 91.0 ps; 256 registers, launch setup 536.2 ps; 1 delay cells
   [INFO FLW-0364] u_stream_dist.g_out[2].u_main_gate.u_icg: enable setup 17.6 ps, hold 190.8 ps; registers' capture hold -57.4 ps
   [INFO FLW-0364] u_stream_dist.g_out[3].u_main_gate.u_icg: enable setup 19.4 ps, hold 63.6 ps; registers' capture hold -29.7 ps
   [INFO FLW-0364] u_stream_dist.g_out[3].u_skid_gate.u_icg: enable setup 17.5 ps, hold 77.0 ps; registers' capture hold -7.1 ps
   worst slack max -67.35 (before), 5.37 (after)   worst slack min -19.59 (before), -57.39 (after)

Setup at SS goes from -67.3 to +5.4 ps. The delay moves the gates' registers as well, so their captures lose
hold (down to -57.4 ps at FF), which the hold cells below mend. Two trials of the script stopped before this
run: one on cell names (``insert_buffer`` appends a number to the name that it is given) and one in
legalization (DPL-0036, the routed database still had its fill cells; the script now removes them).

Slew repair
===========

``eco_buffer.tcl`` with ``ECO_REPAIRS=design`` (``repair_design`` alone, at the route stage's 20% slew margin)
found 331 slew violations and inserted 509 buffers in 281 nets, with 64 cells resized; setup and hold were
unchanged. A probe of the result still reads one pin over 320 ps at SS, the input of a test-mode chain buffer
(``test_mode_chain43994/A``, 376.6 ps), the same net that T13's sign-off found at TT.

Functional and shift-mode hold
==============================

``eco_hold_delay.tcl`` (target +10 ps at FF, 15 ps of setup kept at SS, HB4xp67 counted at 30 and 80 ps):

.. code-block:: text

   functional: round 1: 870 endpoints under the hold target; round 2: 12; round 3: 0
               1111 delay cells added; worst slack min -57.39 before, 2.61 after the legalization
   shift (A, shift constraints): 15 failing paths written (worst -63.7 ps, the answer synchronizer's first stage)
   shift (B, functional constraints): 15 paths read, 38 delay cells; worst functional hold 10.03 ps
   shift (C, shift constraints again): worst slack min 10.32 ps, 0 endpoints under the target

The functional cells go mostly to the registers below the delayed gates (304 of the 882 placements are on scan
inputs). The shift-mode misses are the synchronizers' first stages from the fabric domain (answer, event,
drop count and status), where the functional setup slack under the crossing's bound is near 800 ps, so two or
three cells each go at the synchronizer's own data pin. The first shift run stopped on a port name in a path
(``scan_in[124]``); ports are now passed over. Session C ended with a Tcl error (``extra characters after
close-quote``) after it had written its database and reports; the cause was not found. The script now ends a
session that writes paths as soon as it finds none, before that point.

Clock slew
==========

A probe of the result shows the cause of T13's worst clock slew (131 ps at TT): the sequencer
stage's reset register ``u_sequencer_stages.g_column[1].rst_n`` hangs on a mid-level net of the spine's clock
tree (``clknet_1_1_0_clock_spine_0_clock``, a BUFx8 at (140, 243) driving 14 leaf buffers near it) from
(230, 198), about 135 um away. A repeater on that branch, or the register moved onto a leaf, is the cure.

A later trial (``flow/gfi_top/eco_clock_repeater.tcl``, two threads, on ``5_4_eco_shift.odb``, written to
``5_4_eco_repeater.odb``) puts one BUFx4 (SLVT) at the centroid of the register clock pins that sit more than
80 um from their driver on a clock net that also drives clock buffers. It found five such nets:

.. code-block:: text

   clknet_1_1_0_clock_spine_0_clock: u_sequencer_stages.g_column[1].rst_n  slew at SS 142.0 -> 15.9 ps
   clknet_leaf_30_clock_spine_2_clock: u_halo_xbar.g_input[2].rsp_skid_valid  55.2 -> 13.3 ps
   clknet_2_3__leaf_clock_spine_2_clock: scan_retime[111]  113.7 -> 14.4 ps
   clknet_2_1__leaf_clock_spine_3_clock: scan_retime[51], scan_retime[50]  91.1 -> 23.1 ps
   clknet_2_2__leaf_clock_spine_3_clock: scan_retime[62]  67.1 -> 67.1 ps (unchanged; not yet explained)

Setup stayed at +5.37 ps, and hold went from +10.03 to -13.53 ps, since the repeaters clock their registers
later: in the next top ECO the repeater runs ahead of ``eco_hold_delay.tcl``. Run on the repeaters' database
(``5_4_eco_repeater_hold.odb``), the functional hold round added 7 delay cells in two rounds and brought hold
back to +10.03 ps with setup at +5.37 ps, and the shift-mode check that followed found no path under its
target (+10.32 ps). The slews are on placement
estimates for the new nets at SS; the sign-off's limit is read at TT. The legalization and incremental routes
that this script shares with ``eco_gate_skew.tcl`` then became one procedure (``legalize_inserted`` in
``eco_legalize.tcl``); both scripts were run again after that change, and the gate skew ECO wrote the same
database, byte for byte, with the same log figures, and the repeater ECO the same figures.

What remains for T14
====================

- The partition's new views (P18) change the partitions' clock-to-output, so the clock gate ECO is to be
  decided again on them before the top is routed.
- The ECO's nets are then to be routed: T13's detailed route from scratch took 3 h 17 min at eight threads
  and 18.5 GB. An ECO route of the changed nets alone has not been tried at the top.

No layout picture comes with this record: the placement is T13's (see its picture) with the ECO's cells
legalized beside their pins (at most 2.0 um of movement), and nothing was routed.

Commands
========

Each step is an ORFS ``run`` in ``build/gfi_top/t14`` with ``NUM_CORES=2``, the project's ``DONT_USE_CELLS``,
``PARTITION_VIEWS`` and ``PARTITION_GDS`` of P15, and the constraints of shift mode copied to
``results/5_route_shift.sdc``:

.. code-block:: text

   RUN_SCRIPT=flow/gfi_top/eco_gate_skew.tcl  ECO_SKEW_TARGET=15 ECO_SKEW_KEEP=20 ECO_SKEW_CELL=BUFx2_ASAP7_75t_L ECO_SKEW_CELL_SLOW=18
   RUN_SCRIPT=flow/scripts/eco_buffer.tcl     ECO_LOAD_DB=5_4_eco_placed.odb ECO_ESTIMATED=1 ECO_REPAIRS=design ECO_PLACE_ONLY=1 ECO_BUFFER_OUT=5_4_eco_design.odb
   RUN_SCRIPT=flow/scripts/eco_hold_delay.tcl H ECO_HOLD_IN=5_4_eco_design.odb
   RUN_SCRIPT=flow/scripts/eco_hold_delay.tcl H ECO_HOLD_IN=5_4_eco_hold.odb ECO_SDC=5_route_shift.sdc ECO_HOLD_PATHS_OUT=results/5_4_shift_paths.txt
   RUN_SCRIPT=flow/scripts/eco_hold_delay.tcl H ECO_HOLD_IN=5_4_eco_hold.odb ECO_HOLD_PATHS_IN=results/5_4_shift_paths.txt ECO_HOLD_OUT=5_4_eco_shift.odb
   RUN_SCRIPT=flow/scripts/eco_hold_delay.tcl H ECO_HOLD_IN=5_4_eco_shift.odb ECO_SDC=5_route_shift.sdc ECO_HOLD_PATHS_OUT=results/5_4_shift_paths_after.txt
   RUN_SCRIPT=flow/gfi_top/eco_clock_repeater.tcl ECO_LOAD_DB=5_4_eco_shift.odb ECO_REPEATER_DIST=80 ECO_REPEATER_CELL=BUFx4_ASAP7_75t_SL
   RUN_SCRIPT=flow/scripts/eco_hold_delay.tcl H ECO_HOLD_IN=5_4_eco_repeater.odb ECO_HOLD_OUT=5_4_eco_repeater_hold.odb
   RUN_SCRIPT=flow/scripts/eco_hold_delay.tcl H ECO_HOLD_IN=5_4_eco_repeater_hold.odb ECO_SDC=5_route_shift.sdc ECO_HOLD_PATHS_OUT=results/5_4_repeater_shift_paths.txt

   H = ECO_HOLD_TARGET=10 ECO_HOLD_SETUP=15 ECO_HOLD_CELL=HB4xp67_ASAP7_75t_L ECO_HOLD_CELL_FAST=30 ECO_HOLD_CELL_SLOW=80
