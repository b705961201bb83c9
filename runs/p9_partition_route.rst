=====================================================================
P9: the partition with split gated leaves, scan port buffers and a hold margin
=====================================================================

P9 takes the partition RTL of run P8 (commit 90e103c; no partition RTL has changed since) from synthesis to
GDS with eight threads on a new machine, with these flow changes against P8:

- global placement reverts the timing-driven placer's repairs (``GPL_KEEP_OVERFLOW = 0``);
- the scan ports that the chains join straight to a flop get a buffer beside the port at stitch time (P8:
  nine scan ports met logic with no buffer);
- after the tree, each clock gate's output net whose registers span more than 20 um (half perimeter) or
  number more than eight is cut into groups by halving, each group driven by a buffer at its centre, and the
  gate is sized for the buffers (P8: 218 ps of clock slew at TT on the matrix elements' gated leaves, against
  60 ps);
- hold is repaired after the tree to a margin of 40 ps instead of 20 (P8 lost 49 ps of hold between the tree
  and the routed database on the SRAM write data and the scan inputs).

Global placement
================

The first P9 placement, and the CI run of commit 768f058 beside it, both stalled in global placement at
eight threads:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 2800, overflow: 0.194, keep resizer changes at: 1, HPWL: 726518514
       final |     -0.1% |    5100 |     6129 |         0
       3080 |   0.3364 |  1.139187e+07 |   +0.33% |  7.40e-04 |
       8680 |   0.3737 |  1.162456e+07 |   -0.46% |  9.02e+08 |

The repair that the placer kept at an overflow of 0.19 raised it to 0.34, and it never came down while the
density penalty grew by twelve orders; this is the divergence that CI met at six threads (GPL-0305), not a
matter of the thread count. Both runs were stopped, and the placer now reverts its repairs.
