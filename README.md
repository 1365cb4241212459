# Rauma-RIS

Rauma-RIS is the shared half-sample reference server of a multi-rendition video encoder.
It holds a window of 256 columns by 128 rows of 8-bit luma in four planes (integer and the three half-sample positions of the H.265 luma filter), fills them from a 192-bit AXI4-Stream ingest, and serves six requester ports with a fixed five-cycle latency.
It is built on ASAP7 as eight hardened partitions (`ris_bank`, four 256x128 SRAMs each) and a top level (`ris_top`), with a target of 1,056 MHz at the slow corner on the approved cell list.

![ris_top, routed](runs/ris_top_routed.png)

The design is not signed off.
The partition `ris_bank` is signed off: its full `signoff run` ends in SIGNOFF PASS (run R06, repeated by the clean rebuilds R11, R15, R19, R20, R24 and R25).
The top `ris_top` passes every check of its full `signoff run` (setup +8.2 ps, hold +6.6 ps), and ends in SIGNOFF OPEN on power and IR drop, where the sign-off command stops on the locked SRAM power entry at the top (the `tool:` rows in `signoff/pending`). Every one of the project's own checks passes on the same layout, flat timing across the hierarchy included.
These figures come from run R22, whose ECO stage after routing gives the paths into the partitions' pins a hold margin of their own, and runs R24 and R25 made them again with `make -j2 signoff` from clean clones of commits `672b0e3` and `874a18b` (3 h 43 min and 3 h 41 min): the final netlists and DEFs are byte for byte R22's, every sign-off verdict and own-check figure is the same, and `make` ended with status 2 because the top's verdict is SIGNOFF OPEN. R25's `make handoff` then wrote the hand-off files of R24 again, byte for byte apart from the date stamps in GDS and SPEF.
The runs, with the commit and the change behind each, are listed in [runs/runs.rst](runs/runs.rst).
The partition's layout pictures in `runs/` come from R06, whose partition every later run rebuilt unchanged, and the top's routed picture from R22, whose layout R24 and R25 rebuilt unchanged.
The RTL is frozen at commit `fadb6d4` (see the plan, RTL freeze).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, partition | 946.9 ps | setup slack +25.6 ps after extraction, hold +12.6 ps at FF | R06 |
| core clock, slow corner, top | 946.9 ps | setup slack +8.2 ps after extraction; hold +6.6 ps at FF | R22, R24, R25 |
| flat timing of both final netlists, every mode and corner | no violation | setup +5.6 ps and hold +9.2 ps at SS (func); hold +5.5 ps at FF | R22, R24, R25 |
| clock skew across the hierarchy | at most 100 ps | 93.7 ps at SS, 89.9 ps at FF (flat timing of both final netlists); late arrivals 681.6 to 775.3 ps at SS | R22, R24, R25 |
| port skew | ASAP7 5% of the period | partition 29.7 ps; top passes | R06, R22, R24, R25 |
| clock-pin slew at TT | at most 60 ps | partition 47.1 ps; top passes | R06, R22, R24, R25 |
| static IR drop, partition | at most 1.0% | 0.29% fed over its whole straps (sign-off); 0.39% fed only at the top's landing vias, worst of eight positions (own check) | R06, R22, R24, R25 |
| static IR drop, top | at most 2.0% | 1.59% (own check, on M9 straps of 1.6 um fed at 16 um bumps; the sign-off command does not measure it, see `signoff/pending`) | R22, R24, R25 |
| scan chains | at most 250 flops | partition 24 chains of 223 and 224; top 8 chains of 34 to 247, all flushed by the shift simulation | R22, R24, R25 |
| DRC and LVS | no class beyond a stock block's | partition pass; top DRC passes in the deck's 398 sampled windows of 1,988 and in four more draws of 398 (`--seed 3` to `--seed 6`), LVS passes | R06, R16, R22 to R25 |
| routing | no router marker | partition 0; top 0 | R06, R22, R24, R25 |
| sustained throughput, row order | at least 3.5 words per cycle | 3.722 (bench), 3.852 (cycle model, 20 seeds) | R03, R04 |
| throughput, stripe order (known limit) | none | 3.391 (bench), 3.344 (cycle model) | R03, R04 |
| read latency without contention | at most 8 cycles | 5 cycles (bench checks every uncontended read) | R03 |
| cells | about 225,000 placed in all | partition 35,191 placed; top 19,376 logic cells (10,448 synthesized, 729 hold buffers); 300,904 with eight partitions | R06, R18 |
| partition utilization | 52% starting | 52.03% at the floorplan, 58.8% final | R01, R06 |
| flops behind clock gates | at least 95% | 99.37% partition, 97.84% top (final netlists) | R22, R24, R25 |
| idle power over full load | at most 15% | 9.75% partition, 14.25% top (final netlists and parasitics) | R22, R24, R25 |
| SLVT share | at most 32% per level | 19.2% partition, 1.9% top (final netlists; the top's SLVT cells come from its ECO alone) | R22, R24, R25 |
| off-list cells | 0 | 0 in both final netlists | R22, R24, R25 |
| mutants caught | 26 of 30 and 14 of 20 | top 28 of 30 and 19 of 20 | R03, R09 |

Figures marked as placed or synthesized are estimates before extraction, and every SRAM figure rests on the kit's typical-only fakeram view.
The list of open items is in `signoff/pending`.

## What is closed and what is open

Closed:
- the partition `ris_bank`, signed off with SIGNOFF PASS at 1,056 MHz (R06);
- the specification, the design review and the reference model;
- the RTL of both levels at full size, with `FILTER_WIDTH` 8, frozen at `fadb6d4`;
- the self-checking testbench, its eleven runs passing in about a second, coverage and mutants;
- the cell list and its audit, the constraints of every mode, and both levels to GDS and through sign-off from a clean checkout with `make -j2 signoff` (R24 and R25 with the current flow; R11, R15, R19 and R20 with earlier ones);
- the partition's timing views as the top reads them: setup and hold tables over the input transition with the derates in them, where `write_timing_model` gave one scalar without derates (R16);
- at the top, setup (+8.2 ps) and hold (+6.6 ps) in every mode and corner at sign-off, its routing (no router marker), LVS, DRC in the deck's sampled windows, electrical limits, clock-pin slew, port skew and gate-level runs (R22);
- flat timing of both final netlists in every mode at SS and FF: setup +5.6 ps and hold +9.2 ps at SS, hold +5.5 ps at FF, and skew across the hierarchy 93.7 ps at SS and 89.9 ps at FF (R22);
- the top's idle power (14.25% of full load) and its static drop on the legal grid (1.59%), in the project's own checks (R22);
- the hand-off of both levels with `make handoff`, the top's LEF and Liberty views of three corners included, their check arcs as tables over the input transition with the derates, described in the integration notes (R21, R22, R23), written again from a clean checkout in R25.

Open (details and figures in `signoff/pending` and runs R25, R22, R18 and R16):
- the top's power and IR drop in the sign-off command, which stops on the locked SRAM power entry at the top (a `tool:` row in `signoff/pending`, tried again with signoff 1.6d in R18, R20, R21, R22, R24 and R25). The project's own checks stand in: the power-ratio script for the power, and the drop checks `top-ir` and `partition-ir` (PSM) for the drop.

Weaknesses of the project's own checks: the top's drop check raises PSM's node pitch on M7 to M9 so that each via array becomes one node, because PSM left the straps open at their arrays; the partitions' current is spread evenly over their landing vias; the figures depend on the mesh pitch, as run R10 records. The partition's timing views take its clock as ideal at its pin, where the top delivers it at about 27 ps, and read the worst path into partition 3 about 4 ps worse than flat timing (R16). The ECO's marker check compares the router's markers after the ECO with those of the same router pass on the unchanged routed database; about 460 markers, spacing of the clock nets' double-spacing rule against the rails and pins, appear in both, and the check does not judge them; sign-off's DRC reads the layout only in its sampled windows (R17). The partitions' views read hold into a partition pin better than flat timing does (1.7 ps on R18's worst path), so the ECO keeps 8 ps of hold at FF on those paths, and three scan inputs into partition 7 keep only 6.8 to 7.9 ps there because no slower cell keeps their setup (R22); the ECO's port margins rest on the offsets between the top's and the flat reference register that R17 measured (16.3 ps for output setup, 23.1 ps for input hold at SS), not on the flat reference itself, and `scan_out[124]` stays under the 30 ps port margin at +19.3 ps in sign-off and +5.6 ps flat (R18, R22). The top's Liberty views for the chip give each input's setup and hold as tables over the input transition with the derates in them, except on the two resets, which keep OpenSTA's scalar without the derates, so chip timing must add its own margin on those (R23).

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenSTA and Python 3 with NumPy.

| command | what it does |
| --- | --- |
| `make test` | the CI tests, in three lanes side by side: model, cell-list audit, unit benches, sign-off of the sources (lock, design, bench, coverage, mutants) at both levels, the partition through placement with its checks, and `signoff run --early` on both levels |
| `make bench` | the top-level testbench outside sign-off, with a table of runs |
| `make -f flow/flow.mk bank-place` | the partition through placement |
| `make -f flow/ris_top/top.mk top-place` | the top through placement, on the partition's views |
| `make -j2 signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks, failing unless each level ends in SIGNOFF PASS and every check passes (the top's flow runs beside the partition's sign-off; plain `make signoff` runs them one after the other) |
| `make handoff` | after `make signoff`, each level's GDS, netlist, SPEF, LEF, Liberty views of every corner with their check-table reports, SDCs by mode, scan chain order, cell-list audit and power figures in `build/handoff` |
| `make own-checks` | flat timing and skew across the hierarchy, the four-state reset simulation, gating share, the idle-to-full power ratio and the static drop of the top and of the partition fed at the top's landing vias |

Only a `signoff run` that ends in SIGNOFF PASS signs a level off.

## Documents

- `doc/plan.rst`: the implementation plan, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers, timing and the outcome of every collision
- `doc/integration.rst`: the hand-off files, outline, pins, power, clocks, timing and test of `ris_top` as the chip integrates it
- `doc/design_review.rst`: the faults found in the plan and how each is covered
