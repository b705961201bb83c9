====
Runs
====

Each row is one run that decided something. Timing is at the slow corner with 5% OCV and 27 ps uncertainty,
hold at the fast corner. Area is the core area. Records are in the files named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - P1 (p1_partition_placement.rst)
     - gfi_partition, 2c32fb6
     - detailed placement, one trial tree
     - -366
     - -737
     - +5.6
     - 0
     - not run
     - 42,293 (243.2 x 173.9)
   * - P2 (p2_partition_placement.rst)
     - gfi_partition, 589e187
     - global placement
     - -213
     - -129
     - +23.6 (slow corner)
     - not run
     - not run
     - 39,576 (235.3 x 168.2)
   * - B1 (b1_function.rst)
     - both levels, 167cbdb
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - T1 (t1_top_placement.rst)
     - gfi_top, 167cbdb, stand-in partition abstract
     - global placement
     - -25
     - -0.10
     - +9.1
     - 5 (trial global route)
     - not run
     - 467,765 (1057.6 x 442.3 die)
   * - B2 (b2_mutant_survivors.rst)
     - both levels, e7344b4
     - bench, coverage, mutants (all pass)
     -
     -
     -
     -
     -
     -
