======================================================
D1: M4 horizontal spacing at line ends and corners
======================================================

The deck of this record measured M4 alone. It now measures M4 to M7 and is named
``scripts/drc_line_ends.drc``, with ``make drc_line_ends`` and ``make drc_line_ends-bad`` (record D2). On
run P27's GDS, which repeats P26, it marks the spot of this record (M4.S.2, 38 nm, at (114.755, 80.688) um), and
the sign-off ran it once over the whole GDS, not on its windows (records D2 and P27).

Run P26's GDS breaks M4.S.2, the 40 nm minimum horizontal spacing between M4 shapes, at (114.755, 80.700) um,
in the square micrometre where the partition's detailed route left its 13 violations (two of them M4
end-of-line rules), and the sign-off's DRC passed it. The sign-off runs the flow's KLayout deck, which measures
M4.S.2 with the projection metric: a gap is read only where the two facing edges overlap in y. Its
adjacent-track tip rules (M4.S.3, M4.S.4) size the shapes by 48 nm across the track, which merges close line
ends with their neighbours' wires, and the sign-off counts those two rules as stock blocks break them and does
not judge them. On a large die it also reads only some windows (87 of the partition's 432 in P26).

The own deck ``scripts/drc_m4_gaps.drc`` pairs every two facing vertical M4 edges within the Euclidean reach of
the rules and reports M4.S.2 where they lie under 40 nm apart in x and their shapes less than the 24 nm minimum
vertical spacing apart in y, and M4.S.3 where two line ends (vertical edges under 25 nm between two convex
corners) lie less than 40 nm apart across the track and under 40 nm apart, as the technology LEF's end-to-end
rule gives it to the router. It is an own deck (``[decks] own``) of both levels' sign-off configurations, and
``make drc_m4_gaps`` (``scripts/drc_m4_gaps.sh``) runs it over each level's whole final GDS and lists the markers
in micrometres.

What was run
============

The broken case (``make drc_m4_gaps-bad``, in CI): ``tests/cases/drc_m4_gaps_bad/make_case.py`` writes ten
pairs of M4 wires, five that break the rules and five that keep them.

.. code-block:: text

   M4.S.2: 30 nm gap at (0.500, 0.000) um      tip to tip on one track
   M4.S.2: 20 nm gap at (0.500, 2.000) um      corner to corner, touching in y
   M4.S.2: 30 nm gap at (0.500, 4.000) um      6 nm apart in y
   M4.S.2: 30 nm gap at (0.500, 6.000) um      6 nm apart in y, beside a wire on the next track
   M4.S.3: 20 nm gap at (0.500, 8.005) um      line ends on adjacent tracks
   M4 GAPS FAIL: 5 markers at line ends and corners (4 of M4.S.2, 1 of M4.S.3)

The M4 rules of the flow's deck, run alone on the same case outside the project, mark M4.S.2 only on the first
pair; the other four get M4.S.3 or M4.S.4 markers, which the sign-off does not judge. Its M4.S.3 also marks
the line ends on adjacent tracks 32 nm apart in x (40 nm corner to corner), which the router's end-to-end rule
allows.

On the platform's example design gcd, routed here by the flow (ORFS's own configuration, two threads, outside
the project, nothing of it committed): ``scripts/drc_m4_gaps.sh`` found 0 markers of each rule (591 M4
shapes), and the sign-off's drc with the own deck (``--only drc``, a configuration of files and the own deck
alone) passed with ``own/drc_m4_gaps: 2 rules ran``. With two 24 nm M4 wires added to that GDS's top cell,
their line ends 20 nm apart in x and touching in y, the sign-off's drc failed on the own deck alone:

.. code-block:: text

   FAIL  drc          4 of 5 items passed, 25 s
           pass own/drc_m4_gaps: 2 rules ran
           fail own/drc_m4_gaps/M4.S.2: 1 of 'M4.S.2 : Min. horizontal spacing between M4 : 40nm, at line ends and corners (facing edges less than 24nm apart in y)' at (1.51, 0.52) in gcd
           pass deck: ran 258 rules; markers in out2/drc/violations.txt
           note: 288 markers lie in 8 rules that stock blocks break too, and are not judged
   figures: drc_violations=0 drc_stock_markers=288

What was not run
================

The check has not run on P26's or T15's GDS: this checkout's build held no routed layout, and the partition's
flow, started again from synthesis at twelve threads (make gfi_partition-final REVISION=base), had finished
its global routes and begun its detailed route when this work was landed.
gcd is small (its die lies under the sign-off's 36 windows), so whether the sign-off reads an own deck only on
its windows of a large die has not been seen; ``make drc_m4_gaps`` reads the whole GDS either way. Whether the
check marks P26's spot, and what else it marks on a full partition, is open.
