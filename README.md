# Rauma-RIS

Rauma-RIS is the shared half-sample reference server of a multi-rendition video encoder.
It holds a window of 256 columns by 128 rows of 8-bit luma in four planes (integer and the three half-sample positions of the H.265 luma filter), fills them from a 192-bit AXI4-Stream ingest, and serves six requester ports with a fixed five-cycle latency.
It is built on ASAP7 as eight hardened partitions (`ris_bank`, four 256x128 SRAMs each) and a top level (`ris_top`), at 1,056 MHz at the slow corner on the approved cell list.

![ris_top, routed](runs/ris_top_routed.png)

## Release 1.1

Release 1.1 is the design of commit `d5e01a4`, as built by run R31: `make -j2 signoff` and `make handoff HANDOFF_RUN=R31` from a clean clone with an empty home folder, started again in the same clone as the top's ECO and its repair changed (the run's record in `runs/` gives each start).
The commits after `d5e01a4` that lead to this release change only documents, the recorded figures in `runs/signoff.csv` and `signoff/pending`, which no longer holds a row.
The full `signoff run` of each level ends in SIGNOFF PASS:

```
SIGNOFF PASS ris_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS ris_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

The release bars (`signoff run --release`, with its own output folder for each level, after `make handoff`) pass on the same build: SIGNOFF PASS for `ris_bank` with 29 checks passed and for `ris_top` with 30, the comparison with the recorded figures included.
Every one of the project's own checks passes on the same layout, flat timing of both final netlists in every mode and corner among them, with the skew over every clock pin, the 32 SRAM clock pins of the partitions included, at 95.4 ps at SS and 84.7 ps at FF.
Release 1.1 holds the repair of the register handshake across a core reset (commit `d160189`, bench run `reg_reset`) and at a power-up where `core_clk` starts after the APB side is in use (commit `f8db2f0`, bench run `reg_power_up`), and each partition's SRAM clock branches balanced to the median arrival of its registers (commit `b2667d6`).
Release 1.0 (commit `da73a36`, run R27) missed the skew limit, at least 144.7 ps at SS over every clock pin, and returned a wrong status or read data, or took a write twice, when a core reset met a transfer to a core register (see the interface specification, What a core reset does).

Layout pictures are in `runs/`: the top's routed and placed pictures are R31's, and the partition's routed picture is R29's, whose partition database R30 rebuilt exactly and R31 took over. The partition's placed picture is R06's, from before the clock-tree change of R29. The top's grid over a partition is in `runs/r27_grid.png`.

The RTL was frozen at commit `fadb6d4`, and `d160189` and `f8db2f0` are the logic changes since (see the plan, RTL freeze). `doc/release.rst` says what the release holds, and [runs/runs.rst](runs/runs.rst) lists every run with its commit.

## Targets and results

Every figure below comes from run R31, the build of release 1.1, unless another run is named; the commits of the other runs are in the runs table.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, partition | 946.9 ps | setup slack +40.1 ps after extraction, hold +6.9 ps at FF | R31 |
| core clock, slow corner, top | 946.9 ps | setup slack +8.0 ps after extraction, hold +4.5 ps at FF | R31 |
| flat timing of both final netlists, every mode and corner | no violation | setup +5.1 ps at SS (functional mode, a partition 5 register to `scan_out[128]`); hold +4.5 ps at FF and +8.8 ps at SS | R31 |
| clock skew across the hierarchy | at most 100 ps | 95.4 ps at SS and 84.7 ps at FF over every clock pin, the 32 SRAM clock pins of the partitions included (flat timing of both final netlists) | R31 |
| port skew | ASAP7 5% of the period | partition 23.0 ps; top 25.3 ps | R31 |
| clock-pin slew at TT | at most 60 ps | partition 26.8 ps; top 21.3 ps | R31 |
| static IR drop, partition | at most 1.0% | 0.51% fed over its whole straps (sign-off); 0.56% fed only at the top's landing vias, worst of eight positions (own check) | R31 |
| static IR drop, top | at most 2.0% | 1.71% on VDD and 1.76% on VSS, each partition at its own run's 28.68 mW (sign-off) | R31 |
| power under the workload at TT | none | partition 28.68 mW, top 244.2 mW with its eight partitions (sign-off) | R31 |
| scan chains | at most 250 flops | partition 24 chains of 223 and 224; top 8 chains of 34 to 247, all flushed by the shift simulation | R31 |
| DRC and LVS | no class beyond a stock block's | partition DRC passes in the deck's 41 sampled windows of 204, top in its 398 of 1,988; LVS passes at both levels (metal and vias traced to the cells' pins) | R31 |
| routing | no router marker | partition 0; top 0 after detailed routing, and after the ECO no marker beyond the 452 that the same router pass reads on the unchanged routed database | R31 |
| die area | the outline frozen at RTL freeze | partition 19,239.7 of 19,240 um2, top 194,541.6 of 194,542 um2 | R31 |
| sustained throughput, row order | at least 3.5 words per cycle | 3.722 (bench), 3.852 (cycle model, 20 seeds) | R31, R04 |
| throughput, stripe order (known limit) | none | 3.391 (bench), 3.344 (cycle model) | R31, R04 |
| read latency without contention | at most 8 cycles | 5 cycles (bench checks every uncontended read) | R03 |
| cells | about 225,000 placed in all | partition 37,375 placed; top 20,829 placed (11,458 synthesized); 319,829 with eight partitions | R31 |
| partition utilization | 52% starting | 52.03% at the floorplan, 59.7% final | R01, R31 |
| flops behind clock gates | at least 95% | 99.37% partition, 97.84% top (final netlists) | R31 |
| idle power over full load | at most 15% | 12.49% partition, 14.95% top (final netlists and parasitics) | R31 |
| SLVT share | at most 32% per level | 18.1% partition, 1.6% top (final netlists; the top's SLVT cells come from its ECO alone) | R31 |
| off-list cells | 0 | 0 in both final netlists | R31 |
| mutants caught | 26 of 30 and 14 of 20 | partition 29 of 30 and 15 of 20; top 28 of 30 and 19 of 20 | R31 |

Figures marked as placed or synthesized are estimates before extraction, and every SRAM figure rests on the kit's typical-only SRAM view.

## Known weaknesses

- The partitions' scan chains were stitched by place before the clock tree, and their order ignores the clock subtrees, so nearly every link needs hold buffers: about 10,000 of the 35,191 cells placed in each partition (R06).
- Every SRAM figure rests on the kit's typical-only SRAM view, which the SDCs derate by 10%, so SRAM timing and power are estimates. The command's partition power counts each SRAM twice (its view's 3 mW and the limits' 3 mW), so both levels' drops are conservative (R27).
- The sign-off command checks DRC only in the deck's sampled windows (398 of 1,988 at the top, 41 of 204 in the partition, in each draw). R31 passed the default draw at both levels; other draws were run only on earlier layouts (five draws on the top of R24 and R25, before the new grid).
- The top's Liberty views give each input's setup and hold as tables over the input transition with the derates in them, except on the two resets, which keep OpenSTA's scalar without the derates, so chip timing must add its own margin on those (R23).
- The partition's timing views take its clock as ideal at its pin, where the top delivers it with 25 to 38 ps of transition at SS (R25), and read the worst path into partition 3 about 4 ps worse than flat timing (R16).
- Skew across the hierarchy is 95.4 ps at SS against 100 ps over every clock pin, the partitions' SRAM clock pins included, so 4.6 ps are left (R31). Release 1.0 missed the limit at 144.7 ps at SS, because each partition clocked its SRAMs ahead of its registers; the partition flow now balances the SRAM branches to the registers' median arrival.
- Release 1.0 mishandles a core reset during a transfer to a core register: a refused `STRIPE` write can complete without `apb_pslverr`, a write can be taken twice, and a `STRIPE` read can return the reset value. Release 1.1 repairs it; on the RTL of release 1.0 the bench run `reg_reset` fails 744 of its 4,566 cases.
- The first repair of the handshake (commit `d160189`) let a take or an acknowledge from the core's power-up state end a transfer when `core_clk` starts after the APB side is in use: on its RTL the bench run `reg_power_up` fails 990 of its 11,520 cases, and on release 1.1 it passes. That run sets the core side's power-up values by hierarchical name, so it runs on the RTL alone (`make bench-power-up`, in CI) and not in the sign-off bench, which also runs on netlists. Flops it does not set keep the values of the previous case, and a take before the core reset acts, which the reset undoes, is not counted.
- Verilator 5.046 carried the values that the top bench set before a timing control inside an `if` past it, so that a run's error count would stay 0; a `#0` ahead of that `if` avoids it, and the logs of the other 12 runs are unchanged by it. Older code of the bench was not searched for the same pattern.
- The top's timing margins are thin: setup +8.0 ps through the partition's views (from `scan_in[125]` to partition 5's `scan_in[5]`, the net that the ECO's repair routed again) and +5.1 ps in flat timing at SS (a partition 5 register to `scan_out[128]`), and hold +4.5 ps at FF (a scan link from partition 1's reset pipeline into port 0) (R31); the top's idle-to-full power ratio is 14.95% against 15% (R31). The ECO mends the hold of a partition pin that no slower cell mends with a BUFx2 RVT ahead of it; in R31 two pins took one each (partition 3's reset and a scan link of port 2). The top's routers spend most of their time at the spine centre under the return crossbar (R13, R29 to R31); R31's detailed routing took 1 h 47 min and 22 passes.
- The command draws each partition's current at the midpoints of its M6 supply pins, so the top's worst drop lies at the centres of partitions 2 and 6, 6.1 um from the nearest M7 strap (R26). The grid meets the limit with M8 pairs every 5.4 um and seven rows of bumps, which the chip must provide as the integration notes give them.
- The partition's own drop check loads each of its eight positions with the heaviest partition's activity (23.5 mW), against the 28.42 mW that the command counts (R27). The own power-ratio script reads the top's cells 1.4 mW above the command, which we have not traced (R26).
- The ECO's marker check compares the router's markers after the ECO with those of the same router pass on the unchanged routed database; 452 markers, all M1 and M2 spacing, appear in both and are not judged (R31).
- The ECO's router ends after its second pass. A net that it routed again and left with a marker is routed again by the repair session along its wire in the starting database, which cleared R31's one marker (an M6 spacing beside a VDD via landing) in one round; a hold buffer's new net has no such wire and gets only a global route widened beside the marker, which did not move R31's wire when tried on that net (R31).
- Cells: 319,829 in all against the estimate of about 225,000, mostly the hold buffers on the partitions' scan links (R31).
- `scan_out[124]` kept +23.6 ps of functional setup against the project's own 30 ps port margin in R25 and R27, and keeps +47.4 ps in R31; the plan's Clocks section gives why its functional reading needs no margin beyond a positive slack.

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenSTA and Python 3 with NumPy.

| command | what it does |
| --- | --- |
| `make test` | the CI tests, in three lanes side by side: model, cell-list audit, unit benches, the top bench's run `reg_power_up` on the RTL, sign-off of the sources (lock, design, bench, coverage, mutants) at both levels, the partition through placement with its checks, and `signoff run --early` on both levels |
| `make bench` | the top-level testbench outside sign-off, with a table of runs |
| `make -f flow/flow.mk bank-place` | the partition through placement |
| `make -f flow/ris_top/top.mk top-place` | the top through placement, on the partition's views |
| `make -j2 signoff` | both levels from a clean checkout to GDS, the sign-off command on each with its figures written to `runs/signoff.csv`, and the project's own checks, failing unless each level ends in SIGNOFF PASS and every check passes (the top's flow runs beside the partition's sign-off; plain `make signoff` runs them one after the other) |
| `make handoff HANDOFF_RUN=NAME` | after `make signoff`, and without rebuilding anything, each level's GDS, netlist, SPEF, LEF, Liberty views of every corner with their check-table reports, SDCs by mode, scan chain order, cell-list audit and power figures in `build/handoff`, with a manifest of checksums, commit, run and verdicts |
| `make own-checks` | flat timing and skew across the hierarchy, the four-state reset simulation, gating share, the idle-to-full power ratio and the static drop of the partition fed at the top's landing vias |

Only a `signoff run` that ends in SIGNOFF PASS signs a level off.

## Documents

- `doc/release.rst`: release 1.1, its commit, run and hand-off, and what changed since release 1.0
- `doc/plan.rst`: the implementation plan, with the floorplan, clocking, clock budget, power grid and derived sizes
- `doc/interface.rst`: ports, registers, timing and the outcome of every collision
- `doc/integration.rst`: the hand-off files, and what the chip needs of `ris_top` and `ris_top` of its partitions
- `doc/design_review.rst`: the faults found in the plan and how each is covered
