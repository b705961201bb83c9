================================================================
T17: the top from synthesis to GDS again, and its line ends
================================================================

T17 is the current RTL's top built from a clean build folder on the flow of commit 0d81775, as run T15 was:
through the detailed route on early partition views written from run P27's tree stage, then the ECO stage and
the final stage on P27's released views and GDS, to measure its GDS with the line-end deck of record D2.

.. code-block:: text

   make gfi_partition-early-views REVISION=base NUM_CORES=3
   PARTITION_VIEWS=build/gfi_partition/base/early_views NUM_CORES=3 \
     make -o gfi_partition-views -o gfi_partition-early-views gfi_top-grt REVISION=base
   PARTITION_VIEWS=build/gfi_partition/base/early_views NUM_CORES=11 \
     make -o gfi_partition-views -o gfi_partition-early-views gfi_top-route REVISION=base
   then, with PARTITION_VIEWS=build/gfi_partition/base/views and
   PARTITION_GDS=build/gfi_partition/base/results/6_final.gds in the environment, the flow's ECO stage
   (run RUN_SCRIPT=flow/scripts/eco.tcl) and do-finish do-gds of ORFS on the top's folder at twelve threads

The ORFS steps after the route run directly, since make keys the top's synthesis on the partition's LEF and its
tree stage on the partition's models, and would lay the top out again on the released views.

It repeats T15 exactly:

.. code-block:: text

   global route:   Total 18482149 3120149 16.88% 0 / 0 / 0;  Total wirelength: 1914580 um;  1116 buffers in 539 nets
   detailed route: 22130 violations after pass 0, 3151 after pass 1, 47 after pass 3, 0 after pass 6
                   Total number of vias = 763404;  Elapsed time: 1:15:44 (eleven threads);  Peak memory: 19.8 GB
   ECO stage:      worst slack max -139.98 before, -133.96 after 255 threshold swaps (T15 the same)

Global routing took 44 minutes at three threads beside the partition's detailed route; the detailed route
ran beside the sign-off's drc on P27 and a first start of the partition's route mend.

The line ends
=============

``scripts/drc_line_ends.sh`` over T17's whole final GDS (KLayout, 231 s) marks 8 gaps, all M4.S.2 at 38 nm:

.. code-block:: text

   M4.S.2: 38 nm gap at (136.355, 82.038) um
   M4.S.2: 38 nm gap at (136.355, 348.858) um
   M4.S.2: 38 nm gap at (384.755, 82.038) um
   M4.S.2: 38 nm gap at (384.755, 348.858) um
   M4.S.2: 38 nm gap at (633.155, 82.038) um
   M4.S.2: 38 nm gap at (633.155, 348.858) um
   M4.S.2: 38 nm gap at (881.555, 82.038) um
   M4.S.2: 38 nm gap at (881.555, 348.858) um
   LINE ENDS FAIL: 8 markers at line ends and corners (8 of M4.S.2, 0 of M4.S.3, 0 of M5.S.2, 0 of M5.S.3, 0 of M6.S.2, 0 of M6.S.3, 0 of M7.S.2, 0 of M7.S.3)

Each is P27's gap at (114.755, 80.688) um in one of the eight partition copies, which lie in two rows of
four; the top's own routing has none. The sign-off's drc was not run on T17's GDS, and no whole sign-off of
T17 was made: T17 repeats T15, whose whole sign-off stands in the README and in ``signoff/pending``.
