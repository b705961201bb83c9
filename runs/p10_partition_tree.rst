=========================================================
P10: the matrix elements' gated clock trees built again
=========================================================

P10 takes run P9's placement unchanged (RTL 90e103c; the placement's stage keys match the flow of commit
f0f8d7a) and tries a third cure for the clock slew at the registers, which P9's sign-off read at 241.6 ps at
TT against 60 ps on 2,967 of 10,493 clock pins. It ran the tree stage and global routing at eight threads, in a
build revision of its own, and was stopped at global routing. Its tree code is not kept.

Cause
=====

P9's worst clock pin hangs on a leaf of the gate of matrix element (2, 1). The signed-off path shows a BUFx8
whose output slew is 37.8 ps and whose far register sees 241.6 ps after 80.3 ps of wire:

.. code-block:: text

    14   50.5   37.8   31.0  219.0 ^ clkbuf_2_3_0_u_engine.u_registers.g_matrix[2].g_element[1].element_clk/Y (BUFx8_ASAP7_75t_L)
               241.6   80.3  299.4 ^ u_engine.u_registers.g_matrix[2].g_element[1].value_n[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The leaf net carries 43.6 fF of wire and 5.9 kOhm in the extracted parasitics for 14 registers within
47 x 31 um. The tree builder clusters registers only on nets of some 200 sinks and more (its log prints the
clustering for ``core_clk_regs`` and ``u_stream.skid_clk``, not for the gated nets of 48 registers); below a
matrix element's gate it stops its H-tree at 15 registers a leaf (``CTS-0032 Stop criterion found. Max number
of sinks is 15``), and an element's 48 registers lie over up to 78 x 45 um, since they are placed by their
data.

Change tried
============

After the tree, each clock gate with at most 64 registers below it kept its one root buffer, lost the
buffers below that, and had its registers split by halving into groups of at most six within a given half
perimeter, each group driven from the root's net by a BUFx4 at its centre. The depth of the tree stayed as
the builder made it. A first try at 16 um made 3,081 leaves and was stopped; at 30 um:

.. code-block:: text

   [INFO FLW-0150] 91 gated subtrees built again: 611 tree buffers removed, 1838 leaf buffers

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - P9
     - P10
   * - setup after the tree's repair (placement parasitics, ``report-stage``)
     - -19.2 ps, TNS -1.07 ns
     - -39.0 ps, TNS -8.01 ns
   * - hold after the tree's repair (same)
     - -45.4 ps
     - -0.4 ps
   * - clock pins over 60 ps at SS, placement parasitics
     - 3,212 of 10,500
     - 2 of 10,500 (the SRAM clock pins, 109.3 ps)
   * - clock pins over 60 ps at SS, global routes before repair
     - not measured
     - 30 of 10,500 (worst 120.2 ps, an SRAM clock pin)
   * - hold at FF on global routes before repair
     - not measured
     - -330.5 ps
   * - setup after the repair on global routes
     - -34.0 ps, TNS -1.55 ns
     - -109.5 ps, TNS -4.59 ns

The leaves are short, but the registers of one element are so scattered that the halving leaves one to three
registers a leaf, and the root net then reaches all of them. For element (1, 8) the root BUFx12 drives 22
leaves over 86 x 66 um; on the global routes its far leaves clock 330 ps late, and the scan and data paths
into them fail hold by that much:

.. code-block:: text

   u_engine.u_registers.g_matrix[1].g_element[8].value_n[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  594.62  264.14 -330.48 (VIOLATED)

The repair on global routes met these as hold misses of up to 443 ps, and the run was stopped there, before
detailed routing.

Conclusion
==========

This is the third tree-side cure that fails (after P9's buffer below each group and its copies of the leaf
drivers). Every one runs into the same fact: a matrix element's registers span up to 86 x 66 um, and no
tree of the depth of the rest can reach them with sharp edges. The next step is on the placement side, so
that each element's registers are placed together. The clock slew row in ``signoff/pending`` stands with
P9's figure.

Two pieces of P10 are kept. The repair on global routes now works to a slew margin of 20% (P9's extracted
database read 388 ps against 320 ps on 262 pins after a repair to the limit itself); with it that repair
buffered 277 nets (539 buffers) on P10's routes. Each route stage now logs the clock-pin slew at the slow
corner on the global routes (``FLW-0160``), and ``make report-stage`` does the same on any saved stage.

Select registers
================

The worst setup paths in P9's sign-off start at the staple engine's two-bit selects ``load_slot``,
``load_source`` and ``operand_slot_held``, each of which drives 432 bits; the resize step after placement
builds chains of about 25 buffers on them (some 600 ps). Removing those buffers on P9's placement and letting
``repair_design`` rebuild them under a fanout limit of 16 gave -612 ps against -561 ps (ideal clocks,
placement parasitics), with the same chains of fanout buffers. Commit c10313f copies each select once for
every 48-bit element (54 registers instead of 6), which the benches, 29 of 30 mutants and coverage (96.7%
lines, 95.5% branches) pass; no layout has been made of it yet.
