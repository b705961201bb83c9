# Yachats-GFI

Yachats-GFI is the gauge force and link integrator of a lattice QCD HMC accelerator. It sums the plaquette and
rectangle staples of every link, projects the gauge force, updates the momenta, and moves the links by a
sixth-order Taylor exponential followed by reunitarization. Eight copies of one hardened partition
(`gfi_partition`, 7 SRAMs each, 56 in all) sit under a shared top (`gfi_top`) with an AHB-Lite register slave,
the sweep sequencer, an eight-port halo crossbar and the stream distribution. The target is ASAP7 at 1.1 GHz
(0.909 ns at SS, 0.63 V, 100 C).

![gfi_partition after the final stage, run P26](runs/pictures/p26_gfi_partition_final.png)

The design is **not signed off**. Both levels have RTL, a bit-exact reference model and self-checking benches
that pass against it, with coverage and mutant checks in CI. The current RTL's partition (run P28: built again from synthesis, with the route
mend stage, which routed the nets of the detailed route's 13 last violations again and left none) is routed
to a GDS, and its whole sign-off run passes 23 checks, among them LVS, parasitics, gate simulation, equivalence,
mutants (29 of 30), power (79.8 mW) and IR (0.47%); routing (no violation) and DRC (the line-end deck
included) pass every item but their pending rows; setup (-27.8 ps at SS on 22
endpoints; hold in func met at every corner, -12.7 ps in shift at FF), slew (384 ps against 320 on 94 pins)
and clock slew (78.7 ps against 60 on 3 pins) are open. Its verdict was `SIGNOFF FAIL` only on those
pending rows for routing and DRC, which the mend had made stale and which are now removed; with the updated list, routing alone passes
(6 of 6 items), and neither a whole run nor drc alone has ended. The line-end deck marks nothing on its GDS; the partition's earlier layouts (runs P26
and P27, without the mend) break M4.S.2 once, a 38 nm gap between two M4 line ends at (114.755, 80.688) um.
The ECO regions in its write-back bays are 15% and 1% full on P28's final database, against
40%. The current top (run T15) is routed, but laid out through its detailed route on early views written from
P25b's tree stage; its whole sign-off on P26's released views and GDS ends `SIGNOFF OPEN`: 22 checks pass,
among them LVS, routing (no violation), equivalence, crossings, gate simulation, parasitics and the bench,
while setup (-134.0 ps on 294 endpoints, the partitions' `stream_out_valid` into the output nodes' clock
gates), hold (-78.4 ps at SS, -75.6 ps at FF on 2,311 endpoints; the tree stage's hold repair saw the early
models), slew (40 pins), clock slew (80.8 ps on one pin), IR drop (5.8% against 1.5%), mutants (24 of 30), the
LEF that the layout was made with (macros) and the levels check are open. The top's sign-off drc passed T15
before the line-end deck was added; on the GDS of its rebuild (run T17, the same figures) that deck marks 8
M4.S.2 gaps, the partition's gap in each of the eight copies, and none in the top's own routing. Every flop of
the top but the four reset synchronizer stages is on a scan chain, and the shift simulation passes through all
136 chains of the final netlists.
Open items stand in `signoff/pending` with their figures.

## Targets and results

Figures that rest on the SRAM views are estimates, because the fakeram Liberty models are typical-only.

