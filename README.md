# Yachats-GFI

Yachats-GFI is the gauge force and link integrator of a lattice QCD HMC accelerator. It sums the plaquette and
rectangle staples of every link, projects the gauge force, updates the momenta, and moves the links by a
sixth-order Taylor exponential followed by reunitarization. Eight copies of one hardened partition
(`gfi_partition`, 7 SRAMs each, 56 in all) sit under a shared top (`gfi_top`) with an AHB-Lite register slave,
the sweep sequencer, an eight-port halo crossbar and the stream distribution. The target is ASAP7 at 1.1 GHz
(0.909 ns at SS, 0.63 V, 100 C).

![gfi_partition after the final stage, run P8](runs/pictures/p8_gfi_partition_final.png)

The design is **not signed off**. Both levels have RTL, a bit-exact reference model and self-checking benches
that pass against it, with coverage and mutant checks in CI. The partition is routed to a GDS with its whole
sign-off on record (run P8): 20 checks pass, among them LVS, DRC, parasitics, gate simulation, equivalence,
power and IR, while slack (-20 ps setup, -29 ps hold), clock slew and port buffers are open. The top is routed
to a GDS on the partition's views (run T5). Open items stand in `signoff/pending` with their figures.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core cycles per link times lanes (`link_cycles_times_lanes`) | at most 1,600 | 1,539 (lanes 1) | top bench, run `+test=workload`, CI function sign-off at 69179cc |
| core cycles per link, partition alone | at most 1,600 | 1,516 | partition bench, run `+test=workload`, same run |
| engine cycles per link before halo waits (schedule gate) | at most 1,550 | 1,506 | reference model, `model/run_model.py` |
| lanes | 1 to 2 | 1 | two lanes reach only 1,730 cycles times lanes in the model |
| halo link round trip without contention | at most 11 cycles | word 1 at the client in cycle 10 | `make halo_round_trip` on the top bench's workload |
| partition size, synthesized cells | at most 72,000 (planned 48,000) | 70,035 | sign-off's size check on the P6 synthesis |
| partition outline | 1.4:1 at 52% | core 235.3 x 168.2 um, 51.6% after global placement | P6 |
| setup at SS, partition after the clock tree | 0 ps | -0.1 ps (placement parasitics) | P6 |
| setup at SS, partition after global route | 0 ps | -90.8 ps (TNS -7.2 ns) | P6 |
| setup and hold at sign-off, routed partition (no ECO yet) | 0 ps | -171.1 ps at SS, -40.6 ps at FF | P6, sign-off by groups |
| detailed-route violations and DRC, partition | 0 | 0 (router and sign-off's routing check); DRC deck clean on 87 of 432 windows | P6, sign-off by groups |
| LVS, partition | clean | pass | P6, sign-off by groups |
| partition utilization of the free core | | 39.6% (86,184 cells) | `make utilization` on P6 |
| global-route overflow, partition | 0 | 0 | P6 |
| partition clock latency, registers and SRAM pins (slow, placement parasitics) | | 278 to 440 ps | P6 |
| top size, synthesized cells | at most 48,000 (planned 32,000) | 33,140 | sign-off's size check on the top's synthesis at b3aedf2 |
| top outline | two rows of four, spine about 85 um | 1026.4 x 430.9 um, spine 86.4 um, channels 10.42 um | T2 |
| top setup at SS after the clock tree | 0 ps | -158.9 ps (older top RTL, early partition views) | T2 |
| clock insertion, core_clk pin to every flop and SRAM pin | at most 595 ps | 584 ps (estimate: early views, placement parasitics) | T2 |
| skew across partitions | at most 100 ps | 4 ps (same estimate) | T2 |
| SLVT share of cells | at most 25% | 0.3% (partition) | `make slvt_share` on P6 |
| scan chains, partition | 16 in one clock domain | 16 of 647 or 648 flops, shift simulation passes | `make scan_shift-gfi_partition` |
| scan chains, top | 8 by clock domain | 7 core_clk chains of 1,562 or 1,563 flops and one fabric_clk chain of 110 | T2 |
| static IR drop | 0.5% partition, 1.5% top | not measured yet (SRAM power is an estimate) | |

Figures that rest on the SRAM views are estimates, because the fakeram Liberty models are typical-only.

## Tools

The project needs the machine's sign-off command `signoff` (its verdict is the only sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and, for the protocol
models outside CI, rumur (Debian package).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: function sign-off of both levels (lock, design, bench, coverage, mutants), the model's program check, the partition through global placement with its floorplan check and that check's failure on a broken floorplan, and the early sign-off of both levels |
| `make gfi_partition-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-eco`, `-final`, `gfi_partition-views` | the partition flow stage by stage, its timing ECO on the routed database and its views for the top; a stage runs again only when the content of its inputs changes |
| `make gfi_top-place` and later stages | the top on the partition views named by `PARTITION_VIEWS` |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off of each level and the project's own checks |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset, flat timing, insertion and skew, utilization, SLVT share, halo round trip), and each one's failure on its broken case |
| `make report-stage STAGE=4_cts`, `make picture STAGE=...` | timing summary and layout picture of a saved stage |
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

The partition is routed to a GDS with no router violations (run P6), without the ECO stage, and its sign-off
was run by groups: its final netlist fails the workload because four SRAM clock pins were hung behind clock
gates (the script is mended, not yet rerun), and setup misses by 171 ps in the instruction register's decodes.
The top was routed only globally, on early partition views (runs T2 and T3); it has no GDS and no sign-off run. The top still needs register stages that only the RTL can give: the sequencer's configuration
outputs and core reset reach the far partitions in one cycle, and the partitions' scan outputs miss their
bound to the east pins. Setup at the partition's global route misses by 91 ps in the lane's link operand and
in clock-gate enables fed from the instruction register.

The project's own checks are written, and each fails on its broken case (`make checks-bad`): scan shift, the
four-state reset simulation and the halo round trip pass today; flat timing, insertion and skew, utilization
and the SLVT share wait for the final databases and fail plainly until then. The interface document's halo
timing table gives word 1 at the client in cycle 11, while the round-trip check measures cycle 10; the table's
server leg is one cycle longer than the one measured, and has not been corrected yet.

Mutants that survive the benches, with the reason no port shows them, are listed in
`runs/b2_mutant_survivors.rst`; one of them, an overwrite of a held request in the crossbar, is a gap in the
tests. The functional ECO (round to nearest, ties to even, in the write-back conversion) has its expected results
in `tests/cases/smoke_eco` but no patch yet; the timing ECO stage (`make gfi_partition-eco`) exists and has not
run on a routed database yet.

The top bench's runs take about 36 to 44 s together depending on the machine's load, near the 40 s that keeps
gate simulation and mutant runs quick.
