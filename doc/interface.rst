=====================
Yachats-GFI Interface
=====================

``gfi_top`` exchanges links and momenta with the chip's memory fabric over one 256-bit stream in each direction,
takes its configuration and sweep commands over a 32-bit AHB-Lite slave, and raises one interrupt. Inside, the
eight ``gfi_partition`` instances connect to the stream distribution, the halo crossbar and the sweep sequencer.
The stream, halo and sequencer ports are synchronous to ``core_clk``, and the AHB-Lite ports to ``fabric_clk``.

Number formats, the sweep schedule, reset behaviour and the reset minimum lengths are given in Yachats-GFI
Specification.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 0.909 ns
   * - ``fabric_clk``
     - in
     - 1
     -
     - register slave clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``stream_in_valid``
     - in
     - 1
     - core
     - input beat valid
   * - ``stream_in_ready``
     - out
     - 1
     - core
     - input beat taken when valid is also high
   * - ``stream_in_data``
     - in
     - 256
     - core
     - input beat
   * - ``stream_out_valid``
     - out
     - 1
     - core
     - output beat valid
   * - ``stream_out_ready``
     - in
     - 1
     - core
     - output beat taken when valid is also high
   * - ``stream_out_data``
     - out
     - 256
     - core
     - output beat
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - fabric
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - transfer size, only 3'b010 is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - bus ready
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0 OKAY, 1 ERROR
   * - ``ahb_irq``
     - out
     - 1
     - fabric
     - interrupt, level, active high
   * - ``scan_enable``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 136
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 136
     -
     - chain outputs

``scan_in`` and ``scan_out`` bits 7:0 are the top's own chains (bit 7 the ``fabric_clk`` chain), and bit
8 + 16p + c is chain c of partition p. A partition chain passes one register of the top before its ``scan_out``
pin, so it is one flop longer at the top's pins than inside the partition. In functional mode ``scan_enable`` and
``test_mode`` are low.


Stream
======

A beat is transferred in a cycle in which valid and ready are both high. Once the sender raises valid it keeps
valid high and the data unchanged until the beat is transferred. This holds for the host on ``stream_in`` and for
the design on ``stream_out``.

Beat format
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [255:254]
     - kind: 0 momentum, 1 link, 2 and 3 reserved
   * - [253:251]
     - partition
   * - [250:249]
     - direction mu
   * - [248:242]
     - site s in the window of that partition
   * - [241:240]
     - zero on output, not checked on input
   * - [239:0]
     - payload

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - kind
     - payload
   * - momentum
     - [191:0] eight 24-bit reals in the momentum word format, [239:192] zero on output and ignored on input
   * - link
     - [107:0] row 0, [215:108] row 1, each six 18-bit reals in the link bank row format, [239:216] zero on
       output and ignored on input

The momentum word and link bank row formats are given in Yachats-GFI Specification, section Memories.

Input
-----

The stream distribution steers each input beat, in arrival order, to the partition named in its header. A beat
that partition k or k+4 does not take at once stops input stage k of the spine, so later beats for columns k to 3
wait behind it. Later beats for the columns west of k are still taken until the stages between it and the port are
full. ``stream_in_ready`` is low while the core domain is in reset.

A partition treats a beat as follows. A sweep is active from its start to the end of its last group, and the
partition is on group g from the command for group g until the command for group g+1.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - beat
     - outcome
   * - link, no sweep active
     - written to words 2s and 2s+1 of bank mu, whatever the parity of s
   * - link, sweep active
     - taken and dropped
   * - momentum, partition in LOAD of group g, site of the sweep parity in group g, slot not yet written in
       this LOAD
     - written to the slot 4k + mu of the site of rank k
   * - momentum, sweep active, fits group g+1 while the partition is on group g
     - held: not taken (ready low) until the partition starts LOAD of group g+1, at the earliest in the cycle
       after that command
   * - momentum, sweep active and no group command yet
     - held until the command for group 0, then treated by the other rows
   * - momentum with the wrong parity, in a group other than g and g+1, for a slot already written in group g,
       or with no sweep active
     - taken and dropped
   * - reserved kind (2 or 3)
     - taken and dropped

The partition decides each beat by ``seq_sweep_active`` in the cycle before it takes the beat, the value that also
sets ``stream_in_ready``. A momentum beat presented before the first command of a sweep, or with no sweep active,
sees ``stream_in_ready`` low in its first cycle, because the partition reads the sweep state a cycle late. From the
next cycle it is held if a sweep is active and taken and dropped if not.

