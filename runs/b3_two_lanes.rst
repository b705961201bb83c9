=====================================
B3: the partition bench at two lanes
=====================================

The sign-off's bench, coverage and mutant checks build ``gfi_partition`` with its default parameters, at one
lane, where the loops over the second lane in the matrix registers and the staple engine are empty. A mutant in
that logic (``rtl/matrix_regs.v``, the lane select of a matrix element's next value, ``if (lane_hit[i])``
inverted) therefore changes nothing that those checks build, and passed every test in CI.

``scripts/bench_lanes.sh`` (``make bench_lanes``) builds the partition bench with Verilator as the sign-off's
bench check does, from a copy of the bench in which the one instance line gives the design ``LANES = 2``, with
``GFI_LANES = 2`` defined so that the bench's one-lane cycle count is not applied, and runs every entry of the
bench list in ``designs/gfi_partition.json`` at the design's clock period. It fails unless each run ends in
``BENCH PASS`` with no ``BENCH FAIL`` or error. ``make bench_lanes-bad`` applies
``tests/cases/bench_lanes_bad/matrix_regs.sed`` (that inversion) to a copy of the RTL and passes only when the
two-lane bench fails at the stream output. Both run in ``make ci``.

Run on this machine on the working tree of this commit, four build threads (the partition's layout flow ran
beside it):

.. code-block:: text

   pass: +test=workload (FIGURE link_cycles 895)
   pass: +test=stream (no cycle figure)
   pass: +test=reset +seed=1 (no cycle figure)
   ...
   pass: +test=sweep_edge (no cycle figure)
   FIGURE lanes 2
   BENCH LANES PASS: 10 of 10 runs at LANES = 2

   (make bench_lanes: 1 min 30 s, 38 s of it the build)

   FAIL: +test=workload (exit 1): BENCH FAIL: sweep 0 group 0 out beat 0
   FAIL: +test=stream (exit 1): BENCH FAIL: sweep 0 group 0 out beat 0
   FAIL: +test=reset +seed=1 (exit 1): BENCH FAIL: sweep 1 group 0 out beat 0
   ...
   BENCH LANES FAIL: 10 of 10 runs failed at LANES = 2

   (make bench_lanes-bad: 47 s)

Not done: no coverage or mutant figure at two lanes (the sign-off's checks cannot build the design at another
parameter, and the project has no mutant runner of its own); the top bench was not run at two lanes, since the
top instantiates its partitions with the default parameters.
