# Yachats-GFI

Yachats-GFI is the gauge force and link integrator of a lattice QCD HMC accelerator. It sums the plaquette and
rectangle staples of every link, projects the gauge force, updates the momenta, and moves the links by a
sixth-order Taylor exponential followed by reunitarization. Eight copies of one hardened partition
(`gfi_partition`, 7 SRAMs each, 56 in all) sit under a shared top (`gfi_top`) with an AHB-Lite register slave,
the sweep sequencer, an eight-port halo crossbar and the stream distribution. The target is ASAP7 at 1.1 GHz
(0.909 ns at SS, 0.63 V, 100 C).

![gfi_partition after global placement, run P2](doc/gfi_partition_layout.png)

The design is **not signed off**. Both levels have RTL, a bit-exact reference model and self-checking benches
that pass against it, and both are placed; neither is routed yet, and placed timing misses the clock. Open
items stand in `signoff/pending` with their figures.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core cycles per link times lanes (`link_cycles_times_lanes`) | at most 1,600 | 1,526 (lanes 1) | top bench, run `+test=workload` (B1) |
| core cycles per link, partition alone | at most 1,600 | 1,504 | partition bench, run `+test=workload` (B1) |
| engine cycles per link before halo waits (schedule gate) | at most 1,550 | 1,493 | reference model, `model/run_model.py` |
| lanes | 1 to 2 | 1 | two lanes reach only 1,730 cycles times lanes in the model |
| halo link round trip without contention | at most 11 cycles | word 1 at the client in cycle 10 | interface timing table; partition bench `+test=latency` |
| partition size, synthesized logic cells | at most 72,000 (planned 48,000) | 68,033 | flow synthesis at commit 1f96096, sign-off's size check |
| partition outline | 1.4:1 at 52% | core 235.3 x 168.2 um, 53.3% after global placement | P2 |
| setup at SS, globally placed partition | 0 ps | -213 ps (TNS -129 ns) | P2 |
| hold at FF, placed partition | 0 ps | +5.6 ps | P1 (older RTL) |
| global-route overflow, partition | 0 | 0 | P1 (older RTL) |
| top size, synthesized cells | at most 48,000 (planned 32,000) | 58,340, buffers included | T1 |
| top setup at SS, globally placed on a stand-in partition view | 0 ps | -25 ps | T1 |
| top outline | two rows of four, spine about 85 um | 1057.6 x 442.3 um, spine 86.4 um, channels 10.26 um | T1 |
| SLVT share of cells | at most 25% | 0.0% after global placement | P2 floorplan check |
| scan chains, partition | 16 in one clock domain | 16 of 629 or 630 flops | P2 floorplan check |
| clock insertion | at most 595 ps | not measured (no routed tree) | |
| static IR drop | 0.5% partition, 1.5% top | not measured (estimate only once routed; SRAM power is an estimate) | |

Figures that rest on the SRAM views are estimates, because the fakeram Liberty models are typical-only.

## Tools

The project needs the machine's sign-off command `signoff` (its verdict is the only sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and, for the protocol
models outside CI, rumur (Debian package).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: function sign-off of both levels (lock, design, bench, coverage, mutants), the model's program check, the partition through global placement with its floorplan check and that check's failure on a broken floorplan, and the early sign-off of both levels |
| `make gfi_partition-place`, `-cts`, `-route`, `-final` | the partition flow stage by stage; a stage runs again only when the content of its inputs changes |
| `make gfi_top-gp` | the top through global placement on the partition's abstract |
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
| `flow/`, `scripts/` | ORFS configurations and hooks, floorplan checks, CI script |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Not yet done

The partition is not routed, so clock tree, routing, parasitics, power, IR drop, DRC, LVS, equivalence and
crossing checks have not run at either level. The own scripts for the scan shift simulation, the four-state
reset simulation, flat timing across the hierarchy, and insertion and skew do not exist yet. The functional ECO
(round to nearest, ties to even, in the write-back conversion) has its expected results in
`tests/cases/smoke_eco` but no ECO script.

Mutants that survive the benches, with the reason no port shows them, are listed in
`runs/b2_mutant_survivors.rst`; one of them, an overwrite of a held request in the crossbar, is a gap in the
tests. The top bench's nine runs take about 36 s together, close to the 40 s that keeps gate simulation and
mutant runs quick.
