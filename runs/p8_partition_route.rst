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