Each dropped beat pulses ``seq_drop`` of its partition for one cycle, is counted in DROP_COUNT and sets the DROP
bit of STATUS. The site index of a link beat is not checked against the parity, and any site from 0 to 127 is
valid. The partition does not check the partition field, because the stream distribution delivers only beats that
name it.

The host sends the beats of all eight partitions for group g before any beat of group g+1, in any order within
the group, and drains ``stream_out``. Under this rule a held beat is taken once all partitions have finished
group g, because all beats of group g are ahead of it. If the rule is broken, a held beat can stop the input for
good, and only a core reset clears the stall. Link beats are sent only when STATUS.BUSY reads 0, and START is
written only after the last link beat has been taken from ``stream_in``. A link beat taken after the address phase
of a START write may be dropped.

Output
------

In DRAIN each partition sends its 64 results in slot order (slot n = 4k + mu). The stream distribution merges the
partitions round-robin, one beat at a time, among those with a beat ready, so beats of different partitions
interleave freely while the order within a partition is kept.

With the spine empty, a beat that partition k or k+4 hands over in cycle 0 is valid on ``stream_out`` in cycle
k + 1. On the input side a beat taken from ``stream_in`` in cycle 0 is offered to partition k or k+4 in cycle k + 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - sweep
     - out beat
   * - force
     - kind 0, partition, mu, site, payload P' in the momentum word format
   * - update
     - kind 1, partition, mu, site, payload the two rows of U' as stored in the bank

``stream_out_valid`` is low while the core domain is in reset, from the edge given in Yachats-GFI Specification,
section Resets.


AHB-Lite register slave
=======================

