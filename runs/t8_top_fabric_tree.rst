===============================================
T8: the top with the fabric tree delayed
===============================================

T8 builds the top of commit d2afc52 at six threads with two flow changes:

- ``clock_balance.tcl`` delays the fabric clock's root with a chain of BUFx2 cells until the fabric registers'
  mean latency lies within 10 ps of the top's core registers (run T7: shift-mode hold misses of up to
  668.6 ps from the fabric registers into the core synchronizers);
- ``shift_hold.tcl`` repairs hold under the shift constraints alone, in a session of its own after the tree
  stage, for the rest left by the 5% derate on two trees with no common path.

The floorplan and placement read the LEF of P13's early views; the tree stage and later read P14's early views
(written from P14's tree stage), copied into the same folder so that the placement's keys held. The two LEF
files are byte-identical.

A trial of the delay on T7's tree stage database (a scratch copy) brought the fabric registers from 182.4 to
681.7 ps against 685.2 ps for the core registers, and left shift-mode hold at -63.6 ps (the answer
synchronizers, 0.95 against 1.05 derate on about 700 ps of tree each); the shift-mode repair then met it with
20.0 ps.

Figures
=======

.. code-block:: text

   [INFO FLW-0244] slow corner: core registers 531.8 ps, fabric registers 171.6 ps
   [INFO FLW-0244] slow corner: core registers 531.8 ps, fabric registers 524.6 ps
   [INFO FLW-0246] fabric clock root delayed by 19 buffers
   shift-mode hold (4_2_shift_hold.log): -233.3 ps, TNS -18.9 ns before; 779 buffers; +19.8 ps after

After the tree: setup -110.9 ps (TNS -7.78 ns), functional hold -61.3 ps after 7,312 hold buffers (a stream
distribution scan input). Global routing had no overflow (17.59% of the resources, 1,987,507 um). The
repair on the global routes ended at -321.1 ps on ``scan_out[39]`` (endpoint TNS -10.29 ns, 324 endpoints)
and met hold with +20.0 ps after 1,915 buffers; 10 of 10,127 clock pins were over 60 ps at SS (worst
74.8 ps, a stream distribution entry register). Detailed routing started and was stopped with the session.

Read afterwards on ``5_1_grt.odb``
==================================

The crossings' functional bound (909 ps, ``set_max_delay -ignore_clock_latency``) was read in the next
session with the functional SDC on the global routes' parasitics, the clock wires estimated on M5 as in
``make report-stage``. Neither direction fails:

.. code-block:: text

   fabric_clk to core_clk   worst u_fabric_to_core.seq_c0[18]/D            810.67 ps of 889.50   +78.83 ps
   core_clk to fabric_clk   worst u_fabric_to_core.u_status_sync.sync_meta[0]/D  179.81 ps of 876.80  +696.99 ps

``make report-stage`` on the same database read setup -177.1 ps (TNS -10.21 ns) and hold +25.6 ps. By kind:

.. code-block:: text

   output port                     3  worst  -177.1 ps  scan_out[39] <- scan_retime[31]
   clock gate ENA                  9  worst  -123.8 ps  u_stream_dist.g_out[1].u_skid_gate.u_icg/ENA
   flop D                        315  worst  -105.0 ps  u_stream_dist.g_in[3].entry0_route[0]/D
   clock gate ENA from port        4  worst   -60.5 ps  u_stream_dist.g_out[0].u_skid_gate.u_icg/ENA

The output port's path is one wire: ``scan_out[39]``'s port buffer (``output677``) stands at x = 478 um,
beside its retiming register, and its net runs 548 um to the pin on the east edge (2,970.6 ps of slew and
986.2 ps of wire at the pin). T7's placement has the buffer at the same place: the placer sees the two nets of
a port buffer as equally long wherever it stands between its logic and its pin, and the repairs after
placement and on the global routes left that net unbuffered (why was not read). The top's placement hook now
puts the 841 port buffers beside their pins (commit c46012e), so that the long net is the internal one, which
the repair buffers. The clock gate's path is a chain of 15 repeaters that the repair laid on the merge select
of output node 1, whose loads are the 256 skid and 256 main data registers; the gate's enable hangs at the
chain's far end.

Not run
=======

Detailed routing to completion, GDS, IR analysis of the M8/M9 grid and the sign-off run of T8. T8 is
superseded by T9, which places the port buffers beside their pins.
