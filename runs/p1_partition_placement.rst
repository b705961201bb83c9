======================================
P1: first placement of the partition
======================================

The full partition RTL (engine, control, halo client and server, seven macros) was synthesized, floorplanned and
placed at 0.909 ns with eight threads, from the RTL of commit 2c32fb6 with the LVT library for synthesis and
ABC's area script. It decided the outline and showed where the RTL must change before closure.

Synthesis gave 91,208 cells (7,228 buffers), of which sign-off's size check counts 83,972 logic cells and
9,584 registers, with 112 clock gates. The planned size was 24,000 and the limit of the check is 72,000. The
outline was set from this synthesis at 52% utilization and 1.4:1, a core of 243.2 x 173.9 um, well above the
194 x 139 um of the plan. LANES stays at 1: the model already shows that two lanes miss the throughput target,
and two lanes would add about 48,000 cells by the engine's own estimate.

Global routing on M2 to M6 finds no overflow (31% of the resources used, M2 43%), and the floorplan and scan
check passes (16 chains of 599 flops, all on ``core_clk``, SLVT 0.7%).

.. code-block:: text

   === placed, slow corner
   worst slack max -369.81
   tns max -762983.94
   stream_in_ready (output)              382.00  751.81 -369.81 (VIOLATED)
   u_engine.g_cmac[0].u_lane.br[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  858.72 1121.25 -262.53 (VIOLATED)
   u_engine.u_registers.g_matrix[2].g_element[6].g_store.value[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  845.59 1084.40 -238.81 (VIOLATED)

   M2              867209        371131           42.80%             0 /  0 /  0
   Total          4527719       1401615           30.96%             0 /  0 /  0

The worst path is the stream input's same-cycle ready, which took 500 ps of top budget on each side. Its spine
stage sits at the partition's edge, so the budget was cut to 200 ps a side for that port, and the configuration
ports (``seq_eps``, ``seq_c0``, ``seq_c1``, ``seq_grid``, 131 to 239 ps short) now pass a register at the
partition's edge. Inside the engine, the lane's ``busy`` select fans out to the operand multiplexers (262 ps
short), and the write stage of the matrix registers adds a 24-bit sum before a fanout to 72 elements (238 ps
short). Both need RTL restructuring, which is under way together with a smaller register file.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - global placement
     - -370
     - -763
     - 9,900 of 41,602
   * - global route estimate
     - -379
     - -1,041
     -
   * - placement repair and legalization
     - -366
     - -737
     - 9,423
   * - clock tree and repair (one trial)
     - -349
     - -1,316
     - 13,895

Hold at the fast corner was +5.6 ps after placement and +8 ps after the tree, with 1,739 hold buffers. The
trial clock tree gave a mean insertion of 331 ps (155 to 425 ps) and 270 ps of skew, above the partition's
250 ps budget, because gated branches and the SRAM clock pins are not yet balanced. Routing was not run.

Not checked in this run: routing, parasitics, the fast corner after routing, power and IR drop.

.. image:: pictures/p1_gfi_partition_placed.png
   :width: 600