The slave accepts 32-bit transfers (``ahb_hsize`` = 3'b010) at word-aligned addresses. A transfer with another size
or with ``ahb_haddr[1:0]`` not zero gets an ERROR response and has no effect. A read of an unmapped address
returns 0, and a write to it or to a read-only field is ignored, both with OKAY. A write to CONTROL takes one wait
state, and more when START is set. All other transfers complete without wait states. An ERROR response takes two
cycles, ``ahb_hreadyout`` low then high with ``ahb_hresp`` high in both.

While the slave is in reset ``ahb_hreadyout`` is low. A transfer presented in the first cycle after
``fabric_rst_n`` rises is held until the slave leaves reset and then completes normally.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 14 52

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CONTROL
     - W
     - 0
     - bit 0 START, bit 1 KIND (0 force, 1 update), bit 2 PARITY. A read returns KIND and PARITY as last
       written and 0 in bit 0
   * - 0x04
     - STATUS
     - R, W1C
     - 0
     - bit 0 BUSY, bit 1 CORE_RESET, bit 2 DROP (W1C), bit 3 DONE (W1C)
   * - 0x08
     - EPS
     - RW
     - 0
     - [23:0] step size, Q2.22
   * - 0x0C
     - COEF_PLAQ
     - RW
     - 0
     - [23:0] c0, Q4.20
   * - 0x10
     - COEF_RECT
     - RW
     - 0
     - [23:0] c1, Q4.20
   * - 0x14
     - GRID
     - RW
     - 0x45
     - [7:0] {gt, gz, gy, gx}, two bits each
   * - 0x18
     - DROP_COUNT
     - R
     - 0
     - [7:0] dropped beats modulo 256
   * - 0x1C
     - IRQ_ENABLE
     - RW
     - 0
     - bit 0 DROP, bit 1 DONE

Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - meaning
   * - BUSY
     - 1 from the OKAY of an accepted START until the end of the sweep, otherwise the core's sweep-active state
       synchronized within four ``fabric_clk`` cycles. The synchronizer has no reset, so the first read after a
       fabric reset shows a running sweep
   * - CORE_RESET
     - 1 while the reset of any partition column is asserted, synchronized, within four ``fabric_clk`` cycles
   * - DROP
     - set when a beat is dropped
   * - DONE
     - set when a sweep ends after the barrier of group 3, with BUSY already reading 0. DONE can be set, and BUSY
       read 0, while up to eight results of the sweep are still in the spine, which the host takes from
       ``stream_out``. A sweep abandoned by a core reset does not set DONE. A fabric reset clears DONE, even that of
       a sweep that ended a few ``fabric_clk`` cycles before it, and a sweep that ends while ``fabric_rst_n`` is low
       sets DONE after the reset
   * - DROP_COUNT
     - counts the dropped beats of all partitions, several in one core cycle included. The count steps once per
       core cycle and is then synchronized, so it is exact once no beat has been dropped for 32 ``fabric_clk``
       cycles. It is held in the core domain, so a core reset clears it and a fabric reset does not. It can read any
       value while CORE_RESET reads 1
   * - ``ahb_irq``
     - high while DROP and IRQ_ENABLE bit 0, or DONE and IRQ_ENABLE bit 1, are both set. It is registered and
       follows them one ``fabric_clk`` cycle later (after a W1C at edge E, STATUS reads 0 from E and ``ahb_irq``
       falls at E+1)

A W1C write of 1 clears the bit. If the bit is set by an event in the same cycle, the set wins.

START
-----

A write to CONTROL updates KIND and PARITY whatever the outcome of its START. A START that passes the checks of the
fabric side copies EPS, COEF_PLAQ, COEF_RECT, GRID, KIND and PARITY into transfer registers and sends a request to
the core. The transfer registers have no reset and change only at the next request, so a fabric reset during the
handshake cannot change what the core copies. If the core accepts, it copies the transfer registers into its shadow
registers (the ``seq_grid``, ``seq_eps``, ``seq_c0`` and ``seq_c1`` of all partitions) and starts the sweep. A
request raised before a core reset is not answered after it.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - condition at the START write
     - response
     - effect
   * - GRID fields do not sum to 3
     - one wait state, then ERROR
     - no request to the core
   * - CORE_RESET reads 1
     - one wait state, then ERROR
     - no request to the core
   * - core out of reset, no sweep active
     - wait states, then OKAY
     - shadow registers loaded, sweep started, BUSY reads 1
   * - sweep active
     - wait states, then ERROR
     - nothing copied, the running sweep continues
   * - CORE_RESET rises during the wait states
     - ERROR
     - request cleared, no sweep
   * - ``fabric_rst_n`` falls during the wait states
     - transfer abandoned
     - the sweep starts with the transfer registers if the core had taken the request, else no sweep

A START is answered after one round trip across the clock domains, within 16 ``fabric_clk`` cycles of its data
phase, whether or not a sweep is running. After a fabric reset the host reads BUSY to learn whether a sweep is
running.

The configuration registers can be written at any time. A write during a sweep changes only the fabric copy, which
a later START copies. A START during a sweep is rejected and does not wait for the sweep to end.


Partition ports
===============

All ports of ``gfi_partition`` are synchronous to ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 60

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from the sequencer stage of the partition's column
   * - ``stream_in_valid``, ``stream_in_ready``, ``stream_in_data``
     - in, out, in
     - 1, 1, 256
     - input beats for this partition
   * - ``stream_out_valid``, ``stream_out_ready``, ``stream_out_data``
     - out, in, out
     - 1, 1, 256
     - result beats of this partition
   * - ``halo_req_out_valid``, ``_ready``
     - out, in
     - 1, 1
     - client request to the crossbar
   * - ``halo_req_out_dest``, ``_tag``, ``_addr``
     - out
     - 3, 2, 9
     - server partition, reorder slot, {mu, site}
   * - ``halo_req_in_valid``, ``_ready``
     - in, out
     - 1, 1
     - request arriving at the server
   * - ``halo_req_in_src``, ``_tag``, ``_addr``
     - in
     - 3, 2, 9
     - requesting partition, its reorder slot, {mu, site}
   * - ``halo_rsp_out_valid``, ``_ready``
     - out, in
     - 1, 1
     - server response to the crossbar
   * - ``halo_rsp_out_dest``, ``_tag``, ``_last``, ``_data``
     - out
     - 3, 2, 1, 128
     - requesting partition, its slot, word 1 marker, bank word
   * - ``halo_rsp_in_valid``, ``_ready``
     - in, out
     - 1, 1
     - response arriving at the client
   * - ``halo_rsp_in_tag``, ``_last``, ``_data``
     - in
     - 2, 1, 128
     - reorder slot, word 1 marker, bank word
   * - ``seq_partition_id``
     - in
     - 3
     - partition number p, tied at the top
   * - ``seq_grid``
     - in
     - 8
     - {gt, gz, gy, gx}
   * - ``seq_eps``, ``seq_c0``, ``seq_c1``
     - in
     - 24 each
     - shadow configuration
   * - ``seq_sweep_active``
     - in
     - 1
     - sweep in progress
   * - ``seq_cmd_valid``
     - in
     - 1
     - start group, one cycle
   * - ``seq_cmd_kind``, ``seq_cmd_parity``, ``seq_cmd_group``
     - in
     - 1, 1, 2
     - kind (0 force, 1 update), parity, group of the command
   * - ``seq_group_done``
     - out
     - 1
     - commanded group finished
   * - ``seq_drop``
     - out
     - 1
     - one-cycle pulse per dropped beat
   * - ``scan_enable``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - chain c on bit c

From the cycle after the first ``core_clk`` edge at which ``core_rst_n`` is low until the reset ends,
``stream_in_ready``, ``halo_req_in_ready``, ``stream_out_valid``, ``halo_req_out_valid``, ``halo_rsp_out_valid``,
``seq_group_done`` and ``seq_drop`` are low. ``stream_out_ready`` arrives late in the cycle, because the spine forms
it from ``stream_out_valid``, and the partition uses it only to advance its output register.


Sequencer interface
===================

The sequencer drives the ``seq_*`` inputs of the partitions through one register stage per column, and the done
flags and drop pulses return the same way (Yachats-GFI Specification, section Sequencer stages). Partitions k and
k+4 see each sequencer output in the same cycle, k cycles after partitions 0 and 4.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - signal
     - rule
   * - ``seq_grid``, ``seq_eps``, ``seq_c0``, ``seq_c1``
     - loaded from the transfer registers when a START is accepted, and stable while ``seq_sweep_active`` is high
   * - ``seq_sweep_active``
     - rises no later than the command for group 0 and falls after all eight partitions show ``seq_group_done`` for
       group 3. The partition registers it at its edge, and its stream port acts on the value of the cycle before
   * - ``seq_cmd_valid``
     - high for one cycle, with kind, parity and group valid, in the same cycle at both partitions of a column
       and up to three cycles apart between columns. The groups of a sweep come in the order 0 to 3 with the kind
       and parity of the sweep
   * - ``seq_group_done``
     - low in the cycle after a command and until the group's DRAIN has handed over its last beat and, in a force
       sweep, all halo responses of the group have arrived. It then stays high until the next command
   * - ``seq_drop``
     - one cycle per dropped beat, at most one per cycle

A command reaches a partition only when it is idle: after reset, or while ``seq_group_done`` is high. The sequencer
issues the command for group g+1 only after all eight ``seq_group_done`` are high for group g. This barrier also
ensures that no halo request or response is in flight at the end of a group.


Halo protocol
=============

In a force sweep a partition fetches links held by other partitions through its client, and answers the requests of
other partitions through its server. Both crossbar directions use valid/ready with the rule of section Stream: once
valid is high, the sender keeps valid and the other fields unchanged until the transfer.

Client
------

A request names the server partition (``halo_req_out_dest``), a reorder slot (``_tag``) and the link
(``_addr`` = {mu[1:0], site[6:0]}, the site in the server's window). The client keeps these rules:

- Requests are sent only in COMPUTE of a force group, and not to the partition's own number.
- A request is sent only with its reorder slot reserved, and its tag is not reused until word 1 of its response
  has arrived.
- Requests are at least two cycles apart.
- ``halo_rsp_in_ready`` is high whenever the partition is out of reset.

Responses for different tags can arrive in any order. The reorder buffer returns the links to the engine in request
order. Bits [127:108] of a response word are ignored.

Server
------

The server takes a request into a queue of four entries while ``halo_req_in_ready`` is high and answers in the order
taken. The response carries ``halo_rsp_out_dest`` = the request's source, the request's tag and the two bank words
of the link: word 2s (row 0) with ``_last`` = 0, then word 2s+1 (row 1) with ``_last`` = 1. Word 1 is valid in the
cycle after word 0 is taken. ``halo_rsp_out_data`` is the bank word as read, with bits [127:108] zero for words
written by the design. The bank read waits while the response register is held by ``halo_rsp_out_ready``.

With an idle server, word 0 is valid in the third cycle after the cycle in which the request was taken, or the
fourth when the bank is reading the second word of a local read. The request waits one cycle in the queue, the bank
is read in the next, and the bank's read data goes straight into the server's response register.

Crossbar
--------

Each crossbar input has a two-word skid buffer. On the request side each output arbitrates round-robin among the
inputs that address it, and the granted request enters the output's two-word skid buffer in the same cycle.

On the response side the arbitration runs one cycle ahead of the transfer. Each output grants one of the inputs
whose registered word addresses it, round-robin, and holds the grant in a register. In the next cycle the
registered grant selects that input's word into the output stage and takes it from the input, so the grant's
fanout to the 131-bit multiplexer and to the input stages never shares a cycle with the arbitration. A grant stays
with its input from word 0 until the last word has passed, so both words of one response reach the client back to
back and no other response comes between them. The input whose last word passes is left out of the arbitration in
that cycle, because its next word is not yet in its register.

Each response output is a skid buffer of two words. A word passes only while the skid register is empty, and it is
loaded into the output register when that register is empty or its word is taken, otherwise into the skid register.
``halo_rsp_in_ready`` therefore loads only the registers of its own output and reaches neither the arbitration nor
the input stages. With ready high the output passes a word every cycle and adds no cycle to the round trip.

Timing
------

Without contention a halo link returns within 11 core cycles. The registers on the path hold the request or
response in these cycles:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - register
   * - 0
     - client port register (``halo_req_out_valid`` high)
   * - 1
     - crossbar request input register
   * - 2
     - crossbar request output register (``halo_req_in_valid`` high at the server)
   * - 3
     - server request queue
   * - 4
     - link bank read of word 0
   * - 5
     - server response register, word 0 (``halo_rsp_out_valid`` high)
   * - 6
     - crossbar response input register
   * - 7
     - crossbar response grant register
   * - 8
     - crossbar response output register (``halo_rsp_in_valid`` high at the client)
   * - 9
     - client port register, word 0
   * - 10
     - client port register, word 1

Word 1 reaches the client in cycle 10, or in cycle 11 when the bank read of word 0 waits for the second word of a
local read, within the limit of 11 that the specification allows. The halo round-trip check measures these cycles
on the top bench's workload.


Shared resources and ordering
=============================

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - resource
     - requests that meet
     - outcome
   * - link bank port (one per bank)
     - stream load, halo server read, write-back, local read, drain read
     - priority in that order, local and drain reads equal. A request that loses waits, and none is dropped. Stream
       loads occur only with no sweep active. In a force sweep only server and local reads meet. A server read
       delays a local read by one cycle per word, and waits for the second word of a local read already under way.
       In an update sweep write-back and local reads meet, and the drain reads start after the last write-back of
       the group. A word is not read and written in the same cycle, and the only read of a word written in the same
       sweep is the drain read, which returns the new value
   * - link bank word
     - link beat during a sweep
     - beat dropped, bank unchanged
   * - momentum stage
     - stream port, engine
     - the stream port owns it in LOAD and DRAIN, the engine in COMPUTE, so they do not meet
   * - momentum slot
     - two beats for one slot in one LOAD
     - first written, later ones dropped
   * - staple cache
     - engine only
     - program order, one access per cycle
   * - crossbar request output
     - clients addressing one server
     - round-robin, one request per grant. Order between clients is free, and requests of one client to one server
       keep their order
   * - crossbar response output
     - servers answering one client
     - round-robin, both words of a response per grant. Order between servers is free, and the client restores
       request order
   * - server queue
     - requests beyond four entries
     - ``halo_req_in_ready`` low, request waits in the crossbar
   * - stream input
     - beats for different partitions
     - taken in arrival order. A beat held at column k stops later beats for columns k to 3, and those for columns
       west of k once the stages between it and the port are full
   * - stream output
     - eight partitions
     - round-robin per beat. Order between partitions is free, slot order within a partition
   * - configuration registers
     - AHB-Lite write during a sweep
     - fabric copy changes, shadow registers unchanged until the next accepted START
   * - CONTROL
     - START during a sweep
     - ERROR, nothing copied
   * - STATUS sticky bit
     - event and W1C write in one cycle
     - bit set
   * - DROP_COUNT
     - drops at several partitions in one cycle
     - all counted
   * - stream input, beats that fit nothing
     - reserved kind, wrong parity, other group, written slot, momentum with no sweep, link during a sweep
     - taken, dropped, counted
