===============================================
P3: first partition clock tree and global route
===============================================

The partition of commit ff8d635 (the RTL of P2 with the link FIFO stored inverted) was taken by ``make
gfi_partition-route NUM_CORES=8`` through the clock tree and global routing. The run was stopped in the timing
repair after global routing, because that repair was working on paths that do not exist in functional mode.

.. code-block:: text

   [INFO RSZ-0094] Found 11095 endpoints with setup violations.
       final |  3 |  823 |  67 | 17 | 14 | +0.1% | -164.683 | -37687.9 | -623346.2 | 10519 | u_stream.u_main_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 8941 hold buffers.
   Total          4154250       1705400           41.05%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:09:45

The clock tree was read again by ``make report-stage STAGE=4_cts`` (slow corner, placement parasitics with the
clock nets on M5, port budgets from the tree's mean arrival). The endpoints that fail split as follows.

.. code-block:: text

   worst slack max -161.70
   worst slack min 29.47
   setup endpoints clock gate ENA from port     2  worst -161.7 ps  u_stream.u_main_gate.u_icg/ENA <- seq_sweep_active
   setup endpoints flop D                     543  worst -130.8 ps  u_engine.g_cmac[0].u_lane.br[11]/D <- u_engine.g_lane[0].busy/QN
   setup endpoints flop D from port           278  worst -127.0 ps  u_engine.u_writeback.write_row0/D <- seq_sweep_active
   setup endpoints flop SE from port         9003  worst -125.8 ps  u_halo_server.skid_data[33]/SE <- scan_enable
   setup endpoints sram wd_in from port       448  worst -124.2 ps  u_link_read.link_bank_3.u_macro/wd_in[20] <- seq_sweep_active
   setup endpoints sram wd_in                  12  worst  -44.1 ps  momentum_stage.u_macro/wd_in[156] <- u_engine.ir[35]/QN
   setup endpoints clock gate ENA               6  worst  -35.0 ps  u_engine.u_registers.g_scalar[3].u_gate.u_icg/ENA <- u_engine.ir[38]/QN

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - register clock latency, slow corner
     - 143 to 225 ps (82 ps skew)
   * - setup WNS and TNS after the tree
     - -161.7 ps, -597 ns (of which 9,003 scan-enable endpoints)
   * - hold buffers inserted after the tree
     - 8,941 (+4.2% cell area)
   * - global route overflow
     - 0, after 30 extra iterations
   * - global route usage
     - M2 50%, M3 51%, M4 44%, M5 28%, M6 29%

Diagnosis. The flow leaves ``scan_enable`` and ``test_mode`` free so that shift paths get hold repair, but that
also timed their 9,003 scan-enable pins for setup at the functional period, where they are held low. Their
setup belongs to shift mode. The functional SDC now sets ``set_false_path -setup`` from both ports in the flow's
reading alone (commit ff8d635); sign-off's functional mode still holds them by case analysis. The remaining
failures are the ones P2 named: ``seq_sweep_active`` enters with 500 ps of outside delay and steers the bank
write and the stream port's clock gate, and the engine's operand read shares a cycle with issue and decode.
The RTL changes of commits 7c86201, b6675a4, 9420bdd and 9e56040 take both apart. Routing congestion stayed
local, in the matrix registers' 72 element clock gates (x 72 to 77 um, y 87 to 97 um), and global routing
converged.

Not run: detailed routing, the final stage and sign-off, which were left to the next run on the new RTL.

.. image:: pictures/p3_gfi_partition_cts.png
   :width: 600
