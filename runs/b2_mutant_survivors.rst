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
Only the crossbar's held-request overwrite is a real gap in the tests.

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

Top (mutant runs on three successive RTL versions)


- rtl/staple_engine.v:401 (read_z[5] loaded in every cycle) and rtl/staple_engine.v:403 (reading_z[4] stuck at
  1). The read counters of the scalars gate only SEED, the one instruction outside the lane that writes a
  scalar, and SEED writes only Z0 to Z3.
- rtl/row_rebuild.v:142, partial_valid without reset. It reloads from operand_valid, which is in reset, in the
  first reset cycle, while product_valid, its only reader, is held in reset. Any reset of two cycles or more
  hides it (the minimum is 32).
- rtl/microcode_rom.v:877, K1 lost in constant copy 2. Copy 2 serves only the diagonal constant of SETI, and the
  programs use K2 to K6 there. K1 (1.5) is read through the other copies.
- rtl/sweep_sequencer.v:46, bit 4 of done_cleared set at sweep start. The barrier then counts the done flag of
  partition 4 before it was seen low. That flag is stale only in the cycles right after the command, while the
  other seven partitions are still far from done.
- rtl/halo_xbar.v:269, rsp_mask of output 4 loaded in every cycle. Only the order in which competing servers
  reach client 4 changes, which the client restores, so only cycle counts under contention move, and no exact
  count is specified for them.
- rtl/halo_xbar.v:236, req_main of output 0 loaded while held. It corrupts a request held at the crossbar output,
  which needs the server queue of partition 0 full. The program's halo traffic does not fill a four-entry queue
  in the top runs, and the top ports cannot steer halo traffic. Not caught.
- rtl/staple_engine.v:411, wb_busy[0] stuck at 0 (write-back busy 2 cycles instead of 4). Applied by hand to the
  current RTL, the partition workload passes with the same cycle counts. The next WB of both programs is many
  cycles later, and END issues no earlier than four cycles after the last WB because of the WB hold and LOOP.
  Not proven.
