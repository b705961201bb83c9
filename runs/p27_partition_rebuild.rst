===================================================================
P27: the partition from synthesis to GDS again, and its line ends
===================================================================

P27 is the current RTL's partition built from a clean build folder by the Makefile's targets at twelve threads
(``make gfi_partition-final REVISION=base NUM_CORES=12``, then ``make gfi_partition-views REVISION=base
NUM_CORES=12``), on the flow of commit 0d81775, to measure its GDS with the line-end deck of record D2.

It repeats run P26 (P25b's front end and P26's capped route) exactly:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result, against P25b and P26
   * - synthesis
     - 2 min 31 s
     - 68,444 cells, 19,170 um2 (P25b the same)
   * - floorplan and placement
     - 17 min
     -
   * - tree stage
     - 11 min 21 s
     -
   * - global route and its repair
     - 14 min 34 s
     - 1,248,857 um (P25b the same); 455 buffers on 229 nets, 259 hold buffers
   * - detailed route, to pass 40
     - 2 h 25 min
     - 55,753 violations after pass 0, 23,679 after pass 1, 13 after pass 40 (P26 the same); peak 36.9 GB
   * - ECO stage
     - about 3 min
     - setup -99.35 ps before, -27.82 ps (TNS -191.74 ps) after 492 threshold swaps (P26 the same)
   * - final, its report and GDS
     - 7 min 44 s
     -

The detailed route ran beside the top's front end (run T17) at three threads. The router's report lists the
same 13 violations as P26's, among them the M4 end-of-line spacing between ``net28277`` and ``net30861`` at
(114.7550, 80.6880) to (114.7930, 80.7120) um.

The line ends
=============

``scripts/drc_line_ends.sh`` over the whole final GDS (KLayout, 38 s):

.. code-block:: text

   M4.S.2: 38 nm gap at (114.755, 80.688) um
   LINE ENDS FAIL: 1 markers at line ends and corners (1 of M4.S.2, 0 of M4.S.3, 0 of M5.S.2, 0 of M5.S.3, 0 of M6.S.2, 0 of M6.S.3, 0 of M7.S.2, 0 of M7.S.3)

That is the place given for the layout fault, and the router's M4 violation: two M4 wires on one track, the
west one ending at x 114.755 um and the east one, 84 nm long, starting at x 114.793 um, 38 nm apart
(``runs/pictures/p27_m4_line_ends.png``, M4 alone, the marker's box measured; 100 nm scale at the lower left):

.. image:: pictures/p27_m4_line_ends.png

The sign-off's drc on this GDS with the windows of seed 4 (``signoff run signoff/gfi_partition.toml --only drc
--seed 4 -j 4``, 1,321 s):

.. code-block:: text

   FAIL  drc          4 of 6 items passed, 1321 s
           fail own/drc_line_ends/M4.S.2: 1 of 'M4.S.2 : Min. horizontal spacing between M4 : 40nm, at line ends and corners (shapes less than 24nm apart across the track)' at (114.77, 80.70) in gfi_partition
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (114.75, 80.70) in gfi_partition, (114.79, 80.70) in gfi_partition; stock blocks have none
           note: the deck ran on 87 of the die's 432 windows; --seed draws others
           note: 58267 markers lie in 14 rules that stock blocks break too, and are not judged

The sign-off ran the own deck once over the whole GDS (its command line names the final GDS as the input, not
a window), and the flow's deck on 87 windows, which with this seed cover the place: both mark it. The flow's
deck, run outside the project on a flat clip of the GDS around the place (113.5 to 116.0 um in x and 79.5 to
82.0 um in y), marks M4.S.2 on the same two edges, so on this gap it is the windows, not the deck's metric,
that decide whether the sign-off's own rules see it. The run with the default seed was not made.

Route mend trials
=================

Three trials to route the violations' nets again on P27's routed database, with a script between the route and
the ECO stage that was not committed, ended without a database:

- at six threads beside the top's detailed route, the machine's free memory reached 0 at 10% of the router's
  first pass (16.5 GB), and the trial was stopped;
- at twelve threads, the first pass reached 35 GB and stopped at 40% with DRT-1231 on
  ``u_link_read.row0[51]$_DFFE_PP_/SE``, as P26's clean-up had; the error that the script caught names no
  pin (the pin is only in the log);
- with that pin's net taken off too in the same session, after the failed route, the incremental global route
  took the wires of 93,025 nets, and the trial was stopped.

A start in a fresh session for each such pin is the route mend stage of run P28.
