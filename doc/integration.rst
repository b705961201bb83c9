=============================
Yachats-GFI Integration Notes
=============================

Yachats-GFI is delivered as one hardened block, ``gfi_top``, which contains eight placements of the hardened
partition ``gfi_partition``. The chip places one ``gfi_top`` beside the Dirac-operator tiles, connects its stream
ports to the memory fabric and its AHB-Lite slave to the host bus, and feeds it from the chip's clock tree and
supply bumps. Its function, registers and port protocols are given in Yachats-GFI Specification and Yachats-GFI
Interface.


Revisions and views
===================

Two revisions are delivered. The base revision converts updated links to the stored format by truncation. The ECO
revision rounds to nearest, ties to even, and differs from the base only inside the write-back logic of the
partition. Both revisions have the same outline, pins, power grid and clock tree, so either can be placed without
a change at chip level. The choice between them is made after reversibility runs on first silicon.

The Makefile builds the views of each level and revision from a clean checkout under ``build/LEVEL/REVISION/``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - view
     - ``gfi_top``
     - ``gfi_partition``
   * - GDS
     - full layout, partitions included
     - full layout
   * - LEF
     - abstract for chip placement
     - abstract used by the top
   * - Liberty
     - slow, fast and typical timing models
     - slow, fast and typical timing models used by the top
   * - netlist
     - final Verilog netlist
     - final Verilog netlist
   * - SPEF
     - extracted parasitics
     - extracted parasitics
   * - SDC
     - modes ``func`` and ``shift``
     - modes ``func`` and ``shift``
   * - pin order
     - port, edge, layer and position of each pin
     - port, edge, layer and position of each pin

The pin order is written from the placed database of each level, so it matches the LEF.

Figures that rest on the macro views are estimates, because the fakeram Liberty and abstracts are typical-only
models. This covers macro timing, the power figures and the static IR drop, which uses the assumed macro power.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - edge of ``gfi_top``
     - pins
   * - west
     - ``stream_in_*``, ``stream_out_*``, ``ahb_*``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``
   * - south, at the centre channel
     - ``core_clk``
   * - east
     - ``scan_enable``, ``test_mode``, ``scan_in[135:0]``, ``scan_out[135:0]``

The outline is 1026.378 x 430.920 um (run T2). Signals inside the block use M2 to M7, and M8 and M9 carry its supply straps.


Clocks and timing
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - ``core_clk``
     - 0.909 ns (1.1 GHz), uncertainty 27 ps setup and 8 ps hold
   * - ``fabric_clk``
     - 2.0 ns (500 MHz), asynchronous to ``core_clk``, uncertainty 60 ps setup and 8 ps hold
   * - scan shift
     - both clocks 10 ns from one tester clock
   * - ``core_clk`` insertion
     - at most 595 ps from the pin to any flop or macro clock pin, at every corner
   * - skew across partitions
     - at most 100 ps
   * - stream ports
     - 410 ps input delay and 410 ps output delay outside the block, relative to ``core_clk``
   * - AHB-Lite ports
     - 1.0 ns input delay and 1.0 ns output delay outside the block, relative to ``fabric_clk``

The chip drives ``core_clk`` from the same tree as the Dirac tiles on both sides and adds no delay in front of the
pin. The block's insertion therefore stays within the cap without help from the chip. Timing is closed at SS,
0.63 V, 100 C for setup and at the fast corner for hold.

The clock tree and its budget are described in Yachats-GFI Specification, section Clocking.


Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the pins, and each may be asserted alone.
Each must stay low for at least its minimum length, given in Yachats-GFI Specification, section Reset minimum
lengths. Each clock must run while its reset is low, because the registers behind the synchronizers take the reset
at a clock edge. No port takes a transfer while the logic behind it is in reset. After a core reset the host must reload
the links, and after a fabric reset it must rewrite the configuration registers and read STATUS.BUSY before the
next START. In ``test_mode`` the resets bypass their synchronizers and follow the pins.


Power
=====

The block has one supply net pair, VDD and VSS. Inside each partition the M6 straps are the partition's supply
pins. The top grid adds straps on M7, M8 and M9 and connects M7 to the partition M6 pins. The chip connects its
supply to the M9 straps of ``gfi_top``.

Static IR drop inside the block is within 2% of the supply: 0.5% in each partition and 1.5% at the top, taken from
96 bumps for each net on M9, about 64 x 72 um apart, that stand for the chip's bumps. The chip's own drop up to
those bumps is outside this budget. The analysis takes each ``fakeram_256x128`` at 3 mW and each ``fakeram7_64x256`` at
2.5 mW.


Test
====

The block has 136 scan chains: chains 0 to 6 of the top on ``core_clk``, chain 7 of the top on ``fabric_clk``, and
16 chains per partition on ``core_clk``, partition p chain c on bit 8 + 16p + c. Shift runs with ``scan_enable``
and ``test_mode`` high. Every scan flop has only an inverting output, so a bit that passes through a chain of L
flops comes out inverted when L is odd. Each partition chain reaches its top pin through one plain register of
the top (``scan_retime``), placed between the partition and the east pins, so at the top's pins it is one flop
longer than inside the partition and that flop does not invert.

Every flop of the block is on a chain except the four stages of the two reset synchronizers, which keep their
asynchronous reset (ASAP7 has no scan flop with one) and whose own faults are therefore not tested. In
``test_mode`` both resets bypass those stages and reach every other register as a synchronous reset, so in capture
``core_rst_n`` and ``fabric_rst_n`` act as ordinary inputs, and shift does not depend on them.
