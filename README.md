# Rauma-RIS

Rauma-RIS is the shared half-sample reference server of a multi-rendition video encoder.
It holds a window of 256 columns by 128 rows of 8-bit luma in four planes (integer and the three half-sample positions of the H.265 luma filter), fills them from a 192-bit AXI4-Stream ingest, and serves six requester ports with a fixed five-cycle latency.
It is built on ASAP7 as eight hardened partitions (`ris_bank`, four 256x128 SRAMs each) and a top level (`ris_top`), with a target of 1,056 MHz at the slow corner on the approved cell list.

![ris_top, routed](runs/ris_top_routed.png)

The design is not signed off.
The partition `ris_bank` is signed off: its full `signoff run` ends in SIGNOFF PASS (run R06).
The top `ris_top` has been through scan insertion, clock tree, routing and GDS once, and its full `signoff run` ends in SIGNOFF FAIL (run R09), with every miss listed in `signoff/pending`.
The RTL is frozen at commit `fadb6d4` (see the plan, RTL freeze).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, partition | 946.9 ps | setup slack +25.6 ps after extraction, hold +12.6 ps at FF | R06 |
| core clock, slow corner, top | 946.9 ps | setup slack -276.5 ps after extraction (73 endpoints, mostly scan ports into the partitions), hold +1.6 ps | R09 |
| clock skew across the hierarchy | at most 100 ps | 206.6 ps at SS (flat timing of both final netlists); 79 ps inside the partition, 99.1 ps among the top's registers | R09, R06 |
| port skew | ASAP7 5% of the period | partition 29.7 ps; top 56.6 ps against 47.3 ps | R06, R09 |
| clock-pin slew at TT | at most 60 ps | partition 47.1 ps; top 302.6 ps at 28 of 1,760 pins | R06, R09 |
| static IR drop, partition | at most 1.0% | 0.29% | R06 |
| static IR drop, top | at most 2.0% | not measured (see `signoff/pending`) | R09 |
| scan chains | at most 250 flops | partition 24 chains of 223 and 224; top 8 chains of 34 to 247, all flushed by the shift simulation | R06, R09 |
| DRC and LVS | no class beyond a stock block's | partition pass; top 13,300 V6 spacing markers and 2 shorts | R06, R09 |
| routing | no router marker | partition 0; top 93, all at the top's edge pins over the partitions | R06, R09 |
| sustained throughput, row order | at least 3.5 words per cycle | 3.722 (bench), 3.852 (cycle model, 20 seeds) | R03, R04 |
| throughput, stripe order (known limit) | none | 3.391 (bench), 3.344 (cycle model) | R03, R04 |
| read latency without contention | at most 8 cycles | 5 cycles (bench checks every uncontended read) | R03 |
| cells | about 225,000 placed in all | partition 35,191 placed; top 19,676 placed (10,448 synthesized); 301,204 with eight partitions | R06, R09 |
| partition utilization | 52% starting | 52.03% at the floorplan, 58.8% final | R01, R06 |
| flops behind clock gates | at least 95% | 99.37% partition, 97.84% top (final netlists) | R09 |
| idle power over full load | at most 15% | 9.75% partition, 18.96% top (final netlists and parasitics) | R09 |
| SLVT share | at most 32% per level | 19.2% partition, 0% top (final netlists) | R06, R09 |
| off-list cells | 0 | 0 in both final netlists | R06, R09 |
| mutants caught | 26 of 30 and 14 of 20 | top 28 of 30 and 19 of 20 | R03, R09 |

Figures marked as placed or synthesized are estimates before extraction, and every SRAM figure rests on the kit's typical-only fakeram view.
The runs table is in [runs/runs.rst](runs/runs.rst), with the commit behind each run, and the list of open items in `signoff/pending`.
The partition's sign-off figures (R06) come from the database built at commit `501da2c` and the run recorded at `f46f7f9`; the same database came out again from the hooks of commit `d14ea2f`. The top's final figures (R09) come from commits `d14ea2f` (to global routing), `1a59523` (detailed routing) and `2d21f39` (finish and sign-off).

## What is closed and what is open

Closed:
- the partition `ris_bank`, signed off with SIGNOFF PASS at 1,056 MHz (R06);
- the specification, the design review and the reference model;
- the RTL of both levels at full size, with `FILTER_WIDTH` 8, frozen at `fadb6d4`;
- the self-checking testbench, its eleven runs passing in about a second, coverage and mutants;
- the cell list and its audit, the constraints of every mode, and the first pass of both levels to GDS.

Open (details and figures in `signoff/pending` and run R09):
- the top's routing at its edge pins over the partitions (M6 shorts, V6 spacing, two LVS shorts), the V6 spacing in its grid's via stacks, setup and slew on nets that detailed routing left long, clock-pin slew and port skew;
- skew across the hierarchy (206.6 ps against 100 ps), measured by the project's flat timing;
- the top's gate-level runs, which stop on the partition's RTL assertion before reset reaches the partition;
- the top's power and IR drop, which the sign-off command does not measure while the locked SRAM power names an SRAM that is no macro of the top (a `tool:` row in `signoff/pending`). The project's power-ratio script stands in for the power, with the top's standard-cell power on its final netlist (15.76 mW under full load); no own check stands in for the top's drop yet;
- the top's idle power, 18.96% of full load against 15%, and the partition's drop fed from the top's M7 landing points;
- `make signoff`, which exists but has not yet been run end to end from a clean checkout.

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenSTA and Python 3 with NumPy.

| command | what it does |
| --- | --- |
| `make test` | the CI tests: model, cell-list audit, unit benches, sign-off of the sources (lock, design, bench, coverage, mutants) at both levels, the partition through placement with its checks, and `signoff run --early` on both levels |
| `make bench` | the top-level testbench outside sign-off, with a table of runs |
| `make -f flow/flow.mk bank-place` | the partition through placement |
| `make -f flow/ris_top/top.mk top-place` | the top through placement, on the partition's views |
| `make -j2 signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks (the top's flow runs beside the partition's sign-off; plain `make signoff` runs them one after the other) |
| `make own-checks` | flat timing and skew across the hierarchy, the four-state reset simulation, gating share and the idle-to-full power ratio |

Only a `signoff run` that ends in SIGNOFF PASS signs a level off.

## Documents

- `doc/plan.rst`: the implementation plan, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers, timing and the outcome of every collision
- `doc/design_review.rst`: the faults found in the plan and how each is covered
