=====================================================================
D2: spacing along the track at line ends and corners, M4 to M7
=====================================================================

The flow's KLayout deck, which the sign-off's drc runs, measures M4.S.2, M5.S.2, M6.S.2 and M7.S.2 (40 nm
between two shapes of the layer along its track) with the projection metric, so it reads a gap only where the
two facing line ends overlap across the track. Its M5.S.3, M5.S.4, M7.S.3 and M7.S.4 size the shapes by 48 nm
in y, which on the vertical layers M5 and M7 is along the track, not across it; and the sign-off counts S.3 to
S.5 of M4 to M7 as rules that stock blocks break and does not judge them. The own deck of run D1 measured M4
alone.

The check
=========

``scripts/drc_line_ends.drc`` (was ``scripts/drc_m4_gaps.drc``) measures each of M4 to M7 with its own values:

.. list-table::
   :header-rows: 1

   * - layer
     - GDS
     - track
     - width
     - spacing across the track (S.1)
     - end-of-line width (technology LEF)
   * - M4
     - 40/0
     - horizontal
     - 24 nm
     - 24 nm
     - 25 nm
   * - M5
     - 50/0
     - vertical
     - 24 nm
     - 24 nm
     - 25 nm
   * - M6
     - 60/0
     - horizontal
     - 32 nm
     - 32 nm
     - 37.5 nm
   * - M7
     - 70/0
     - vertical
     - 32 nm
     - 32 nm
     - 37.5 nm

A vertical layer is mirrored at the diagonal, measured as a horizontal one and its markers mirrored back. On
each layer the deck pairs facing edges across the track within the Euclidean reach of the rules and marks
Mn.S.2 where they lie under 40 nm apart along the track with their shapes less than the layer's S.1 apart
across it, and Mn.S.3 where two line ends (edges across the track shorter than the end-of-line width, between
two convex corners) lie less than 40 nm apart across the track and under 40 nm apart. The line ends are now
taken from the merged shapes. It is an own deck of both levels' sign-off drc, and ``make drc_line_ends``
(``scripts/drc_line_ends.sh``) runs it over each level's whole final GDS.

The broken case
===============

``make drc_line_ends-bad`` (in CI; ``tests/cases/drc_line_ends_bad/make_case.py``) keeps run D1's ten M4 pairs
and adds five pairs on each of M5, M6 and M7: a pair whose line ends meet corner to corner, 20 nm apart along
the track and touching across it; a pair of line ends on adjacent tracks 20 nm apart along the track; and three
legal pairs (tip to tip 40 nm apart, line ends on adjacent tracks 32 nm apart along the track, parallel wires
on adjacent tracks). Run here on commit 0d81775:

.. code-block:: text

   M4.S.2: 30 nm gap at (0.500, 0.000) um
   M4.S.2: 20 nm gap at (0.500, 2.000) um
   M4.S.2: 30 nm gap at (0.500, 4.000) um
   M4.S.2: 30 nm gap at (0.500, 6.000) um
   M4.S.3: 20 nm gap at (0.500, 8.000) um
   M5.S.2: 20 nm gap at (10.000, 0.500) um
   M5.S.3: 20 nm gap at (12.000, 0.500) um
   M6.S.2: 20 nm gap at (20.500, 0.000) um
   M6.S.3: 20 nm gap at (20.500, 2.011) um
   M7.S.2: 20 nm gap at (30.000, 0.500) um
   M7.S.3: 20 nm gap at (32.011, 0.500) um
   LINE ENDS FAIL: 11 markers at line ends and corners (4 of M4.S.2, 1 of M4.S.3, 1 of M5.S.2, 1 of M5.S.3, 1 of M6.S.2, 1 of M6.S.3, 1 of M7.S.2, 1 of M7.S.3)

On the same case, outside the project's targets: the deck of commit 516ac74 marks the five broken M4 pairs and
nothing on M5 to M7; the flow's deck (the platform's ``asap7.lydrc``, whole) marks M4.S.2 twice, M4.S.3 nine
times, M4.S.4 once and M6.S.3 six times, and nothing on M5 or M7 and no M6.S.2. Two copies of the target with
a changed deck failed it: with the deck of 516ac74 (``the report has no M5.S.2 category``) and with the M5
end-of-line width set to 5 nm (10 markers, ``0 of M5.S.3``).

On the layouts
==============

``make drc_line_ends`` (``scripts/drc_line_ends.sh``) over the whole final GDS of each level of the current
RTL, on the flow of commit 0d81775:

.. list-table::
   :header-rows: 1

   * - level, run
     - markers
     - where
   * - gfi_partition, P27
     - 1: M4.S.2, a 38 nm gap (M5 to M7 and M4.S.3: 0)
     - (114.755, 80.688) um, between ``net28277`` and ``net30861``, the router's M4 end-of-line violation of
       the routing row (record P27)
   * - gfi_top, T17
     - 8: M4.S.2, 38 nm gaps (M5 to M7 and M4.S.3: 0)
     - the partition's gap in each of the eight copies, at x 136.355, 384.755, 633.155 and 881.555 um and y
       82.038 and 348.858 um; none in the top's own routing (record T17)

The sign-off's drc with this deck as its own deck failed on P27's GDS on that one marker (seed 4; record P27).
It was not run on T17's GDS.
