=====================================
T10: the top under the slew limit
=====================================

T10 builds the top of commit c04ae64 on P14's early views (written from P14's tree stage): the flow of T9 with
``set_max_transition 320`` on the design in both of the top's SDCs. Synthesis to placement repair ran at six
threads in an earlier session; detailed placement, the tree stage, the shift-mode hold stage and global routing
with its repair ran at three threads as ORFS steps in the build folder, beside P14's detailed route. No later
stage was run.

Figures
=======

.. code-block:: text

   placement repair:   [INFO RSZ-0034] Found 4892 slew violations.   [INFO RSZ-0038] Inserted 20052 buffers in 4892 nets.
   tree stage:         [INFO FLW-0244] slow corner: core registers 529.3 ps, fabric registers 524.1 ps
                       [INFO FLW-0246] fabric clock root delayed by 19 buffers
   shift-mode hold (4_2_shift_hold.log): -209.9 ps on 251 endpoints before, 755 buffers, +19.9 ps after
   global routing:     overflow 0, 17.43% of the resources, 1,976,485 um (7 min 31 s)
   repair on the global routes: 459 slew violations, 716 buffers; 1,281 setup endpoints, 128 worked on,
                       [WARNING RSZ-0062] Unable to repair all setup violations.  1,246 hold buffers (5,611 s)

.. list-table::
   :header-rows: 1

   * - figure
     - T9 (no slew limit)
     - T10 (slew limit)
   * - buffers of the placement repair
     - 17,363
     - 20,052
   * - setup after the tree (the tree stage's own figure)
     - -670.2 ps, TNS -70.3 ns
     - -250.4 ps, TNS -40.73 ns
   * - ``make report-stage`` on ``5_1_grt.odb`` (global-route parasitics, slow corner)
     - -1,190.3 ps, TNS -95.13 ns, hold +20.9 ps
     - -204.5 ps, TNS -51.01 ns, hold +24.8 ps
   * - pins over the 320 ps slew limit on the global routes (scratch session, ``report_check_types``)
     - 865
     - 18 (worst 676.5 ps at the input of a test_mode buffer); no capacitance miss
   * - clock pins over 60 ps at SS
     - 15 of 10,127, worst 145.3 ps
     - 1 of 10,127, 92.9 ps (a crossbar skid register)

The slew limit removed the unbuffered partition scan input of T9, and the top now misses setup on the stream
distribution alone, apart from one scan output:

.. code-block:: text

   setup endpoints output port                 1  worst  -21.5 ps  scan_out[7] <- u_fabric_to_core.transfer_c1[17]$_DFFE_PP_/QN
   setup endpoints flop D                    877  worst -204.5 ps  u_partition_2/stream_in_data[248] <- u_stream_dist.g_in[2].read_pointer$_SDFFE_PN0P_/QN
   setup endpoints clock gate ENA              8  worst -116.7 ps  u_stream_dist.g_in[1].u_entry0_gate.u_icg/ENA <- u_stream_dist.g_in[1].entry1_route[1]$_SDFFE_PN0P_/QN
   setup endpoints flop D from port            1  worst -103.9 ps  u_stream_dist.g_out[0].skid_valid$_SDFFE_PP0P_/D <- stream_out_ready
   setup endpoints clock gate ENA from port    2  worst  -99.5 ps  u_stream_dist.g_out[0].u_skid_gate.u_icg/ENA <- stream_out_ready

The worst path runs from an input stage's read pointer to a site bit of the beat that it offers to partition 2.
The pointer's clock arrives at 574.3 ps and its output switches at 643.9 ps; six buffers of the pointer's
net take it to the select of that bit at 893.6 ps (249.7 ps), the select and 177.8 ps of wire and repeaters
bring the bit to the partition pin at 1,121.0 ps, against 916.5 ps required. The partition's view asks for the
bit 306 ps before its clock, since the partition decides its ``stream_in_ready`` from the kind and site of the
beat in the same cycle (the kind bits 255:254 ask for 200 to 224 ps, a payload bit about -25 ps). The
pointer selects all 256 bits of the head entry for both partitions and the next stage, so its net is a tree
of buffers. The next worst flop endpoints (the entry route registers, -198.4 ps) are the same loop closed
through the partition's ready and the take.

The scan output path is the fabric chain's last flop in ``fabric_to_core`` driving ``scan_out[7]`` through
19 repeaters across the die, against the 909 ps path delay that the SDC gives the scan outputs.

A trial of a change
===================

A trial gave each input stage a copy of the read pointer for each of its two partitions, toggling with it, to
select the header bits 255:242 that the partition reads in the offered cycle, while the pointer itself still
selected the rest. The change was made on a scratch copy of the RTL and is not committed: the top bench passed
with it (13 of 13 runs, 1,539 cycles a link, unchanged), but its mutant check, which draws new mutants for
changed RTL and prepares equivalence proofs of about 18 GB each, had not ended when the session closed, so the
pending list could not be brought into line with it.

The trial's top (T11, the scratch RTL on P14's early views, three threads) was taken through placement and
compared with T10's placement by ``make report-stage`` on ``3_place.odb`` (ideal clocks, slow corner):

.. list-table::
   :header-rows: 1

   * - figure
     - T10
     - trial
   * - setup
     - -626.4 ps, TNS -101.23 ns
     - -292.9 ps, TNS -33.34 ns
   * - failing flop D endpoints
     - 862, worst an entry route register of input stage 2
     - 244, worst ``u_partition_3/stream_in_data[9]``
   * - hold
     - +22.7 ps
     - +13.8 ps
   * - buffers of the placement repair
     - 20,052
     - 19,880

The trial's worst path is now a payload bit: the placement repair strings 20 buffers of about 30 ps each on the
pointer's net, which still selects about 500 bits, before the select of bit 9 for partition 3 (the pointer's
output at 109.1 ps, the last of those buffers at 764.4 ps). A copy of the pointer for each of the three
destinations of the beat (the two partitions and the next stage), each selecting the whole beat beside its
destination, is the next step; it adds about 512 selects a stage.
