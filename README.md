# Rauma-RIS

Rauma-RIS is the shared half-sample reference server of a multi-rendition video encoder.
It holds a window of 256 columns by 128 rows of 8-bit luma in four planes (integer and the three half-sample positions of the H.265 luma filter), fills them from a 192-bit AXI4-Stream ingest, and serves six requester ports with a fixed five-cycle latency.
It is built on ASAP7 as eight hardened partitions (`ris_bank`, four 256x128 SRAMs each) and a top level (`ris_top`), at 1,056 MHz at the slow corner on the approved cell list.

![ris_top, routed](runs/ris_top_routed.png)

## Release 1.0

Release 1.0 is commit `da73a36`, as built by run R27: `make -j2 signoff` and `make handoff` from a clean clone with an empty home folder, in 3 h 46 min and 1 min.
The full `signoff run` of each level ends in SIGNOFF PASS:

```
SIGNOFF PASS ris_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS ris_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

The release bars (`signoff run --release`, with its own output folder for each level) pass on the same build: SIGNOFF PASS for `ris_bank` with 29 checks passed and for `ris_top` with 30.
Layout pictures are in `runs/`. The top's routed picture is R27's, and its placed picture is R25's, which R27 placed identically. The partition's pictures are from R06, whose partition every later run, R27 included, rebuilt byte for byte. The top's grid over a partition before and after the change is in `runs/r26_grid_r25.png` and `runs/r27_grid.png`. The partition of the head of `main`, with its SRAM branches balanced, is in `runs/r29_ris_bank_routed.png` (R29), and the top of the head is in `runs/r31_ris_top_routed.png` (R31).
The project's own checks passed on the same layout when they counted skew across the hierarchy at the registers alone. Counted over every clock pin, as the flat-timing script now does, the partitions' SRAM clock pins arrive ahead of the registers and the skew is at least 144.7 ps at SS, against 100 ps: release 1.0 misses the skew limit (R27's clock budget in the plan).
Release 1.0 also returns a wrong status or read data, or takes a write twice, when a core reset meets a transfer to a core register (see the interface specification, What a core reset does).

The head of `main` repairs the register handshake across a core reset (commit `d160189`, bench run `reg_reset`) and at a power-up where `core_clk` starts after the APB side is in use (commit `f8db2f0`, bench run `reg_power_up`), balances each partition's SRAM clock branches to the median arrival of its registers (commit `b2667d6`), rebuilds the top's long feeds between its scan pins and the partitions as repeated lines after the global-route repair (commits `2e2c496` and `560c63b`), lets the ECO's apply session recover when its router finds a pin without an access point (commit `104c05b`), and puts a hold buffer ahead of a pin whose hold miss no slower cell mends (commits `d2d49ce` and `2b2581f`). It is not signed off. Run R31 (`make -j2 signoff` on the head) signed off the partition, routed the top with 0 markers, and ran its ECO with two hold buffers; the sign-off command's timing check on that top (`--only slack`, its own output folder) passes every mode and corner with setup at +11.1 ps and hold at +4.5 ps. Flat timing of both final netlists on that layout in functional mode (the project's script, run outside the make flow on the sign-off extraction) passes at SS and FF: the skew over every clock pin, the 32 SRAM clock pins included, is 95.4 ps at SS and 84.7 ps at FF, within the 100 ps limit, setup +7.0 ps and hold +4.5 ps. The make then stopped at the ECO's marker comparison: the apply session's router left one marker on a net that it routed again, an M6 spacing of 31 nm between a resized feed buffer's net and a 54 nm wide VDD via landing, beside which the kit's spacing table asks for 72 nm. A repair session after the apply session (commits `53f9b42` to `b08346b`) routes such nets again, but in four tries on R31's database the router laid the wire on the same track each time it routed that net alone, so the top's full sign-off run, the project's own checks and the hand-off have not run on R31, and the skew row stays in `signoff/pending` (R28 to R31 under Known weaknesses below; R31's record is `runs/r31_make_signoff.rst`).

The RTL was frozen at commit `fadb6d4`, and `d160189` and `f8db2f0` are the logic changes since (see the plan, RTL freeze). `doc/release.rst` says what the release holds, and [runs/runs.rst](runs/runs.rst) lists every run with its commit.

## Targets and results

Every figure below comes from run R27 at commit `da73a36` unless another run is named; the commits of the other runs are in the runs table.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, partition | 946.9 ps | setup slack +25.6 ps after extraction, hold +12.6 ps at FF | R27 (R06 the same) |
| core clock, slow corner, top | 946.9 ps | setup slack +10.1 ps after extraction, hold +5.5 ps at FF | R27 |
| flat timing of both final netlists, every mode and corner | no violation | setup +14.8 ps and hold +11.7 ps at SS; hold +1.3 ps at FF | R27 |
| clock skew across the hierarchy | at most 100 ps | **missed**: at least 144.7 ps at SS and 81.3 ps at FF over every clock pin, the 32 SRAM clock pins of the partitions included (late arrivals from 641.3 ps or earlier to 786.0 ps at SS); 99.0 and 89.1 ps over the registers alone (flat timing of both final netlists) | R27 |
| port skew | ASAP7 5% of the period | partition 29.7 ps; top 24.7 ps | R27 |
| clock-pin slew at TT | at most 60 ps | partition 47.1 ps; top 22.1 ps | R27 |
| static IR drop, partition | at most 1.0% | 0.29% fed over its whole straps (sign-off); 0.39% fed only at the top's landing vias, worst of eight positions (own check) | R27 |
| static IR drop, top | at most 2.0% | 1.69% on VDD and 1.75% on VSS, each partition at its own run's 28.42 mW (sign-off) | R27 |
| power under the workload at TT | none | partition 28.42 mW, top 241.7 mW with its eight partitions (sign-off) | R27 |
| scan chains | at most 250 flops | partition 24 chains of 223 and 224; top 8 chains of 34 to 247, all flushed by the shift simulation | R27 |
| DRC and LVS | no class beyond a stock block's | partition pass; top DRC passes in the deck's 398 sampled windows of 1,988, LVS passes | R27 |
| routing | no router marker | partition 0; top 0 | R27 |
| die area | the outline frozen at RTL freeze | partition 19,239.7 of 19,240 um2, top 194,541.6 of 194,542 um2 | R27 |
| sustained throughput, row order | at least 3.5 words per cycle | 3.722 (bench), 3.852 (cycle model, 20 seeds) | R27, R04 |
| throughput, stripe order (known limit) | none | 3.391 (bench), 3.344 (cycle model) | R27, R04 |
| read latency without contention | at most 8 cycles | 5 cycles (bench checks every uncontended read) | R03 |
| cells | about 225,000 placed in all | partition 35,191 placed; top 19,386 placed (10,448 synthesized); 300,914 with eight partitions | R27 |
| partition utilization | 52% starting | 52.03% at the floorplan, 58.8% final | R01, R27 |
| flops behind clock gates | at least 95% | 99.37% partition, 97.84% top (final netlists) | R27 |
| idle power over full load | at most 15% | 9.75% partition, 14.18% top (final netlists and parasitics) | R27 |
| SLVT share | at most 32% per level | 19.2% partition, 1.8% top (final netlists; the top's SLVT cells come from its ECO alone) | R27 |
| off-list cells | 0 | 0 in both final netlists | R27 |
| mutants caught | 26 of 30 and 14 of 20 | partition 29 of 30 and 15 of 20; top 28 of 30 and 19 of 20 | R27 |

Figures marked as placed or synthesized are estimates before extraction, and every SRAM figure rests on the kit's typical-only SRAM view.

## Known weaknesses

- The partitions' scan chains were stitched by place before the clock tree, and their order ignores the clock subtrees, so nearly every link needs hold buffers: about 10,000 of the 35,191 cells placed in each partition (R06).
- Every SRAM figure rests on the kit's typical-only SRAM view, which the SDCs derate by 10%, so SRAM timing and power are estimates. The command's partition power counts each SRAM twice (its view's 3 mW and the limits' 3 mW), so both levels' drops are conservative (R27).
- The sign-off command checks DRC at the top only in the deck's sampled windows (398 of 1,988 in each draw). R27's top passed the default draw, and five draws passed on the layout of R24 and R25, before the new grid.
- The top's Liberty views give each input's setup and hold as tables over the input transition with the derates in them, except on the two resets, which keep OpenSTA's scalar without the derates, so chip timing must add its own margin on those (R23).
- The partition's timing views take its clock as ideal at its pin, where the top delivers it with 25 to 38 ps of transition at SS (R25), and read the worst path into partition 3 about 4 ps worse than flat timing (R16).
- Skew across the hierarchy misses its limit in release 1.0: at least 144.7 ps at SS over every clock pin, because each partition's SRAM clock pins hang ahead of its registers (R27). The registers alone spread over 99.0 ps at SS, because the response registers of port 2 arrive last, and the worst hold across the hierarchy in flat timing is 1.3 ps at FF. The item stands in `signoff/pending`.
- Release 1.0 mishandles a core reset during a transfer to a core register: a refused `STRIPE` write can complete without `apb_pslverr`, a write can be taken twice, and a `STRIPE` read can return the reset value. The head of `main` repairs it; on the RTL of release 1.0 the bench run `reg_reset` fails 744 of its 4,566 cases.
- The first repair of the handshake (commit `d160189`) let a take or an acknowledge from the core's power-up state end a transfer when `core_clk` starts after the APB side is in use: on its RTL the bench run `reg_power_up` fails 990 of its 11,520 cases, and on the head it passes. That run sets the core side's power-up values by hierarchical name, so it runs on the RTL alone (`make bench-power-up`, in CI) and not in the sign-off bench, which also runs on netlists. Flops it does not set keep the values of the previous case, and a take before the core reset acts, which the reset undoes, is not counted.
- Verilator 5.046 carried the values that the top bench set before a timing control inside an `if` past it, so that a run's error count would stay 0; a `#0` ahead of that `if` avoids it, and the logs of the other 12 runs are unchanged by it. Older code of the bench was not searched for the same pattern.
- The head of `main` has no signed-off top. Runs R28 and R29 missed setup on long unbuffered feeds from scan inputs into the partitions, and R30, with the feeds rebuilt as repeated lines, met setup at +11.8 ps but missed hold at FF by up to 2.8 ps on partition 3's reset and three scan inputs into partitions 3 and 7, which the ECO could not mend by swapping cells. The ECO now puts a BUFx2 RVT ahead of such a pin: on R30's routed database its plan buffered 38 partition pins, those four included, to at least +8.6 ps of hold with 98.7 ps of setup or more left at each. In R31 the cell swaps left two pins under their margins (partition 3's reset at +5.8 ps against 8 ps, and a scan link of port 2 at -2.2 ps), and one buffer each brought them to +16.8 and +10.3 ps. The first apply session with buffers left their new nets unrouted (FLW-0982), because a database routed in detail keeps global routes only for the nets that it had, and the session now runs the global router incrementally around its edits. Flat timing of R31's final netlists in functional mode reads setup at +7.0 ps at SS (a partition 5 register to `scan_out[128]`), against +11.1 ps through the partition's views, and hold at +4.5 ps at FF; the shift and capture modes were not run flat. The top's routers spend most of their time at the spine centre under the return crossbar (R13, R29, R30); R31's detailed routing took 1 h 47 min and 22 passes.
- The command draws each partition's current at the midpoints of its M6 supply pins, so the top's worst drop lies at the centres of partitions 2 and 6, 6.1 um from the nearest M7 strap (R26). The grid meets the limit with M8 pairs every 5.4 um and seven rows of bumps, which the chip must provide as the integration notes give them.
- The partition's own drop check loads each of its eight positions with the heaviest partition's activity (23.5 mW), against the 28.42 mW that the command counts (R27). The own power-ratio script reads the top's cells 1.4 mW above the command, which we have not traced (R26).
- The ECO's marker check compares the router's markers after the ECO with those of the same router pass on the unchanged routed database; 467 markers appear in both and are not judged (R27).
- The ECO's router ends after its second pass, and on R31's database it left an M6 spacing marker (31 nm, where the kit's spacing table asks for 72 nm beside the 54 nm wide landing) between `feed_146_net21891` and a VDD via landing, which fails the ECO's marker check and stops `make signoff` before the top's sign-off run. The repair session routes such a net again with another net order, an obstruction over the marker and a wider global route; on R31's database none of these moved the wire off its track, and routing the 26 neighbouring nets again as well raised the markers from 453 to 519 (R31). The cause in the router is not found.
- Cells: 300,914 in all against the estimate of about 225,000, mostly the hold buffers on the partitions' scan links.
- `scan_out[124]` keeps +23.6 ps of functional setup at sign-off against the project's own 30 ps port margin, and three scan inputs into partition 7 keep less than the ECO's 8 ps of hold through the partition's view; the plan's Clocks section gives why neither needs more (R25, R27).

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

- `doc/release.rst`: release 1.0, its commit, run and hand-off
- `doc/plan.rst`: the implementation plan, with the floorplan, clocking, clock budget, power grid and derived sizes
- `doc/interface.rst`: ports, registers, timing and the outcome of every collision
- `doc/integration.rst`: the hand-off files, and what the chip needs of `ris_top` and `ris_top` of its partitions
- `doc/design_review.rst`: the faults found in the plan and how each is covered
