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

The check was run again on commit 12d47cd with ``signoff run signoff/gfi_top.toml --only mutants -j 3`` (2,626 s).
It drew the same six survivors over all modules, with the read counter of Z5 now in partition 3, and again caught
24 of 30 (80%) over all modules and 17 of 20 (85%) in control logic. Its equivalence proofs were not tried,
because Yosys was killed while it prepared the flattened design, so no survivor was replaced. Each survivor was
read again against the RTL and the two programs in the ROM. None of them can be made visible by a legal stimulus
at the top's ports, so no bench check was added and the top's check stays open at 24 of 30. On the same commit the
bench runs took 106 s at the top and 67 s in the partition, together well over the 40 s that the runs are held to,
and coverage at the top stands at 96.8% of lines and 95.4% of branches.

With the stream distribution's pointer copies (commit 2a7b4fa), the check ran again in a CI run of commit
8b2f53f (``--only lock,design,bench,coverage,mutants -j 4``, 2,585 s). It drew the same six survivors, the
stream distribution's one now at line 127 of the changed file, and again caught 24 of 30 over all modules and 17
of 20 in control logic (survivors 91, 94 and 100 below).

The survivors below are not caught.

- rtl/sequencer_stages.v:56, grid[7] of column 0 stuck at 1. Bit 7 is the high bit of the t field (gt). START
  accepts only a GRID whose four fields sum to 3, and the shadow copy is loaded only by an accepted START, so
  the mutant turns a gt of 0 into 2 and a gt of 1 into 3. With gt at 0 the other fields sum to 3, so the t bits
  are shifted by 3 and fall out of the 3-bit owner, while the site takes only bit 0 of the wrapped t, which the
  wider mask leaves alone. With gt at 1 the shift is 2, so bit 1 of the wrapped t is the only t bit that reaches
  the owner, while own_t stays bit 2 of the partition number. The mutant is therefore equivalent for every
  accepted GRID.
- rtl/stream_dist.v:111 (line 127 from commit 2a7b4fa), entry1_route[2] of input stage 3 stuck at 0 on its clear. Stage 3 is the last and
  never routes onward, so that bit is always 0.
- rtl/microcode_rom.v:877, K1 lost in constant copy 2 of partition 2. Copy 2 serves only the diagonal constant
  of SETI, whose scalar codes in both programs are 18 to 22 (K2 to K6). K1 (1.5, code 17) is read through the
  other copies.
- rtl/staple_engine.v:477, read_z[5] and the reading flag of Z5 in partition 3 loaded in every cycle. The
  reading flags of the scalars gate only SEED, the one instruction outside the lane that writes a scalar, and
  the eight SEED instructions of the ROM (pc 534 to 627) write only Z0 to Z3.
- rtl/row_rebuild.v:163, partial_valid of partition 5 without reset. It reloads from operand_valid, which is
  in reset, so it is low from the second cycle of a reset, and product_valid, its only reader, is held in reset
  until then. The column stages hold every partition reset for at least two cycles, even for a pulse at
  ``core_rst_n`` shorter than a cycle, because the synchronizer releases two edges late. A reset of one cycle
  needs ``test_mode`` high, which functional mode excludes, and is far below the specified minimum of 32
  cycles. It would let one spurious row 2 write through, which can set a slot's rebuilt flag, but the next
  group start clears every flag.
- rtl/sweep_sequencer.v:38, bit 4 of done_cleared set at sweep start. The barrier then counts the done flag of
  partition 4 before it was seen low. That flag is stale only until the command has reached partition 4 and its
  cleared flag has come back, while each of the other seven partitions must take its 64 momenta and finish a
  group before the barrier can pass. With the mutant applied by hand on a scratch copy, the ``workload`` run
  passes. There the flag of partition 4 falls 3 cycles after a command leaves the sequencer, and the first
  flag of another partition rises 16,653 cycles after the command of an update group, the shorter kind.

In the control draw, three survivors remain.

- rtl/staple_engine.v:479, the reading flag of Z0 in partition 6 set for 32 cycles by a one-cycle read. It only
  holds back SEED, and the cycle counts of both programs are unchanged.
- rtl/staple_engine.v:790, load_register of partition 5 loaded from dst in every cycle. A load writes its
  register in the cycle after its issue, with the value taken at the issue edge, which the mutant takes as
  well, so the register changes only while no load uses it.
- rtl/staple_engine.v:299, busy_z left out of counters_clear in partition 6. In both programs every scalar write
  is read later in the same site iteration, so no scalar counter runs when END issues.
