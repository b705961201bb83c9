==================================================
P2: partition placement after the engine rework
==================================================

The partition was synthesized and globally placed by ``make ci`` in a clean clone of commit 589e187, with six
threads, after three changes that P1 called for: Booth carry-save multipliers and one-hot read selects in the
engine, the write stage's add moved into the lane's accumulate stage, and the outline derived again at 52%
for the smaller netlist. The configuration ports are registered at the partition's edge and the stream input's
same-cycle ready has 200 ps of the cycle on each side.

.. code-block:: text

   ok: core 235.28 x 168.21 um, aspect 1.399
   ok: utilization 53.3% (cells 10822 um2, macros 10286 um2)
   ok: 16 chains of 629 to 630 flops
   worst slack max -212.83
   tns max -128582.41
   worst slack min 23.60
   u_link_read.load_row1[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  847.62 1060.45 -212.83 (VIOLATED)

Timing was read with OpenSTA on the globally placed database (placement parasitics, SS libraries, the
functional SDC, ideal clocks).

.. list-table::
   :header-rows: 1

   * - figure
     - P1
     - P2
   * - placed cells
     - 95,890
     - 78,444
   * - synthesized logic cells (sign-off's size count)
     - 83,972
     - 68,033 (at commit 1f96096, one step later)
   * - core
     - 243.2 x 173.9 um
     - 235.3 x 168.2 um
   * - setup WNS, global placement
     - -370 ps
     - -213 ps
   * - setup TNS, global placement
     - -763 ns
     - -129 ns
   * - hold WNS at the slow corner, global placement
     - +5.6 ps (fast corner)
     - +23.6 ps

The worst paths now end in ``link_read``'s stream-load row register, fed from ``stream_in_data`` through the
stream port, and start at ``seq_sweep_active``, which enters with 500 ps of outside delay and steers the bank
write path (-313 ps in a separate run of the same RTL). Both call for a register stage at the partition's
edge. Inside the engine the operand read into the lane's operand register is the longest register-to-register
path (-210 ps); moving the register-file read one cycle earlier removes it, and that change waits for the
benches' cycle figures to be updated, since it adds about 13 cycles a link.

Not run: detailed placement, clock tree and routing of this netlist.

.. image:: pictures/p2_gfi_partition_placed.png
   :width: 600
