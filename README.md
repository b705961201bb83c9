# Yachats-GFI

Yachats-GFI is the gauge force and link integrator of a lattice QCD HMC accelerator. It sums the plaquette and
rectangle staples of every link, projects the gauge force, updates the momenta, and moves the links by a
sixth-order Taylor exponential followed by reunitarization. Eight copies of one hardened partition
(`gfi_partition`, 7 SRAMs each, 56 in all) sit under a shared top (`gfi_top`) with an AHB-Lite register slave,
the sweep sequencer, an eight-port halo crossbar and the stream distribution. The target is ASAP7 at 1.1 GHz
(0.909 ns at SS, 0.63 V, 100 C).

![gfi_partition after the final stage, run P14 (P15's layout is the same)](runs/pictures/p14_gfi_partition_final.png)

The design is **not signed off**. Both levels have RTL, a bit-exact reference model and self-checking benches
that pass against it, with coverage and mutant checks in CI. Both levels are routed to a GDS with a sign-off
run on record, and no run ends `SIGNOFF PASS`. Both runs are of the RTL of commit 2a7b4fa, before the stream
port's beat decision and the top's full scan were mended. The current RTL's partition is within 8 ps of timing
on its global routes now that global routing leaves more of M5 and M6 to itself (run P25b: -7.7 ps setup at
SS, no hold miss at FF). Its detailed route (run P26) came to 13 violations after pass 32, four spots in one
square micrometre among the register file's read selects, and kept them through pass 50; the flow now ends the
route after pass 40 and routes the nets of the violations left again in a clean-up step
(`flow/scripts/route_cleanup.tcl`). Its capped route wrote the current RTL's first routed database, with the
same 13 violations after pass 40 (2 h 42 min, 37.1 GB); the clean-up was ended in its first pass. There is no
final stage, views or sign-off run of it yet. The current top is placed and its tree built on early partition
views (run T15, not routed), with every flop but the four reset synchronizer stages on a scan chain.
Run P15, the partition (P14's routes
after the flow's ECO stage of threshold swaps), passes 25 checks, among them LVS, DRC, routing, parasitics,
gate simulation, equivalence, mutants, power and IR; slack (-172.3 ps setup at SS, -20.4 ps hold at FF,
-34.4 ps in shift), slew (673 ps against 320), clock slew (243 ps against 60 on 16 pins) and port skew are
open. The top (the stream distribution's pointer copies) is routed on P15's
released views (run T13, no routing violation), and its whole sign-off run ends `SIGNOFF OPEN`: 23 checks
pass, among them DRC, LVS, equivalence, RTL, crossings, routing, gate simulation, parasitics, the bench and
coverage, while setup (-67.3 ps on 3 endpoints), hold (-14.5 ps in func, -63.7 ps in shift), slew (55 pins),
clock slew (131 ps on 28 pins), IR drop (5.8% against 1.5%), mutants (24 of 30) and the levels check are
open. Repairs for both levels exist but are not routed:
the partition's buffering and hold ECO (runs P17 to P19; on P19's fresh global routes it reads +3.7 ps setup
and +20.0 ps hold, and its detailed route was stopped after 14 passes at 901 violations)
and the top's clock gate, clock repeater and hold ECO (trial T14). Their scripts stay in the tree outside
the build and CI, and they run at commit 3d714ef, on layouts of the RTL of 2a7b4fa.
Open items stand in `signoff/pending` with their figures.

## Targets and results

Figures that rest on the SRAM views are estimates, because the fakeram Liberty models are typical-only.

| target | limit | measured | source |
|---|---|---|---|
| core cycles per link times lanes (`link_cycles_times_lanes`) | at most 1,600 | 1,539 (lanes 1) | top bench, run `+test=workload`, CI function sign-off at e8d05c0 |
| core cycles per link, partition alone | at most 1,600 | 1,516 | partition bench, run `+test=workload`, same CI run |
| engine cycles per link before halo waits (schedule gate) | at most 1,550 | 1,506 | reference model, `model/run_model.py` |
| lanes | 1 to 2 | 1 | two lanes need 1,770.7 cycles times lanes in the model and about 1,775 in the RTL |
| halo link round trip without contention | at most 11 cycles | word 1 at the client in cycle 10 (11 possible behind the second word of a local read) | `make halo_round_trip` on the top bench's workload |
| line and branch coverage, partition | at least 90% | 96.7% lines, 95.5% branches | CI function sign-off at e8d05c0 |
| line and branch coverage, top | at least 90% | 96.8% lines, 95.4% branches | same run |
| mutants caught, partition | at least 85% (control 70%) | 29 of 30 (control 20 of 20) | same run |
| mutants caught, top | at least 85% (control 70%) | **24 of 30, open** (control 17 of 20) | same run; survivors in `runs/b2_mutant_survivors.rst` |
| partition size, synthesized cells | at most 72,000 (planned 48,000) | 69,305 | sign-off's size check, P9 |
| partition outline | 1.4:1 at 52% | die 237.978 x 170.910 um (40,673 um2), core 235.3 x 168.2 um | P8, P9 |
| partition setup at SS, sign-off | 0 ps | **-61.7 ps** (299 endpoints, TNS -4.33 ns) | P9, whole sign-off after the ECO stage (P8: -20.2 ps) |
| partition setup and hold, sign-off, RTL of 2a7b4fa | 0 ps | **-172.3 ps** setup at SS (378 endpoints, TNS -13.3 ns), **-20.4 ps** hold at FF, **-34.4 ps** in shift | P15, whole sign-off of P14's routes after the ECO stage's swaps (P14 without them: -368.5 ps, 2,087 endpoints) |
| partition slew at SS, RTL of 2a7b4fa | at most 320 ps | **673 ps** (397 pins) | P15, whole sign-off |
| partition hold at FF, sign-off | 0 ps | **-3.8 ps** (one endpoint) | P9, whole sign-off (P8: -29.2 ps) |
| partition clock slew at TT | at most 60 ps | **241.6 ps** (2,967 of 10,493 pins) | P9, whole sign-off (P8: 217.5 ps) |
| partition port registers about the mean clock arrival at SS | at most 45.5 ps | **64.1 ps** (579 of 1,506) | P9, whole sign-off |
| partition slew at SS | at most 320 ps | **388 ps** (262 pins) | P9, whole sign-off |
| partition LVS, DRC, routing, parasitics | clean | pass (DRC deck on 87 of 432 windows; the kit has no antenna rules) | P9 and P15, whole sign-off |
| partition power on the workload at TT (estimate) | | 79.2 mW (P9: 64.9 mW) | P15, whole sign-off |
| partition static IR drop (estimate) | at most 0.5% | 0.43% (P9: 0.35%) | P15, whole sign-off |
| partition utilization of the free core | | 44.0% (90,996 cells) | `make utilization` on P9 |
| SLVT share of cells | at most 25% | 10.7% partition (P15; 8.4% in P14 before the swaps), 4.5% top (T13) | `scripts/slvt_share.tcl` on each final database |
| ECO regions in the write-back bays | held at 40% through every stage | 15.5% and 1.4% full on the global routes; no final database yet, so `make eco_room` has not run on one | P25b, the flow's ECO-room lines (FLW-0391) |
| scan chains, partition | 16 in one clock domain | 16 chains of 655 or 656 flops; shift simulation passes on P9's final netlist | `make scan_shift-gfi_partition`, P9 |
| top outline | two rows of four, spine about 85 um | die 1026.378 x 430.920 um (442,287 um2; core 438,359 um2), spine 86.4 um, channels 10.42 um | T2 to T5 |
| top setup at SS, sign-off | 0 ps | **-67.3 ps** (3 endpoints, 0.10 ns in all) | T13, sign-off on P15's released views, RTL of 2a7b4fa (T6 on P9's: -237.3 ps, 623 endpoints) |
| top hold, sign-off | 0 ps | **-14.5 ps** at SS and **-11.0 ps** at FF in func, **-63.7 ps** at SS in shift | T13 (T6: -72.0 ps at FF, -293.0 ps in shift) |
| top slew at SS | at most 320 ps | **386.4 ps** (54 pins; one more at TT) | T13 (T6: 1,434 pins) |
| top detailed-route violations | 0 | 0 | T5, T6, T13 |
| top DRC, LVS, equivalence, RTL, crossings, routing, parasitics, gate simulation | clean | pass (the DRC deck on 907 of the die's 4,532 windows; LVS traces the GDS's metal to the cells' pins) | T13, whole sign-off |
| top power on the workload at TT (estimate) | | 643.4 mW (each partition with P15's 79.2 mW) | T13 sign-off (T6: 528 mW) |
| clock insertion, core_clk pin to every flop and SRAM pin | at most 595 ps | **763.2 ps** at SS, 564.4 ps at FF | `make insertion_skew` on T13 with P15 (T6 with P9: 700.0 ps) |
| skew across partitions | at most 100 ps | **198.1 ps** at SS, **171.8 ps** at FF | same run (T6: 199.9 ps) |
| flat timing across the hierarchy | 0 ps | **-172 ps** setup at SS (the partition's own), **-22 ps** hold at FF, **-64 ps** hold in shift | `make flat_timing` on T13 with P15 (T6 with P9: -424, -87, -293 ps) |
| scan chains, top | 8 by clock domain, every flop on a chain | 7 core_clk chains of 1,397 or 1,398 flops and one fabric_clk chain of 219 (the register slave and the fabric side of the crossing included); **4 flops on no chain**, the stages of the two reset synchronizers, which keep their asynchronous reset (no ASAP7 scan flop has one) and are bypassed in test_mode; shift simulation passes through all 136 port chains (2,796 bits) | current RTL at global placement on early partition views (run T15), `make check-top-floorplan`, and `make scan_shift-gfi_top` on an earlier placement of it (T6, older RTL: fabric chain of 110, 113 flops off the chains) |
| static IR drop, top (estimate) | at most 1.5% | **5.78%** (VDD), **5.70%** (VSS), each bump fed along its strap over its pad; the worst nodes are the points where each partition's whole current is drawn; the top's own cells at most 2.4% | T13 sign-off, grid of commit f579fd5 (T6 on the earlier grid: 28.1%) |
| partition setup after the tree and on global routes, select registers copied | | -10.4 ps after the tree, -20.5 ps on global routes (TNS -0.02 ns) | P11, commit c10313f, not routed in detail |
| partition clock pins over 60 ps after the tree, clock gates copied (SS, placement parasitics) | | 6 of 10,548 (worst 196.9 ps), against 3,212 in P9; global routing still congested | trial tree on P13's placement, not routed |
| partition setup on global routes, room kept in the register file's crowded bins during global placement | | -12.5 ps (TNS -0.24 ns; P14's placement: -578.4 ps); -19.0 ps with each clock gate kept at its nearest registers, 5 clock pins over 60 ps at SS (P23: 22) | P23 and P23c, global-route stage reports, not signed off |
| partition detailed-route violations after pass 5, same placement | 0 at the end | 286 (P14: 1,971; P19: 4,069) | P23 |
| partition setup and hold on global routes, current RTL, global routing leaving a tenth of M5 and M6 | | -7.7 ps setup at SS (TNS -0.063 ns), no hold miss at FF; clock arrivals at FF within -21.0 and +12.8 ps of the tree stage's estimate (P24, 25% of every layer: -998.1 ps setup and -78.7 ps hold at FF after its repair) | P25b, global-route stage report and probes |
| partition detailed-route violations, current RTL | 0 at the end | 13 after pass 40, the routed database's (P26; the clean-up not yet run to its end); the full schedule kept 13 from pass 32 to pass 50 (P26, stopped in pass 51 after 4 hours) and P25b 37 after passes 20 and 21; after pass 5, 1,769 (P25b, P26) and 8,987 (P25, a tenth of M4 and none of M5 and M6 held back in global routing) | P25, P25b, P26, the router's counts |
| top setup on global routes, stream distribution with a pointer copy a destination | | -61.6 ps on 20 endpoints (TNS -0.21 ns), hold +10.9 ps (slow corner); T10 with one pointer: -204.5 ps (TNS -51.01 ns) | T13 (T12's placement, commit 2a7b4fa, on P15's released views), stage report on the global routes; its sign-off is in the rows above |
| top crossbar response path from a partition's ready, on global routes | 0 ps | +112.2 ps (T6 sign-off: -237.3 ps) | T7, early views of P12, global routes without repair |

## Tools

The project needs the machine's sign-off command `signoff` (its verdict is the only sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and, for the protocol
models outside CI, rumur (Debian package).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: function sign-off of both levels (lock, design, bench, coverage, mutants), the model's program check, the partition through global placement with its floorplan check and that check's failure on a broken floorplan, and the early sign-off of both levels |
| `make gfi_partition-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-eco`, `-final`, `gfi_partition-views` | the partition flow stage by stage (`-grt` is global routing with its repair, `-route` the detailed route from it, to pass 40, with a clean-up that routes the nets of the violations left again), its timing ECO on the routed database and its views for the top; a stage runs again only when the content of its inputs changes |
| `make gfi_top-place` and later stages | the top on the partition views named by `PARTITION_VIEWS` |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off of each level and the project's own checks |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset, flat timing, insertion and skew, utilization, SLVT share, halo round trip, the ECO room on the final partition), and each one's failure on its broken case |
| `make report-stage STAGE=4_cts`, `make picture STAGE=...` | timing summary and layout picture of a saved stage |
| `signoff run signoff/gfi_top.toml -D revision=REV -D partition_views=DIR -D partition_gds=GDS` | the top's sign-off on a partition run of another revision (by default both follow `revision`) |
| `make model` | the Murphi models of the halo protocol (rumur), outside CI |
| `python3 model/run_model.py` | cycle counts and fixed-point errors against double precision |
| `python3 model/gen_microcode.py`, `python3 model/gen_cases.py` | regenerate the engine ROM and the test cases |

`build/` holds every flow and sign-off output. Nothing in it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `sim/` | behavioural models of the two fakeram macros |
| `tb/` | partition and top testbenches |
| `model/` | bit-exact reference model, microcode generator, case generator, Murphi models |
| `tests/cases/` | generated test inputs and expected results, and broken floorplans for the checks |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | ORFS configurations and hooks, the ECO stage, floorplan checks, the project's own checks, CI script |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Not yet done

- Neither level is signed off. The open figures are in the table above and in `signoff/pending`.
- The partition's clock slew (242 ps at TT against 60 ps) sits on the gated leaves of the matrix elements,
  whose 48 registers the placer spreads over up to 86 x 66 um by their data. Three cures on the tree side
  failed (runs P9 and P10). Placing each element's registers in a block (run P12) crowded the register file's
  read selects beyond what global routing could resolve. Copying each clock gate before the tree for groups
  of at most 16 registers within 24 um (run P13, now the flow) brought the clock pins over 60 ps at SS from
  3,212 to 54 on placement parasitics, but its 2,453 copies and their small trees left 3,813 congested edges
  in the register file on the global routes; P13 was not routed (see its record for a trial with fewer
  copies). The same spread sets the top's insertion (700 ps against 595) and skew (200 ps against 100).
  Run P14 placed at a density of 0.47 with groups of up to 32 registers within 40 um (1,575 copies) and
  routed globally without overflow, but its global-route figures (-578.4 ps) disagree with the repair's own
  (+0.065 ps). The routes hold long detours in the congested engine, clock nets among them below their M4
  floor; a fresh route of the same placement read -230.0 ps, and a fresh route after a second repair
  -537.8 ps, so figures on global routes are not taken as the layout's timing (see its record). Run again
  alone, its detailed route reached no violation after 29 passes (4 h 31 min at twelve threads, 37.6 GB at its
  peak), and the extracted database read -368.5 ps: the routes kept the detours. A placement at a density of
  0.42 routed no more easily than P14's own before the tree (5 extra iterations against 3), so the congestion
  comes with what the tree stage and the repairs add in the engine, not with the placement's density.
- The top's shift-mode hold: run T8 delays the fabric tree's root to the core registers' latency and repairs
  the rest under the shift constraints after the tree (-233.3 to +19.8 ps, 779 buffers); on T8's global
  routes the crossings meet their 909 ps functional bound (+78.8 ps fabric to core, +697.0 ps back).
- The top's port buffers and partition pins: T8 left a port buffer 548 um from its pin (2,970 ps of slew at
  `scan_out[39]`); T9 puts the port buffers beside their pins, and then read -1,190.3 ps at a partition's scan
  input behind 158 fF of unbuffered wire, since neither the partition views nor the ports carried a slew
  limit for the repair to see. The top's SDCs now set 320 ps on every pin (865 pins over it on T9's global
  routes); run T10's placement repair then buffered that scan input's net with five repeaters. T10, taken
  through global routing, read -204.5 ps with 18 pins over the slew limit, from the stream distribution's
  read pointers, whose buffer trees selected all 256 bits of a beat, to the site bits that a partition reads
  for its ready in the same cycle. Each destination of an input stage's head entry now has a copy of the
  pointer selecting the whole beat (commit 2a7b4fa); runs T12 and T13 then read about -60 ps on their global
  routes (T13: -61.6 ps on 20 endpoints, hold +10.9 ps), the worst a partition's `stream_out_valid` into an
  output node's clock gate (see T12's record). T13, routed in detail and signed off, misses setup by 67.3 ps
  on three such gates; their enable would need to leave the partition earlier or the gates to be clocked
  later. Trial T14 (`flow/gfi_top/eco_gate_skew.tcl`, not routed) clocks the three gates later with 9 delay
  cells (setup -67.3 to +5.4 ps on T13's extraction with estimates for the new nets), and
  `eco_hold_delay.tcl` mends the hold that this leaves and the shift mode's (-63.7 ps at the fabric-to-core
  synchronizers) with 1,149 delay cells (+10.0 ps in func, +10.3 ps in shift, same parasitics); see T14's
  record. On the same database, `flow/gfi_top/eco_clock_repeater.tcl` puts a repeater beside the registers
  that hang far from their driver on a mid-level clock net (five nets; the sequencer reset register's clock
  slew at SS 142.0 to 15.9 ps), and 7 more delay cells restore hold (+10.0 ps), all on estimates.
- The partition's timing on its current RTL: the flow's ECO stage (threshold swaps, every wire kept) took P14's
  -368.5 ps to -172.3 ps at sign-off (run P15). A buffering ECO on the same routed database
  (`flow/scripts/eco_buffer.tcl`, not in the flow) repaired setup to +4.0 ps on estimated parasitics, but its
  detailed route met 1.3 million violations at 30% of its first pass and was stopped. Run P17 repeated the
  repair from P15's swapped routes (1,321 cells, +3.1 ps setup, hold left at -18.6 ps on the momentum SRAM's
  write data) and routed the patch with every other wire held as special nets (`eco_patch_*` scripts); those
  routes grew to 24-26 GB by 20-30% of their first pass, met 9,737 violations for 2,991 nets, and were
  stopped. Run P18 added 21 hold delay cells on the register file's branches ahead of the momentum SRAM's
  write data (`eco_hold_delay.tcl`; hold -18.6 to +1.2 ps on estimated parasitics, setup unchanged) and tried
  both routes with the machine to itself. The route of the whole partition from the guides met 191,677
  violations after its first pass (P14's from its fresh global routes: 62,740) and 128,361 at 30% of its
  fourth, and was stopped after 2 h 31 min. The patch route, now held to the partition's routing layers (the
  earlier patch routes had used M7 and M8), met 34,554, 20,293, 18,565 and 15,040 violations after its first four
  passes for 3,027 nets and was stopped too (see P18's record). Run P19 took every wire off P18's database
  and routed it globally afresh with the 30% most critical nets first (-309.8 ps, TNS -3.2 ns, hold +3.8 ps,
  against -359.8 ps, -15.6 ns and -61.7 ps with the flow's arguments alone), repaired on those routes
  (438 cells: +3.7 ps setup, +20.0 ps hold on global-route parasitics) and ran the flow's detailed route: its
  first pass met 68,061 violations (P18's from the kept guides: 191,677), but from the fourth pass on it
  converged more slowly than P14's, in the register file's hotspot, and was stopped after pass 14 at 901
  violations (3 h 23 min). A route taken up again from a saved database keeps its wires but spent three passes
  without clearing any violation, so a route in parts costs about 35 minutes a part (see P19's record). The
  ECO scripts had not set the flow's dont-use list, so P17's repair put 122 HB1xp67 in as wire buffers; they
  set it now. So the misses that need buffers (hold at FF, -20.4 ps in func and -34.4 ps in shift, and slew)
  still wait for a routed repair.
- Where the register file's crowding comes from (runs P20 to P23 on P14's saved stages, see their record):
  global placement holds the crowded bins at its 0.47 target (37 to 47% cell area), the resize step takes them
  to 50 to 75% and the tree stage to 87 to 98%, mostly with the clock gate copies and their trees, long-wire
  buffers and hold cells. A detailed-placement padding (P20), larger leaf clusters (P21a), a smaller hold
  margin outside the SRAM and scan-input nets (P21b) and a second global placement after the tree (P22) did
  not help. A partial blockage over those bins during global placement
  (`flow/scripts/place_pre_global.tcl`, 30%: run P23) left 4 bins at 90% or more after the tree against 12,
  routed globally without overflow, and its global-route stage read -12.5 ps (TNS -0.24 ns) where P14's read
  -578.4 ps (TNS -157.4 ns). At 60% (P23b) global routing ended with overflow beside the west SRAMs. P23's
  detailed route, ended after its fifth pass for a saved database, left 286 violations (P14: 1,971 after
  the same pass and 320 after its twelfth; P19: 4,069), its passes down to 2 minutes; taken up again from
  that database, the route stopped with no access point on two scan-enable pins (DRT-1231). The tree stage's
  clock gate copies had left some registers far from their gate; each gate now keeps its nearest registers
  and moves to them, which took the clock pins over 60 ps at SS after P23's tree from 20 (worst 219.7 ps)
  to 3 (75.3 ps) on placement parasitics (run P23c). The blockage hook is not yet in the flow's settings,
  and neither P23 nor P23c has been taken to a final database or signed off.
- The partition's setup misses at sign-off (run P9: -61.7 ps). The select registers of the staple engine
  are now copied for each matrix element (commit c10313f), which took setup after the tree from -19.2 to
  -10.4 ps and on the global routes from -34.0 to -20.5 ps (run P11); that RTL has not been routed in detail
  or signed off.
- The halo crossbar's response outputs now have skid registers (commit bb0d494), so the partitions' response
  ready no longer runs through the arbitration (T6: -237.3 ps; run T7 on global routes: +112.2 ps on that
  path). The skid is not exercised by the top bench, whose partitions never hold their response ready low
  (a scratch bench of the crossbar alone did). Shift-mode hold on the event synchronizers (T6: -293.0 ps)
  needs the fabric clock tree balanced to the core tree: hold buffers for it broke the 909 ps bound on the
  crossings in run T7 and are not used.
- The top's IR drop was 28.1% against 1.5% with each bump's pad fed along its strap (40.8% with one point a
  bump), nearly all of it spreading from 24 bumps a net through M8 and M9 straps of 1.6 um every 43.2 um. The
  grid now has 2 um straps every 10.8 um and 96 bumps a net (commit f579fd5), and T13 reads 5.78% (VDD) and
  5.70% (VSS) on it, with the worst nodes inside partitions; where the rest of the drop builds has not been
  read.
- The top's mutant score is 24 of 30 against 26; of the six survivors four change no output by reading of the
  RTL and two are not reached from the ports (see `runs/b2_mutant_survivors.rst`).
- The functional ECO (round to nearest, ties to even, in the write-back conversion) has its expected results
  in `tests/cases/smoke_eco` but no patch yet.
- The RTL is ready to freeze at commit 2a7b4fa: the partition's RTL is that of bb0d494, and the top adds the
  stream distribution's pointer copies. The freeze has not been declared.

The top bench's runs take about 36 to 44 s together on a quiet machine and took 106 s beside layout runs (the
partition's 67 s), against the 40 s that keeps gate simulation and mutant runs quick.
