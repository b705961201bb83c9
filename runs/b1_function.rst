===============================================
B1: function sign-off of both levels in CI form
===============================================

Both benches, coverage and mutants were run through the sign-off command on a clean clone of commit 167cbdb,
as ``make ci`` runs them (``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4``),
with the two levels and the partition flow side by side on the machine.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage
     - mutants
     - link_cycles
   * - gfi_partition
     - 9 runs pass (72 s under load)
     - pass (90% lines and branches reached)
     - pass, survivors 109 and 111 noted
     - 1,504
   * - gfi_top
     - 9 runs pass (113 s under load, about 32 s alone)
     - pass
     - 23 of 30 over all modules caught (bar 26), open in the pending list
     - 1,526

The top's survivors are spread over the crossbar (``rsp_load``, ``req_main``), the stream spine
(``main_valid``), the sweep sequencer, the AHB address phase, the reset synchronizer's first stage and the
partitions' engines, where the top bench drives less traffic than the partition bench. The draw moves with
the RTL: the first top run at commit 2c32fb6 caught 24 of 30. Each survivor gets a directed test; none has
been shown to be equivalent.

The benches' figure ``link_cycles`` counts one force group and one update group of 64 links each, load and
drain through the stream included; the model's engine count for the same groups is 1,493 cycles a link, and
the difference is the stream phases, which do not overlap the computation.

The top bench's runs took 113 s together under the load of the parallel flow, against the 40 s that keeps
gate simulation and mutants quick; alone they take about 32 s.
