===================================================
P8: the partition with the engine's decode registers
===================================================

P8 took the partition of commit 90e103c (the engine's decode registers, cycle counts unchanged, 69,305
synthesized cells) from synthesis to GDS with eight threads, ``make gfi_partition-views NUM_CORES=8``, with the
leaf clusters of run P7. The floorplan and placement scripts changed during the run (commit 6abde17: scan
domains traced through clock gates, plain flops kept by name); neither change touches the partition, whose
chains take every scan flop of its one clock.

.. code-block:: text

   clock tree      report-stage: worst slack max -4.60   worst slack min 20.15
                   286.37  446.15 latency   (registers to SRAM clock pins, slow, placement parasitics)
   global route    Total  4150264  1726928  41.61%  0 / 0 / 0
                   Clock core_clk slack -50.749
   detailed route  violations by pass: 35872 8574 7455 310 7 4 4 4 0   (54 min 51 s, peak 32.5 GB)

After the tree the worst setup paths are the momentum SRAM's write data from the new store select (-4.6 ps)
and the momentum read data into the matrix elements (-4.1 ps); the decode paths from the instruction register,
which P6 missed by 171 ps after routing, are gone from the list. Detailed routing converged to 0 violations and
no antenna violation.

The ECO stage
=============

With extracted parasitics the routed database read -81.0 ps setup (TNS -8.6 ns, 405 endpoints) and -29.2 ps
hold. The ECO stage of the time (buffer every input port, repair slew, setup and hold, legalize, destroy the
wires of every net of a changed cell, route again) repaired setup to +0.007 ps and hold to +11.5 ps with 831 hold
buffers on its own estimates, then rerouted 5,073 nets:

.. code-block:: text

   [INFO FLW-0300] rerouting 5073 nets of changed cells
       Completing 30% with 1794968 violations.
       Completing 60% with 2905545 violations.

A first pass with 2.9 million violations on a design that the full router closed from 35,872 does not converge
in the session, so it was stopped, and the final stage was first made from the routed database with the ECO
skipped (``SKIP_ECO=1``): flow report ``wns max -80.96``, ``tns max -8556.29``, ``hold violation count 19``.
The cause of the violations was not found.

The ECO stage now swaps threshold flavours only (``repair_timing -sequence vt_swap``), which changes no cell's
width or place, so every wire stays valid, and it stops with an error if a cell was added, moved or resized.
Tried first on P8's routed database (four threads):

.. code-block:: text

   final | 0 | 245 | 0 | 0 | 0 | +0.0% | -20.239 | -36186.6 | -247.9 | 25 | u_engine.u_registers.g_matrix\[1\].g_element\[8\].value_n\[37\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 245 instances: 0 up, 0 up match, 0 down, 245 VT
   worst slack max -20.24   worst slack min -29.18   tns max -247.93

The last 20 ps are the momentum SRAM's read data through the momentum expansion into the matrix elements, a
path that needs a register stage in the RTL. Hold (-29.2 ps at the fast corner) needs buffers, so it waits for
an ECO that can route, or for the next layout.

The swaps in the resizer's session took the wires off 555 nets: the resizer opens an incremental global
routing session, whose callbacks drop the wires of every net of a swapped cell. Sign-off's LVS and parasitics
checks found the open nets on the first final database. The stage now only chooses the swaps there and applies
them to the routed database in a plain session, and it stops if any net has lost its wires. The final report
then read ``wns max -20.24``, ``tns max -247.93``.

Sign-off
========

``signoff run signoff/gfi_partition.toml -j 6 --record`` on the final database (about 42 minutes beside the
top's router and a CI run) gave 20 checks passed, with LVS, DRC (258 rules on 87 of 432 windows), parasitics,
gate simulation of every bench run, equivalence, power and IR among them. The checks that failed were those
whose pending rows no longer had anything under them; the rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -20.2 ps at SS (25 endpoints), hold -29.2 ps at FF (16 endpoints in func, 48 in shift)
   * - clocks
     - clock slew 217.5 ps at TT against 60 ps (2,391 of 10,493 pins, gated matrix element leaves); port
       registers 46.1 ps from the mean arrival at SS against 45.5 ps (10 of 1,507)
   * - electrical
     - 67 pins over 320 ps at SS (the scan_enable inputs of the matrix element clock gates, 503 ps); 9 scan
       ports with no buffer
   * - power, IR (estimates, since the SRAM views are typical only)
     - 63.9 mW on the workload at TT; static drop 0.31% on VDD and 0.34% on VSS (at most 0.5%)

The clock slew misses sit on leaf nets behind the matrix elements' clock gates: one net of 13 flops spans
45 x 43 um, because the flops of one element are placed by their data paths, and the small leaf clusters set
for run P7 do not reach a gated net of so few sinks. ``make scan_shift-gfi_partition`` passed on the final
netlist (16 chains, 1,312 bits each), ``make utilization`` gave 86,966 cells and 39.9% of the free core, and
``make slvt_share`` 0.8% SLVT (632 of 82,684).

.. image:: pictures/p8_gfi_partition_final.png
   :width: 600
