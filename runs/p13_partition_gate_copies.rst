=========================================================
P13: clock gates copied before the tree
=========================================================

P13 builds the partition of commit c10313f with the flow of commit 7b5413a at eight threads. Its placement is
that of P11 (the register blocks of P12 are gone). At the start of the tree stage each clock gate whose
registers span more than 24 um (half perimeter) or number more than 16 is copied once for each further group
of its registers, cut by halving along the longer side, and each copy is placed at its group's centre with
the gate's clock, enable and test enable. The tree is built from SLVT buffers.

.. code-block:: text

   [INFO FLW-0170] 111 clock gates copied, 2453 copies in all
   [INFO CTS-0011]  Clock net "core_clk" for macros has 2565 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3218 sinks.

The tree builder puts the gates (now 2,565) on its macro tree and builds a small tree below each copy.

After the tree
==============

``make report-stage`` on the tree stage's database (placement parasitics, slow corner, with the port's driving
cell):

.. list-table::
   :header-rows: 1

   * - figure
     - P9 or P11
     - P13
   * - clock pins over 60 ps at SS
     - 3,212 of 10,500 (P9, from run P10's record)
     - 54 of 10,548, worst 220.7 ps (an element register)
   * - setup
     - -10.4 ps, TNS -0.05 ns (P11)
     - -53.9 ps, TNS -1.02 ns
   * - hold
     - +14.8 ps (P11)
     - +26.9 ps
   * - tree latency in the slow view, minimum to maximum
     - 139.3 to 262.3 ps (P12)
     - 136.6 to 251.9 ps

The worst setup endpoints are an operand select register fed from the instruction register (-53.9 ps), the
momentum SRAM's write data (-41.1 ps) and a copied gate's enable (-7.7 ps). The enables now fan out to the
copies across each element.

Global routing
==============

Global routing began with overflow and ran its extra iterations. The congestion reports count 5,293 congested
edges after five, 3,840 after ten and 3,813 after fifteen, and the run was stopped there. The edges lie in the
register file (x 40 to 120 um, y 100 to 160 um), on the read nets ``u_engine.u_registers.elements[...]``,
the copies' clock nets and their small trees, and the element enables that now reach the copies. P11, with
the same placement and no copies, routed globally without overflow (40.8%).

Trial with fewer copies
=======================

The same tree stage was run on a copy of P13's placement with groups of at most 32 registers within 40 um, by
the flow's make targets in a scratch folder (``GATE_GROUP_SPAN=40 GATE_GROUP_SINKS=32`` on the command line):

.. list-table::
   :header-rows: 1

   * - figure
     - P13 (24 um, 16 registers)
     - trial (40 um, 32 registers)
   * - gate copies
     - 2,453
     - 1,374
   * - clock pins over 60 ps at SS after the tree (placement parasitics)
     - 54, worst 220.7 ps
     - 6, worst 196.9 ps
   * - setup after the tree
     - -53.9 ps, TNS -1.02 ns
     - -21.0 ps, TNS -0.22 ns
   * - hold after the tree
     - +26.9 ps
     - +21.6 ps
   * - congested edges after 5, 10, 15 and 20 extra iterations of global routing
     - 5,293, 3,840, 3,813, not run
     - 2,502, 1,516, 1,211, 1,385 (then stopped)

The trial's worst clock pins are again element registers whose group kept a long leaf. Neither version
routes globally without overflow on this placement. After P13's tree the register file holds 80 to 96% cell
area in 20 um bins (x 40 to 100 um, y 100 to 160 um), against a placement density of 0.55, while the bins
south of it hold 50 to 75%. The next partition run keeps the larger groups and spreads the register file
(a lower placement density there), and it is judged at global routing.

.. image:: pictures/p13_gfi_partition_cts.png

Not run
=======

Repair on global routes, detailed routing, the views, GDS and sign-off of P13 and of the trial. No
equivalence check has yet run on a netlist with copied clock gates.
