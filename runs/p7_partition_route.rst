==========================================================
P7: the partition with small clock clusters, out of memory
==========================================================

P7 took the partition of commit 94f5b2c (the RTL of P6, the SRAM clock pins hung only on ungated register
leaves, leaf clusters of at most 10 sinks and 15 um) through ``make gfi_partition-views NUM_CORES=8``. The
placement was rebuilt because the scan stitching script had changed.

.. code-block:: text

   clock tree      clock_tree_synthesis ... -sink_clustering_size 10 -sink_clustering_max_diameter 15
                   repair_timing: final | ... | 0.327 | ... | u_engine.u_registers.g_scalar\[3\].u_gate.u_icg/ENA
   report-stage    worst slack max -1.49   worst slack min 8.56
                   264.49  444.77 latency   (registers to SRAM clock pins, slow corner, placement parasitics)
   global route    Total  4151031  1529861  36.85%  0 / 0 / 0
                   Clock core_clk slack -83.026

After the tree, setup is within 1.5 ps at the slow corner (the lane's link operand, a scalar clock-gate enable
and one staple-cache write-data pin) and hold is +8.6 ps. Global routing had no overflow.

Detailed routing was ended by the kernel in its first pass, at 90% and 25,582 violations, after 25 minutes:

.. code-block:: text

   elapsed time = 00:18:17, memory = 27821.16 (MB).
   Command terminated by signal 9
   Elapsed time: 25:12.76[h:]min:sec. ... Peak memory: 29395636KB.

The router peaks near 30 GB with eight threads on this partition (P6: 32.7 GB), and a test of the ECO stage on
P6's routed database ran beside it, so the machine's 47 GB ran out. Only one detailed routing of the partition
runs at a time from here on. The run was not restarted, because the engine's decode registers had landed in
the meantime; P8 takes the partition from synthesis with them.

Not run: detailed routing, the ECO stage, the final stage and sign-off. The clock slew at the typical corner,
for which the clusters were made small, was therefore not measured.
