===============================================
T8: the top with the fabric tree delayed
===============================================

T8 builds the top of commit d2afc52 at six threads with two flow changes:

- ``clock_balance.tcl`` delays the fabric clock's root with a chain of BUFx2 cells until the fabric registers'
  mean latency lies within 10 ps of the top's core registers (run T7: shift-mode hold misses of up to
  668.6 ps from the fabric registers into the core synchronizers);
- ``shift_hold.tcl`` repairs hold under the shift constraints alone, in a session of its own after the tree
  stage, for the rest left by the 5% derate on two trees with no common path.

The floorplan and placement read the LEF of P13's early views; the tree stage and later read P14's early views
(written from P14's tree stage), copied into the same folder so that the placement's keys held. The two LEF
files are byte-identical.

A trial of the delay on T7's tree stage database (a scratch copy) brought the fabric registers from 182.4 to
681.7 ps against 685.2 ps for the core registers, and left shift-mode hold at -63.6 ps (the answer
synchronizers, 0.95 against 1.05 derate on about 700 ps of tree each); the shift-mode repair then met it with
20.0 ps.

Figures
=======

.. code-block:: text

   [INFO FLW-0244] slow corner: core registers 531.8 ps, fabric registers 171.6 ps
   [INFO FLW-0244] slow corner: core registers 531.8 ps, fabric registers 524.6 ps
   [INFO FLW-0246] fabric clock root delayed by 19 buffers
   shift-mode hold (4_2_shift_hold.log): -233.3 ps, TNS -18.9 ns before; 779 buffers; +19.8 ps after

After the tree: setup -110.9 ps (TNS -7.78 ns), functional hold -61.3 ps after 7,312 hold buffers (a stream
distribution scan input). Global routing had no overflow (17.59% of the resources, 1,987,507 um). The
repair on the global routes ended at -321.1 ps on ``scan_out[39]`` (endpoint TNS -10.29 ns, 324 endpoints)
and met hold with +20.0 ps after 1,915 buffers; 10 of 10,127 clock pins were over 60 ps at SS (worst
74.8 ps, a stream distribution entry register). The crossings' 909 ps functional bound was not read on this
run before it stopped. Detailed routing started and was stopped with the session.

Not run
=======

Detailed routing to completion, GDS, IR analysis of the M8/M9 grid and the sign-off run of T8.
