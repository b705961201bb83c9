==========================================
B2: mutant survivors and directed tests
==========================================

The survivors of the mutant runs at both levels were each given a directed check where a port shows them.
Five are now caught: the scalar ready counter (an exact update-group cycle count in the partition bench), the
core reset synchronizer's first stage (``stream_in_ready`` low until the fourth edge after release), the AHB
address phase (idle cycles now carry transfers to other slaves), a held beat in the stream spine (each group's
beats start with another partition) and a configuration port bit (the new top run ``periodic`` repeats window
0 over the lattice with the coefficients inverted). The survivors below are not caught; each is listed with
the reason that no bench at the ports sees it, which rests on reading the RTL and the programs, not on a proof.
The crossbar's held-request overwrite, once the one real gap in the tests, is now caught at the top (below).

In ``make ci`` on a clean clone of commit e7344b4 the mutant checks of both levels pass (partition in 346 s,
top in 997 s), with coverage and all 18 bench runs passing.


Partition (mutant runs on three successive RTL versions; the bank_ce mutant is now set aside by rule)


- rtl/staple_engine.v:286, '~busy_z[i]' stuck at 1 in 'counters_clear & ~busy_z[i]'. The group end would no
  longer wait for the scalar hazard counters. In both programs every scalar write is read later in the same site
  iteration (force: Z5 at pc 0, read at pc 229; update: the last writes at pc 626 to 633 are read by pc 627 to
  634), and the reader issues only after the counter has reached zero, so no scalar counter runs when END
  issues. The mutant run shows the same group cycles (80,825 and 15,399) and results.
- rtl/link_read.v:113, wb_grant[1] stuck at 1 in the bank_ce OR. Bank 1 is enabled in every cycle with its write
  enable unchanged, so the mutant adds reads only. Every user of bank read data (server words, local and drain
  rows) takes it in the cycle after its own granted read, so an extra read is never used.
- rtl/staple_engine.v:373, start stuck at 0 in '!rst_n | start' (read_m). A command reaches the engine only
  after the previous group finished, and the finish needs every write counter at zero. A lane instruction sets
  its source read counters to D-1 and its destination write counter to D+4 in the same cycle, so every read
  counter is zero at the finish and the clear at start changes nothing. Only a command during a running group,
  which the sequencer rule excludes, would show it.

- rtl/staple_engine.v:478 (after the decode registers of commit 1293cc0), bit 4 of 'duration - 5'd1' inverted
  in the logic of read_z. The inverted bit changes how long a scalar register counts as being read, and only
  an instruction that reads a scalar outside the lane would see it. SETI, the one candidate, reads no scalar
  register in either program, so every program issues the same. Not caught, and not proven equivalent; the
  partition's mutant check still passes with 29 of 30 caught (at least 85%).

Top (after the register stages of commit bbfd2d0)


The register stages changed the names and the draw of the top's mutants. On commit 6abde17 the top's check
failed both draws. Two bench changes answer the survivors that a port can show.

- The ``periodic`` run starts its partitions staggered. The last momentum of each partition is held back and
  sent at a set cycle, so that partitions 1 to 6 send halo requests to partition 0 within a few cycles of each
  other (at program cycles 620, 729, 731, 798, 1,508, 1,701 and 2,625 of their force group). The queue of
  partition 0 fills, the crossbar holds a request at output 0 for 14 cycles and the client of partition 1 is
  held for 2 cycles. The start cycles follow the order of the program's halo requests at GRID 0x45 and must be
  found again when the program changes. The run is 2,100 cycles longer.
- The ``workload`` and ``handshake`` runs check the engine cycles of every update group. With the output always
  ready, each partition's first result must follow its last momentum by the model's 15,618 cycles plus k + 1
  cycles each way through the spine at column k, within the partition port's 16 cycles and seven cycles of the
  output merge. On the RTL the excess over the model is 8 to 12 cycles over all groups of both update sweeps of
  the workload case.

