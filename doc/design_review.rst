=========================
Yachats-GFI Design Review
=========================

The plan was reviewed before design work by working concrete cases through it: the halo and stream protocols,
resets and mode changes, and the area, track, timing and clock budgets. Each row below is a fault shown with a
failing case. The revised sweep and control scheme was reviewed in the same way, and its cases are in the second
table. Run names refer to the testbenches (``+test=NAME``), the reference model and the flow and sign-off runs.

Plan
====

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Partition 0 requests a link from partition 1 in cycle 0 and one from partition 7 in cycle 1. Both responses
       reach the crossbar output of partition 0 in cycle 8. A link is two words on a one-word port and the path
       had no stall, so a word is overwritten and a torn link enters a staple.
     - high
     - Valid/ready in both crossbar directions with two-word skid buffers, both words of a response granted
       together, the server read stalled behind a request queue, at most one request every two cycles, and a
       reorder slot reserved before each request. The 11-cycle latency holds only without contention.
     - * Murphi models ``halo_msg`` and ``halo_pipe`` (``model/murphi/run.sh``)
       * partition bench, runs halo and stall
       * top bench, run workload (all eight partitions exchange halo links)
   * - R2
     - The straightforward schedule needs 144 cycles for staple third rows and at least 9.75 product builds a
       link, and the 64-entry cache holds a tenth of a group's products. This gives 1,640 to 1,800 cycles a link
       before halo waits, over the limit of 1,600. Two lanes do not help because the limit scales with them.
     - high
     - Schedule designed in the reference model with the real cache and an 11-cycle halo, gated at 1,550 cycles.
       Staples are summed before the multiplication by their shared last link, up quadrants are shared between
       the two directions of a plane, and a row-rebuild unit beside the link FIFO takes the link rebuilds off the
       lane. Grouping by one direction is dropped. LANES is 1.
     - * model, ``run_model.py`` (1,506 cycles a link at one lane)
       * partition bench, run workload (``FIGURE link_cycles``)
       * top bench, run workload
   * - R3
     - The host writes the next EPS during a force sweep, or ``fabric_rst_n`` falls during a sweep. The core
       reads the multi-bit registers across the asynchronous boundary and captures mixed bits, so partitions
       disagree with each other and with the model.
     - medium
     - The configuration is copied into core-domain shadow registers when the synchronized START is accepted.
       Later writes and a fabric reset change only the fabric copy.
     - * top bench, run registers (a configuration write during a sweep changes only the fabric copy)
       * top bench, run fabric_reset (the sweep's results equal the model's)
       * gfi_top sign-off, crossings
   * - R4
     - ``core_rst_n`` falls and a START write 2 ns later gets OKAY, because the fabric side sees the reset three
       edges late. The command is lost or replayed after the reset, and the top leaves reset before the
       partitions.
     - high
     - START held with wait states until the core acknowledges, ERROR if the synchronized core-reset flag rises
       first, and the flag clears the pending request. The flag and ``stream_in_ready`` come from the last stage
       of the partition reset pipeline.
     - * top bench, runs core_reset, handshake and random_reset
       * partition bench, run reset
   * - R5
     - A momentum beat names a wrong parity, group or slot and waits for a slot that never frees, so the shared
       stream input stops all eight partitions. A link beat during a force sweep is torn by a halo read between
       its two bank writes.
     - medium
     - The header is checked at the partition. A beat that fits nothing is taken, dropped, counted and flagged
       with a sticky bit and an interrupt. Link beats are written only while no sweep runs.
     - * partition bench, run stream
       * top bench, run drops
   * - R6
     - Top chains stitched by location hop from a fabric flop to a core flop. In shift the core flop is clocked
       several hundred ps later and hold fails by about 300 ps, while a zero-delay shift simulation passes. A chain
       can also end on the first stage of a synchronizer.
     - medium
     - Chains stitched within one clock domain, with one fabric chain among the eight of the top. No chain ends on
       a synchronizer. Both shift clocks come from one tester clock and are timed together.
     - * scan shift simulation, every chain
       * gfi_top sign-off, slack (mode shift)
       * gfi_top sign-off, crossings
   * - R7
     - At the crossbar the spine carries about 2,000 wires against about 1,640 usable tracks in a 60 um spine, so
       the top cannot be routed.
     - medium
     - Spine sized from its track count to about 85 um, top outline about 850 x 365 um.
     - * gfi_top flow, global route overflow
   * - R8
     - Spine registers at the root of the H-tree are clocked 200 to 350 ps before the partition port registers.
       Hold into near partitions then needs about 100 ps on about 1,200 bits, thousands of buffers in a crowded
       spine.
     - medium
     - The leaf tree of the spine registers is balanced to the partition clock latency from its abstract, within
       the 595 ps insertion cap.
     - * insertion and skew script, flat timing
       * gfi_top sign-off, slack (hold, fast corner)
   * - R9
     - The fakeram inputs need about 50 ps of hold, about five buffers on each of about 1,120 used inputs. That is
       about 5,600 cells per partition, 2,360 of them in the write-back bays that the ECO needs.
     - medium
     - Placed partition budgeted near 30,000 cells. An area beside the macro pin edges is kept for hold buffers,
       apart from the ECO region.
     - * gfi_partition flow, placed cell count
       * gfi_partition ECO run, added and moved instances

Revised sweep and control
=========================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - With the force and update phases fused in each group, the update of group g moves links that the force of
       group g+1 reads. The step is then not a composition of pure momentum and pure link updates, and a
       trajectory run back with -EPS does not return to its start.
     - high
     - Separate force and update sweeps. The host runs the force sweeps of both parities before any update sweep,
       so every momentum of a step is computed from one set of links.
     - * partition bench, run workload (force sweeps of both parities, then update sweeps of both, bit for bit)
   * - S2
     - A momentum beat of group g+1, or a link beat, reaches a partition that is still on group g and waits. It
       blocks the shared stream input, the other partitions never receive the rest of group g, and the barrier
       never completes.
     - high
     - Host order rule (every beat of group g before any beat of group g+1). A partition holds only a beat that
       fits the next group and drops every other beat that does not fit, link beats during a sweep included.
     - * partition bench, run stream
       * top bench, run drops
   * - S3
     - A two-link product cached during one sweep is read after an update sweep has moved its links, and a stale
       product enters a staple.
     - none
     - No fault. The cache is valid only within one force sweep, each sweep starts with it treated as empty, the
       program writes each cache word before it reads it in the same sweep, and no link is written during a force
       sweep.
     - * model, ``check_pipeline.py`` (proves that no cache word is read in a site iteration before that
         iteration wrote it)
       * partition bench, run workload
   * - S4
     - ``fabric_rst_n`` falls while a START is in its handshake. The configuration registers are reset while the
       core copies them, and the sweep starts with a corrupt configuration.
     - high
     - Transfer registers without reset that change only at a START, and a minimum fabric reset of 16
       ``fabric_clk`` cycles, longer than the handshake.
     - * top bench, runs handshake and fabric_reset
       * gfi_top sign-off, crossings
   * - S5
     - A START arrives while a sweep runs. Held until the sweep ends it stalls the AHB-Lite bus for a whole sweep,
       and taken at once it would change the shadow configuration in the middle of the sweep.
     - medium
     - Rejected within the handshake with ERROR, without copying.
     - * top bench, run registers
