=============================================
T1: the top through global placement
=============================================

The top was synthesized with the partition as a black box, floorplanned and globally placed with four
threads, from the RTL and scripts of commit 167cbdb. The partition abstract was a stand-in of the outline
then current (245.916 x 176.580 um) with the partition's 944 pins on M5 along the north edge in the pin
script's order, M6 supply straps and M1 to M6 obstructions, and a Liberty model with ports but no timing arcs.
The figures therefore cover the top's own logic only, with ideal clocks.

Four partitions of that size do not fit the planned 850 x 365 um, so the outline grew to 1057.644 x 442.260
um: a spine of 86.4 um, channels of 10.26 um between partitions and west and east columns of 20.25 um. The
partition outline has since been derived again for the smaller RTL (237.978 x 170.910 um), so the top's die
can shrink by about 30 um in width and 12 um in height; that has not been run.

A first pin plan spread the west pins over about 170 um of the edge and gave 659 global-route overflows,
nearly all at the west ends of partitions 0 and 4. Placing the pins level with the spine, on M4 and M6 in
turn, brought that to 0 on the old outline and to 5 on this one.

.. code-block:: text

   after global placement, slow corner: WNS -24.7 ps, TNS -101 ps, hold +9.1 ps
   after the resize step:               WNS -24.7 ps, TNS -76.5 ps
   global route (trial): overflow 5 (M2 3, M3 2); usage M2 29%, M3 9%, M4 31%, M5 14%, M6 26%, M7 1%

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after placement
     - 60,920 (11,161 flops), 8,188 um2
   * - tap cells
     - 20,378
   * - synthesized cells
     - 58,340, against 48,000 (1.5 times the planned 32,000)
   * - run time
     - synthesis 1:06, floorplan 2:06, pins 0:16, global placement 11:10
   * - early sign-off on the placed database
     - lock, taps, sdc, constrained and exceptions pass in both modes

The worst path is the crossbar's response arbitration: a grant with a fanout of about 30 drives an 8:1
multiplexer into ``g_input[3].rsp_main`` (nine endpoints fail). Registering the grant is the fix. The
``test_mode`` net runs about 800 um from the east pins to the reset synchronizers unbuffered, because the flow
holds it by case analysis and repair skips such nets; it needs an inserted buffer tree in a hook.

Most of the top's cells are the 256-bit skid buffers of the stream spine (5,720 flops) and the crossbar
(5,096 flops), which is why the size is above the plan.

Not run: clock tree, routing, the designed trunk and H-tree, and timing against a real partition view.

.. image:: pictures/t1_gfi_top_placed.png
   :width: 600