Each check was first seen to fail on a scratch copy of the RTL with the survivor applied by hand.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - mutant, applied by hand
     - run
     - result
   * - halo_xbar.v:251, req_main of output 0 loaded while held
     - periodic
     - hangs, 320 of 512 beats out at the watchdog
   * - halo_client.v:59, request_addr of partition 1 loaded outside a take
     - periodic
     - partition 1 returns other results
   * - staple_engine.v:475, Z3 of partition 6 busy a cycle longer
     - workload
     - 15,662 engine cycles (limit 15,641)
   * - staple_engine.v:161, every instruction from MUL up a lane instruction in partition 1
     - workload
     - 16,442 engine cycles

After both changes the top's check passes the control draw and still fails the draw over all modules, whose six
survivors are each equivalent on the accepted inputs or unreachable from the ports (below). The mutant draw is
unchanged, since the RTL is.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - ``--only mutants,coverage``
     - commit
     - all (at least 26 of 30)
     - control (at least 14 of 20)
   * - before
     - 6abde17
     - 24 (80%)
     - 12 (60%)
   * - after
     - 3eee2f3
     - 24 (80%)
     - 17 (85%)

The newly caught control mutants are the held-request overwrite at crossbar output 0 (``periodic``, hangs) and
four engine counters found by the update cycle check in ``handshake``: a non-lane instruction taken as a lane
instruction (16,442 engine cycles), the Z3 busy flag held a cycle longer (15,662), the reading flag of Z3 set at
group start (15,642, one cycle over the limit) and a scalar ready count loaded one short (24,362). The
halo client's request address mutant of an earlier draw, which the staggered run also catches, is no longer
drawn. Coverage rose from 96.3% to 96.8% of lines and from 94.7% to 95.4% of branches. The bench check passes
without its note on runs over 40 s.

The survivors below are not caught.

- rtl/sequencer_stages.v:56, grid[7] of column 0 stuck at 1. Bit 7 is the high bit of gt. START accepts only a
  GRID whose fields sum to 3, so with bit 7 low gt is 0 or 1 and the mutant makes it 2 or 3. The t coordinate
  is then wrapped to a wider field, but the owner takes only the t bits that fit in the 3-bit partition number
  above the x, y and z bits, and the site only bit 0, which are the same. A GRID of 0xc0 already has bit 7 set.
  The force sweep of case ``halo_t`` (GRID 0xc0, four groups) and its update sweep both pass at the top with the
  mutant applied by hand. The mutant is equivalent for every accepted GRID, although the proof did not finish.
- rtl/stream_dist.v:111, entry1_route[2] of input stage 3 stuck at 0 on its clear. Stage 3 is the last and
  never routes onward, so that bit is always 0.
- rtl/microcode_rom.v:877, K1 lost in constant copy 2. Copy 2 serves only the diagonal constant of SETI, and the
  programs use K2 to K6 there. K1 (1.5) is read through the other copies.
- rtl/staple_engine.v:477, read_z[5] loaded in every cycle. The read counters of the scalars gate only SEED, the
  one instruction outside the lane that writes a scalar, and SEED writes only Z0 to Z3.
- rtl/row_rebuild.v:163, partial_valid of partition 5 without reset. It reloads from operand_valid, which is in
  reset, while product_valid, its only reader, is held in reset. The column stage holds the reset for at least
  two cycles after the synchronizer. With test_mode high a reset of one cycle would let one spurious row 2
  write through, which can set a slot's rebuilt flag, but the next group start clears every flag.
- rtl/sweep_sequencer.v:38, bit 4 of done_cleared set at sweep start. The barrier then counts the done flag of
  partition 4 before it was seen low. That flag is stale only in the cycles right after the command, while the
  other seven partitions are still loading their 64 momenta.
- rtl/staple_engine.v:479, the reading flag of Z0 in partition 6 set for 32 cycles by a one-cycle read. It only
  holds back SEED, and the cycle counts of both programs are unchanged.
- rtl/staple_engine.v:477, the reading flag of Z2 in partition 4 set only by one-cycle reads. It would let SEED
  write Z2 while a lane still reads it, and no SEED follows a lane read of Z2 that closely in either program.
- rtl/staple_engine.v:299, busy_z left out of counters_clear in partition 6. In both programs every scalar write
  is read later in the same site iteration, so no scalar counter runs when END issues.