| target | limit | measured | source |
|---|---|---|---|
| core cycles per link times lanes (`link_cycles_times_lanes`) | at most 1,600 | 1,539 (lanes 1) | top bench, run `+test=workload`, CI function sign-off at e8d05c0 |
| core cycles per link, partition alone | at most 1,600 | 1,516 | partition bench, run `+test=workload`, same CI run |
| engine cycles per link before halo waits (schedule gate) | at most 1,550 | 1,506 | reference model, `model/run_model.py` |
| lanes | 1 to 2 | 1 | two lanes need 1,770.7 cycles times lanes in the model; the partition bench at two lanes reads 895 cycles per link (1,790 times lanes) in run `+test=workload` of `make bench_lanes` |
| halo link round trip without contention | at most 11 cycles | word 1 at the client in cycle 10 (11 possible behind the second word of a local read) | `make halo_round_trip` on the top bench's workload |
| line and branch coverage, partition | at least 90% | 96.7% lines, 95.5% branches | CI function sign-off at e8d05c0 |
| line and branch coverage, top | at least 90% | 96.8% lines, 95.4% branches | same run |
| partition bench at two lanes | every run passes | 10 of 10 runs pass at LANES = 2; the broken case (a matrix element that takes the other lane's accumulator) fails 10 of 10 | `make bench_lanes` and `make bench_lanes-bad`, run B3 |
| mutants caught, partition | at least 85% (control 70%) | 29 of 30 (control 20 of 20) | P28 whole sign-off (P26 and CI at e8d05c0 the same) |
| mutants caught, top | at least 85% (control 70%) | **24 of 30, open** (control 17 of 20) | T15 whole sign-off (the same six survivors as in CI at e8d05c0 and in T13); survivors in `runs/b2_mutant_survivors.rst` |
| partition size, synthesized cells | at most 72,000 (planned 48,000) | 62,785, buffers and ties aside | sign-off's size check, P26 |
| partition outline | 1.4:1 at 52% | die 237.978 x 170.910 um (40,673 um2), core 235.3 x 168.2 um | P26, whole sign-off and `make eco_room` |
| partition setup at SS, sign-off | 0 ps | **-27.8 ps** (22 of 23,874 endpoints, TNS -0.19 ns; a port addend of the register file), met at TT | P28, whole sign-off of the mended routed database after the ECO stage's 492 threshold swaps (-99.4 ps before them; P26 the same) |
| partition hold, sign-off | 0 ps | met in func at every corner; **-12.7 ps** at FF in shift (7 endpoints from the halo request address inputs) | P28, whole sign-off (P26: -13.0 ps) |
| partition slew at SS | at most 320 ps | **384 ps** (94 pins, the SE inputs of the register file's clock gate copies); one output at 24.4 fF against 23.04 fF | P28, whole sign-off (P26 the same) |
| partition clock slew at TT | at most 60 ps | **78.7 ps** (3 of 10,543 pins) | P28, whole sign-off (P26 the same) |
| partition port registers about the mean clock arrival at SS | at most 45.5 ps | 37.2 ps (0 of 1,508 over) | P26, whole sign-off |
| partition LVS, parasitics, equivalence, gate simulation | clean | pass | P28, whole sign-off |
| partition DRC, the sign-off's drc with the line-end deck as its own deck | 0 markers | pass on the mended layout (the flow's deck on 87 of 432 windows, the own deck over the whole GDS; 49,002 markers in 15 stock rules not judged); the layout before the mend fails it: own/drc_line_ends/M4.S.2 at (114.77, 80.70) um and the flow's deck's M4.S.2 on the same two edges (P27, seed 4) | P28, whole sign-off; P27, `signoff run --only drc --seed 4` |
| spacing along the track at line ends and corners, M4 to M7, over the whole GDS (`scripts/drc_line_ends.drc`, in both levels' sign-off drc as an own deck, and `make drc_line_ends`) | 0 markers | **partition: 0** on the mended layout (P28); before the mend 1, M4.S.2, a 38 nm gap at (114.755, 80.688) um between `net28277` and `net30861` (the router's M4 end-of-line violation), none on M5 to M7 (P27); **top: 8**, all M4.S.2 (38 nm), P27's gap in each partition copy, none on M5 to M7 and none in the top's own routing (T17; no top has been laid out on P28); the broken case of `make drc_line_ends-bad` gives 11 of 11 markers | runs D2, P27, P28, T17 |
| partition power on the workload at TT (estimate) | | 79.8 mW | P28, whole sign-off (P26 the same) |
| partition static IR drop (estimate) | at most 0.5% | 0.47% VDD, 0.42% VSS | P26, whole sign-off (P28: 0.47%) |
| partition utilization of the free core | | 49.5% (96,947 cells); 62.3% of the core with the macros | `make utilization` and `make eco_room` on P26 |
| SLVT share of cells | at most 25% | 8.5% partition (P26), 5.0% top (T15) | `make slvt_share` on each final database |
| ECO regions in the write-back bays | held at 40% through every stage | 15% and 1% full on the final database (15.5% and 1.4% on the global routes) | `make eco_room` on P26 and on P28 (the same) |
| scan chains, partition | 16 in one clock domain | 16 chains of 658 or 659 flops (10,543 scan flops); shift simulation passes on P26's final netlist | `make scan_shift-gfi_partition` and `make eco_room` on P26 |
| top outline | two rows of four, spine about 85 um | die 1026.378 x 430.920 um (442,287 um2; core 438,359 um2), spine 86.4 um, channels 10.42 um | T2 to T5 |
| top setup at SS, sign-off | 0 ps | **-134.0 ps** (294 endpoints, 3.81 ns in all; partition 6's `stream_out_valid` into an output node's clock gate) | T15, sign-off on P26's released views of a top laid out on early views |
| top hold, sign-off | 0 ps | **-78.4 ps** at SS, **-59.2 ps** at TT, **-75.6 ps** at FF in func (36, 1,329 and 2,311 endpoints), the same in shift | T15 |
| top slew at SS | at most 320 ps | **468.7 ps** (40 pins, worst a test_mode chain buffer's input; one at TT and FF) | T15 |
| top detailed-route violations | 0 | 0 (after pass 6, 1 h 23 min at eight threads) | T15 (T13: the same) |
| top LVS, equivalence, RTL, crossings, routing, parasitics, gate simulation | clean | pass (LVS traces the GDS's metal to the cells' pins) | T15, whole sign-off |
| top DRC | 0 markers | **8 markers** of the line-end deck over T17's whole GDS, all M4.S.2 (P27's gap in each partition copy; M5 to M7: 0; no top has been laid out or merged with P28's mended partition); the sign-off's drc passed T15 on 907 of the die's 4,532 windows before that deck was added, and was not run on T17 | T15 whole sign-off, `make drc_line_ends` on T17 |
| top power on the workload at TT (estimate) | | 647.7 mW (each partition with P26's 79.78 mW) | T15 sign-off |
| clock insertion, core_clk pin to every flop and SRAM pin | at most 595 ps | **677.4 ps** at SS (68,103 of 94,314 sinks over), 492.6 ps at FF | `make insertion_skew` on T15 with P26 (T13 with P15: 763.2 ps) |
| skew across partitions | at most 100 ps | **125.7 ps** at SS, **102.0 ps** at FF | same run (T13: 198.1 ps) |
| flat timing across the hierarchy | 0 ps | **-148 ps** setup at SS (across partition 6's `stream_out_valid`), **-89 ps** hold at FF, **-64 ps** hold in shift | `make flat_timing` on T15 with P26 (T13 with P15: -172, -22, -64 ps) |
| scan chains, top | 8 by clock domain, every flop on a chain | 7 core_clk chains of 1,397 or 1,398 flops and one fabric_clk chain of 219 (the register slave and the fabric side of the crossing included); **4 flops on no chain**, the stages of the two reset synchronizers, which keep their asynchronous reset (no ASAP7 scan flop has one) and are bypassed in test_mode; shift simulation passes through all 136 port chains (2,796 bits each) | `make check-top-floorplan` on T15's placement, `make scan_shift-gfi_top` on T15's and P26's final netlists |
| static IR drop, top (estimate) | at most 1.5% | **5.83%** (VDD), **5.75%** (VSS), each bump fed along its strap over its pad; the worst nodes are the points where each partition's whole current is drawn | T15 sign-off, grid of commit f579fd5 (T13: 5.78% and 5.70%) |
| partition detailed-route violations | 0 | 0 after the route mend; the route stage leaves 13 after pass 40, in one square micrometre among the register file's read selects (M2 and M4 end-of-line rules, one V4 cut spacing), which the mend's one round (three starts) routed away in 21 passes | P28, the sign-off's routing check; router reports of P26, P27 and P28 |

## Tools

The project needs the machine's sign-off command `signoff` (its verdict is the only sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and, for the protocol
models outside CI, rumur (Debian package).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: function sign-off of both levels (lock, design, bench, coverage, mutants), the model's program check, the partition bench at two lanes and its failure on a broken case, the line-end spacing check's broken case (M4 to M7), the partition through global placement with its floorplan check and that check's failure on a broken floorplan, and the early sign-off of both levels |
| `make gfi_partition-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-mend`, `-eco`, `-final`, `gfi_partition-views` | the partition flow stage by stage (`-grt` is global routing with its repair, `-route` the detailed route from it, to pass 40, and the fill), its timing ECO on the routed database and its views for the top; a stage runs again only when the content of its inputs changes; `-mend`, between `-route` and `-eco`, routes the nets of the route's last violations again |
| `make gfi_top-place` and later stages | the top on the partition views named by `PARTITION_VIEWS` |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off of each level and the project's own checks |
| `make checks`, `make checks-bad` | the project's own checks (the partition bench at two lanes, spacing along the track at line ends on M4 to M7 over each level's GDS, scan shift, four-state reset, flat timing, insertion and skew, utilization, SLVT share, halo round trip, the ECO room on the final partition), and each one's failure on its broken case |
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

- The top's GDS breaks M4.S.2 (40 nm between M4 shapes along the track) in 8 places, 38 nm gaps between two
  M4 line ends, one in each partition copy at (114.755, 80.688) um of the partition (run T17, built on P27's
  partition GDS). The partition's route mend (run P28) removed that gap from the partition's GDS, but no top
  has been laid out or merged with P28's GDS, so the top's sign-off drc has not run on a GDS without it. The
  flow's deck reads M4.S.2 to M7.S.2 only where the facing line ends overlap across the track, and the
  sign-off counts the deck's adjacent-track rules as stock; the own deck `scripts/drc_line_ends.drc` (record
  D2) measures those gaps on M4 to M7, as an own deck of both levels' sign-off drc and over the whole GDS in
  `make drc_line_ends`.
- Neither level is signed off. The open figures are in the table above and in `signoff/pending`; the runs
  behind them are in `runs/`.
- The partition (run P28, as P26) misses setup by 27.8 ps at SS on 22 endpoints into the register file's port
  addends after the flow's ECO stage, which swaps thresholds and keeps every wire; the shift-mode hold at the
  halo request inputs (-12.7 ps at FF), the slew on the SE inputs of the register file's clock gate copies
  (384 ps), one output over its capacitance limit and 3 clock pins over 60 ps at TT need buffers, and so a
  routed repair. The buffering and hold ECO scripts of runs P17 to P19 (`flow/scripts/eco_buffer.tcl`,
  `eco_hold_delay.tcl`, `eco_patch_*`, `eco_reroute_prep.tcl`, `make gfi_partition-reroute`) stay in the
  tree outside the build and CI; they run at commit 3d714ef, on layouts of the RTL of 2a7b4fa, and none of
  their detailed routes came to an end.
- The top (run T15) was laid out from placement to detailed route on early partition views; on P26's released
  models it misses hold by up to 78.4 ps (2,311 endpoints at FF), and its routes follow the early obstructions
  (the macros check). It is to be laid out again on the released views: run T16 has done so through global
  routing (-109.2 ps setup on 53 endpoints, hold met to the flow's 20 ps margin with about 5,000 hold buffers
  in all; not routed in detail). T15's setup miss (-134.0 ps) is the output nodes' clock gates behind the
  partitions' `stream_out_valid`, as in T13; trial T14's ECO scripts for it and for hold
  (`flow/gfi_top/eco_gate_skew.tcl`, `flow/scripts/eco_hold_delay.tcl`, `flow/gfi_top/eco_clock_repeater.tcl`)
  stay in the tree outside the build and CI and run at commit 3d714ef on T13's layout, not on T15's. Of the
  skew across the partitions (125.7 ps at SS against 100), about 76 ps is each partition's own spread (its
  latest sinks the momentum SRAM and the register file's port selects) and about 49 ps lies between the
  partitions' mean arrivals (585.3 to 634.5 ps); the insertion reaches 677.4 ps against 595.
- The top's IR drop (5.8% against 1.5%) has its worst nodes at the points where the analysis draws each
  partition's whole current; where the rest of the drop builds has not been read. The top's mutant score is
  24 of 30 against 26; of the six survivors four change no output by reading of the RTL and two are not
  reached from the ports (see `runs/b2_mutant_survivors.rst`).
- The functional ECO (round to nearest, ties to even, in the write-back conversion) has its expected results
  in `tests/cases/smoke_eco` but no patch yet, and the RTL freeze has not been declared.
- The sign-off's bench, coverage and mutant checks build the partition as it stands, at one lane, where the
  second lane's logic is switched off by the parameter; at two lanes the project's own run of the same bench
  (`make bench_lanes`) is the only test, with no coverage or mutant figure of its own and one broken case.
- Weaknesses of the project's own tests, known and not yet mended: the partition bench's cases for the stream
  port's beat decision (b and c) raise and lower `seq_sweep_active` without a sequencer command; the
  partition bench runs near its 40 s budget on a loaded machine; `scripts/scan_shift.sh` writes two netlists
  to one name when the two databases' files share a name; the reference model labels its halo rows
  "12-cycle halo" (HALO_LATENCY = 12) where the specification's cycle table says 11 cycles; the netlists of
  runs P24 and P25 were not compared for equivalence with each other.

The top bench's runs take about 36 to 44 s together on a quiet machine and took 106 s beside layout runs (the
partition's 67 s), against the 40 s that keeps gate simulation and mutant runs quick.
