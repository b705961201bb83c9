==============================================================
P17: the buffering ECO on P15's routes, and a held-wire patch route
==============================================================

P17 starts from P15's routed database after its threshold swaps (``5_route.odb`` of P15, copied as
``5_route_routed.odb`` into a folder of its own; commit bb0d494 for the partition's RTL) and runs the buffering
ECO (``flow/scripts/eco_buffer.tcl``) again, at six threads, with ``ECO_SETUP_MARGIN=10`` and the new
``ECO_PLACE_ONLY=1``, which ends the session once the legalized database (``5_4_eco_placed.odb``) is written.

The repair
==========

.. code-block:: text

   [INFO FLW-0320] before the ECO
   worst slack max -172.26   worst slack min -21.81   tns max -13275.80
   [INFO RSZ-0039] Resized 66 instances.
   [INFO RSZ-0038] Inserted 216 buffers in 306 nets.
   [INFO RSZ-0094] Found 858 endpoints with setup violations.
       final |  0 |  292 |  0 |  31 |  94 |  +0.0% |  10.036 | ... |  0.0 |  0 | ...
   [INFO RSZ-0051] Resized 292 instances: 149 up, 0 up match, 0 down, 143 VT
   [INFO RSZ-0043] Swapped pins on 94 instances.
   [INFO RSZ-0049] Cloned 31 instances.
   [INFO RSZ-0046] Found 549 endpoints with hold violations.
       final |  0 |  22 |  0 |  +0.3% | -18.560 | -72.540 | momentum_stage.u_macro/wd_in[113]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0325] after the repair, with the new nets estimated from placement
   worst slack max 3.14   worst slack min -18.56   tns max 0.00
   [INFO FLW-0321] 1321 new or resized cells
   [INFO FLW-0323] 106 old cells moved; 2991 nets to route again

From P15's swaps the repair needs half the cells that it needed from P14 (1,321 against 2,640), and closes
setup on these parasitics (+3.1 ps). Hold stops at -18.6 ps on the momentum SRAM's write data (hold TNS from
-1,996 to -72.5 ps, with the 20 ps margin); the repair did not say which limit stopped it. The session took
33 minutes.

The patch route
===============

The patch was then routed with every other wire held, as ``signoff help closing`` describes for an ECO on a
routed block: in a scratch session read from the DEF, each net that keeps its wires becomes a special net whose
shapes are special wires, and the router routes only the nets without wires. New scripts, not in the flow's
ECO stage:

- ``eco_patch_prep.tcl`` lists the nets without wires, writes their incremental global-route guides from the
  database and the whole design as DEF;
- ``eco_patch_restore.py`` gives back their old wires, from P15's DEF, to listed nets whose pins, cells and
  places are unchanged;
- ``eco_patch_route.tcl`` holds the other nets as special wires, reads the guides and routes;
- ``eco_patch_splice.py`` puts the routed nets and any generated vias into the patched DEF;
- ``eco_patch_finish.tcl`` reads the spliced DEF, places the fill cells, connects the supplies and writes
  ``5_route.odb`` for the final stage.

The DEF writer gives the partition's placement blockages both SOFT and PARTIAL, which its reader refuses
(DEFPARS-6543), so the scratch copy keeps PARTIAL alone and the finishing session makes them soft again.

The ECO session's incremental global route had taken the wires of 10,957 nets, not only of the 2,991 that the
script marked (nets whose pins changed or whose cells moved or changed): it drops the wires of every net that
it marks dirty, also where the repair tried a change and took it back. ``eco_patch_restore.py`` gave 7,966 of
them their old wires back, and exactly the 2,991 remained. Three routes were tried, each at its first pass:

.. list-table::
   :header-rows: 1

   * - patch
     - held nets (shapes)
     - threads
     - pin access
     - first pass
   * - 300 nets whose wires were taken off P15's final DEF (a test of the scripts)
     - 94,375 (2,498,790)
     - 4
     - 15.8 min
     - 30% in 4.7 min, 563 violations, 14.7 GB; at 50% 23.6 GB, stopped
   * - 10,957 nets (before the restore)
     - 84,724 (1,715,709)
     - 6
     - 17.5 min
     - 10% in 14.0 min, 12.5 GB; stopped
   * - 2,991 nets (after the restore)
     - 92,690 (2,406,662)
     - 6
     - 13.9 min
     - 20% in 6.7 min at 24.3 GB, 30% with 9,737 violations at 26.0 GB; stopped

Each was stopped to keep memory for the top's detailed route (T13, 15 to 17 GB at the time), which had the
machine's priority. The router's memory grows with its walk over the partition, as in a route from scratch
(P14: 21.5 GB at 20%), so holding the wires does not make the route smaller here; and at 30% the held route
had three violations for each patch net. Which violations they were was not read (the router writes its
report at the end of a pass). No routed patch exists, so P17 has no final stage and no sign-off.

What follows from P17
=====================

- The repair itself is cheap from P15 (33 minutes, 1,321 cells) and closes setup on estimated parasitics.
- Hold at the momentum SRAM's write data is set by the clock: a static timing session on the legalized
  database (the pre-ECO extraction for old nets, placement estimates for new ones) gives, at FF,

  .. code-block:: text

     204.7   clock network delay (propagated)   ... g_matrix[6].g_element[2].value_n[17]$_DFF_P_/CLK
     382.9   data arrival time                   ... momentum_stage.u_macro/wd_in[113]
     343.5   clock network delay (propagated)   ... momentum_stage.u_macro/clk
      50.0   library hold time
     -18.6   slack (VIOLATED)

  and +80.0 ps of setup at SS on the same pin through the other input of its AO21 driver. A hold buffer at
  the pin costs the setup side as much as it gives, so the repair stops; delay on the register-file branch
  alone (ahead of the AO21) would not.
- A patch of this size is to be routed with the other wires free to move: the whole routed database's wires
  taken off and its guides kept, then a detailed route of the whole partition. That route needs the machine
  alone (P14's took up to 38 GB).

What of the scripts ran
=======================

``eco_patch_prep.tcl``, ``eco_patch_restore.py`` and ``eco_patch_route.tcl`` (to the stops above) ran on
P17's database. ``eco_patch_splice.py`` ran on P17's DEFs with 500 restored nets as the routed ones (500 nets
spliced, no via added) and failed, as it must, on three patch nets that have no wires in the routed DEF
(``_000000_: no wires in 5_5_patch_restored.def ... 3 nets failed``). ``eco_patch_finish.tcl`` failed, as it
must, on that partly spliced DEF (``[ERROR FLW-0337] 10457 nets have no wires after the patch route``). No
routed patch has gone through the splice and the finishing session, so their fill and supply steps have not
run.

A fault found later (run P18): the scratch design of the patch route is read from DEF, which carries no
routing layers, so these routes were free to use M7 and M8, above the partition's top routing layer. P18's
first patch route put 8,039 um of patch wires there. ``eco_route_args.tcl`` now sets the flow's signal layers.
