=========================================
T9: the top with its port buffers moved
=========================================

T9 builds the top of commit c46012e at three threads, on P14's early views (written from P14's tree stage),
through global routing. Its one change against T8 is in the placement hook: the 841 port buffers are put
beside their pins after global placement (``FLW-0221``), since T8 left ``scan_out[39]``'s buffer 548 um from
its pin. The tree and the global-route stages were run as ORFS steps in the build folder (the tree stage by
``make gfi_top-cts``, global routing by ``do-5_1_grt`` with the flow's settings), and no later stage. Its
global-route hook was that of commit 8fa8c96 (no fresh route after the repair).

Figures
=======

.. code-block:: text

   [INFO FLW-0221] 841 port buffers placed beside their pins
   [INFO FLW-0244] slow corner: core registers 529.6 ps, fabric registers 171.3 ps
   [INFO FLW-0244] slow corner: core registers 529.6 ps, fabric registers 524.3 ps
   [INFO FLW-0246] fabric clock root delayed by 19 buffers
   shift-mode hold (4_2_shift_hold.log): -239.4 ps, TNS -19.5 ns before; 810 buffers; +20.0 ps after

.. list-table::
   :header-rows: 1

   * - figure
     - T8
     - T9
   * - setup after the tree (tree stage's report)
     - -110.9 ps, TNS -7.78 ns
     - -670.2 ps, TNS -70.3 ns
   * - global routing
     - overflow 0, 17.59%, 1,987,507 um
     - overflow 0, 17.38%, 1,961,511 um (241 s)
   * - repair on the global routes
     - -321.1 ps at its end, 1,915 hold buffers
     - -1,190.3 ps at its end (146 of 1,463 endpoints repaired, 4,218 s), 1,278 hold buffers, +20.0 ps
   * - ``make report-stage`` on ``5_1_grt.odb``
     - -177.1 ps, TNS -10.21 ns, hold +25.6 ps
     - -1,190.3 ps, TNS -95.13 ns, hold +20.9 ps
   * - clock pins over 60 ps at SS
     - 10 of 10,127, worst 74.8 ps
     - 15 of 10,127, worst 145.3 ps

The worst path is now a wire inside the top: ``scan_in[87]``'s port buffer (``input312``) stands beside its
pin, and its output net runs unbuffered to ``u_partition_4/scan_in[15]`` (158.4 fF, 6,301 ps of slew and
2,088 ps of wire at the pin). The move took the long wire from the port side of the buffer to its logic side,
as intended, but the repair does not buffer that net either: neither the partition's views nor the ports
carry a slew limit, and the SDC set none. With ``set_max_transition 320 [current_design]`` added in a scratch
session on the same database, 865 pins read over the limit against 8 without it, the worst that scan input at
6,312 ps. The top's SDCs now set that limit (commit c04ae64), so that the repair sees these nets.

The stream distribution's paths are worse as well: 1,224 flop D endpoints fail, the worst by -357.7 ps from
``g_in[2].read_pointer`` through ``u_partition_6``'s combinational arc to ``stream_in_ready`` (397.4 ps from
the last repeater's output to that pin, wire and arc together; they were not read apart). Whether the slew
limit helps these paths is not known. The crossings' 909 ps bound was not read on T9.

Run T10 (commit c04ae64, the slew limit in the SDCs, otherwise as T9) was started late in the session and
reached its placement repair before the session ended. That repair found 4,892 slew violations and inserted
20,052 buffers (T9: 4,795 and 17,363), and the net from ``scan_in[87]``'s port buffer to
``u_partition_4/scan_in[15]`` now runs through five BUFx16f repeaters about 135 um apart, where T9 had none.
T10's tree stage and later were not reached.

Not run
=======

Detailed routing, GDS and the sign-off run of T9, which is superseded by a run with the slew limit.
