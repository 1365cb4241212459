R13: the top spread out, its partitions' clocks set on the global routes, and a Vt ECO after routing
=====================================================================================================

Run R12 left the top with 371 router markers and 30 LVS shorts at the spine centre, M9 straps that broke the rule's
maximum width, 132.9 ps of skew across the hierarchy and -59.0 ps of setup.
This run changes the grid, the placement density, the clock tree's balance around the clock gates and at global
routing, and adds a stage after routing. The top was rebuilt from its floorplan in the working build, with eight
threads, on the partition views of R06 and R11: placement and the tree at commit ``e0639e4``'s flow files, global
routing and detailed routing as committed there, and the ECO stage as committed with this record.

Why the spine centre would not route
------------------------------------

Cell area per 20 by 10 um window of R12's routed top showed where the markers came from.
The ports, arbiters and crossbars gathered at x 280 to 420 um and filled their windows to 50 to 62%, while the rest
of the 50 um spine held 1 to 5%. The placer had packed them to its density target of 0.60.

.. code-block:: text

   window fill (%) across the spine, x in 20 um steps from 260 um (R12 routed / R13 global route)
   y 120 um   11 54 49 51 54 54 52 42   /   14 34 30 37 34 34 32 36
   y 130 um    1  1 36 57 62 53 17  4   /    1  4 29 40 36 35 33 22

Changes
-------

- Grid: M9 as straps of 1.6 um every 10.8 um, the same metal per rail as the 6.4 um pairs every 43.2 um that broke
  M9.W.5. The feed points model the chip's bumps: one of each rail every 43.2 um in three rows, each a 16 um square
  over the strap of its rail, fed at three points along it (``scripts/power_sources.py``).
- Placement density 0.35 in place of 0.60.
- Clock gates lifted: after the balance, every clock gate whose enable has less than 40 ps of setup at the slow
  corner (placement parasitics) has the balance redone with its branch's chain in front of the gate, so that the
  gate's clock pin is no longer early by the chain's delay. 22 gates were lifted: the ports' head and entry gates,
  their nested gates and the ingest's gates.
- Partition clocks on the global routes: the global-route stage now sets each partition's clock pin again before
  its repair. The partition's register median is aimed at the top's latest register less 40 ps (the 100 ps limit
  less the partition's 52 ps of early spread and an 8 ps margin). Buffers go in front of the pin in 36 ps steps,
  and then each buffer of the partition's own chain is tried in its SL, L and R flavours, with the parasitics
  estimated again after each swap, and the partition takes the combination closest to its target.
- ECO after routing (``flow/ris_top/eco.tcl``, ``top.mk`` target ``top-eco``): the routed database is extracted and
  read per corner, drivers over the flow's slew target take their L flavour, and data cells on paths under 10 ps
  of setup go from R to L, round by round, while hold keeps its margin. Only Vt changes, so no wire moves. The
  variant ``eco`` then finishes as the main flow does, and sign-off reads it.

What the stages gave
--------------------

.. code-block:: text

   Balance pass 3: 1734 registers from 791.5 to 821.0 ps, target 816.4 ps
   Clock gates to lift: 22; balance taken out (187 buffers) and done again
   Balanced with 198 buffers: 1734 registers from 798.7 to 823.5 ps
   Hold buffers: 2 after the tree, 619 at global routing (R12: 1,728 and 598)
   Top registers at global routing: 835.1 to 860.7 ps; partition median target 820.7 ps
   Partitions' register medians: 806.7 to 817.6 ps before the trades, 814.5 to 823.2 ps after (10 trades)
   Global route: setup -31.1 ps (R12 -36.0), hold +18.5 ps, overflow 0
   Detailed routing: 10334 3862 2945 443 164 66 42 26 26 markers, 1 h 00 min (R12: 15089 ... 383, 1 h 43 min)
   Final report (extracted): setup -38.4 ps, 470.2 ps in all; hold +2.5 ps SS, +4.3 ps FF
   ECO plan on its own extraction: setup -38.4 ps, 463.8 ps in all, hold +3.5 ps
     15 drivers over 224 ps of slew to L; 12 cells on setup paths R to L (416.4 ps in all after)
     partition medians 771.8 792.0 781.4 760.3 807.9 785.6 777.6 760.5 ps, target 793.5 ps
       -> 795.0 792.0 794.4 760.3 800.0 785.6 777.6 760.5 ps (6 swaps); 33 swaps in all
   Final report after the ECO: setup -38.4 ps, 424.1 ps in all; hold +2.5 ps SS, +6.4 ps FF

The Vt ECO left the worst path as it was: the cells of the paths from ``u_bank7/plane_busy`` are already L, and
the top's flow loads no SLVT view. Its first version wrote the database after the extraction, which had taken
the router's patches off the wires: sign-off then found 11,476 M2 minimum-area markers, and the stage was split
into a session that plans the swaps and one that makes them on the routed database as it came.

Partitions 3 and 7 share the branch above their own buffers. Traded together, they came 21 ps later (781.6 and
781.8 ps), which would have brought the skew from about 129 to 108 ps, but setup went from -38.4 to -59.8 ps
and from 416 to 1,080 ps in all on their ``plane_busy`` paths, so the stage keeps the worst setup slack as a
floor and they stayed.

Trials that were not adopted
----------------------------

- A repair after routing by the resizer's full move set, tried on R12's routed database with scripts kept outside
  the repository. On its own extraction it took setup from -59.0 to -43.1 ps, but every move that adds or moves
  cells needs global routes, which the routed database no longer holds: the resizer stopped (RSZ-0074) or
  crashed, and with the design routed globally again the detailed router started over on every net (565,000
  markers a fifth of the way into its first pass). Its own Vt move stopped in the global router's callbacks, so
  the adopted stage makes its swaps itself.
- The detailed router run again on R13's routed database to clear its 26 markers: its first pass left 517, and it
  was stopped.
- The partition clocks set on the global routes by Vt trades measured without estimating the parasitics again:
  the readings did not follow the swaps (a swap and its reversal read 537.4, 518.5 and 513.2 ps), and the trades
  drove one partition 61 ps away from its target. Buffers in front of the pin at first counted 24 ps each; on the
  global routes one added 37 ps, so the step is now 36 ps.
- Placement density 0.45 (global route -44.4 ps with most partitions left as they were) against 0.35 (-86.0 ps in
  the flow's own reading with every partition delayed by one buffer, which then became the trades above).

Sign-off
--------

The top's sign-off ran on the ECO variant's database and GDS and ended in SIGNOFF OPEN: 24 checks passed, and
routing, power, IR drop, LVS and slack failed, each under its row in ``signoff/pending``. The partition's run of R12
(SIGNOFF PASS, the netlist of R06 and R11) stands behind ``levels``, which passed.

.. code-block:: text

   OPEN  slack        43 of 45 items passed
         fail setup/func/SS: -0.038435 ns, u_bank7/plane_busy[0] to g_port[5].u_port/req_ready; 27 of 5376 endpoints miss
         fail output_setup/func/SS: -0.023008 ns, u_bank5/scan_out[4] to scan_out[124]
   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed (398 of 1988 windows)
   OPEN  lvs          6 of 7 items passed (3 shorts)
   OPEN  routing      3 of 8 items passed (26 markers)
   SIGNOFF OPEN ris_top (not signed off): 24 passed; open: routing, power, ir, lvs, slack

.. list-table::
   :header-rows: 1

   * - check
     - R12
     - R13
   * - setup, func, SS (sign-off)
     - -59.0 ps, 41 endpoints, 777 ps in all
     - -38.4 ps, 27 endpoints, 389 ps in all, worst ``u_bank7/plane_busy[0]`` into ``g_port[5].u_port/req_ready``;
       ``scan_out[124]`` -23.0 ps from ``u_bank5/scan_out[4]`` against the scan ports' functional budget
   * - hold (sign-off)
     - +1.1 ps
     - +6.4 ps
   * - electrical
     - passes
     - passes after the ECO (before it, three ``rsp_data`` output buffers had 0.33 to 0.36 ns of slew)
   * - router markers
     - 371
     - 26: 17 shorts (16 on M3, mostly signal wires against the VDD and VSS via stacks), 6 M3 spacing, 3 M3
       end-of-line, all between x 313 and 401 um
   * - DRC, sampled windows
     - 44
     - none in the deck's 398 sampled windows of 1,988 (the M9 width markers are gone)
   * - LVS shorts
     - 30
     - 3
   * - hold buffers
     - 2,326
     - 621
   * - flat timing, core_clk skew
     - 132.9 ps SS, 88.9 ps FF
     - 124.9 ps SS, 96.0 ps FF
   * - flat timing, setup and hold at SS
     - -59.0 ps and -12.3 ps
     - -37.6 ps (54 endpoints) and -12.1 ps (one endpoint between top registers)
   * - idle over full standard-cell power
     - 14.30%
     - 14.77%
   * - static drop of the top's grid (own check)
     - 1.49% VDD, 1.59% VSS on illegal M9
     - 1.585% VDD, 1.591% VSS on legal M9, fed at 16 um bumps
   * - partition's drop fed at the top's landing vias
     - 0.361%, 0.394%
     - 0.361%, 0.394%

The floorplan check, the scan shift simulation of all eight chains and its broken-chain case, and the cell audit
(19,647 logic cells, no SLVT, none off the list) passed on the ECO variant. The own checks' bad-input cases ran
again on R13's views and each failed with exactly the lines it lists; the top's feed-point case now puts its
misplaced VDD point 4.8 um east of a VDD strap, between two straps of the new M9 pattern. Power and IR drop still stop on the
locked SRAM power entry at the top with signoff 1.6d, tried again in this run.

Skew across the hierarchy
-------------------------

Read flat at SS, the partitions' register medians on the routed top were 770.5, 790.5, 779.8, 761.0, 806.4,
787.0, 778.8 and 761.3 ps, against 814.5 to 823.2 ps on the global routes that set them: their clock pins came
12 to 62 ps earlier once routed, by a different amount in each. The top's registers came 30 to 40 ps earlier too
(794 to 833.5 ps). The ECO's own extraction read the same medians within 1.5 ps, so the routed database is the
place to set them. It brought partitions 0, 2 and 4 to their target, but partitions 3 and 7, whose registers
start at 708.6 ps, can come later only at the cost of their ``plane_busy`` paths into the ports, which are the
top's worst setup paths.

What failed or went unchecked
-----------------------------

- Setup at SS: -38.4 ps on the paths from the east partitions' ``plane_busy`` into the ports' logic, and
  ``scan_out[124]`` -23.0 ps. The cells on those paths are LVT already; faster paths need SLVT views in the top's
  flow or a repair that may add and move cells on the routed database.
- Skew across the hierarchy, 124.9 ps at SS, and hold between top registers in flat timing (-12.1 ps at one
  endpoint). Partitions 3 and 7 need their clocks about 30 ps later, which their ``plane_busy`` paths cannot
  give up today.
- 26 router markers and 3 LVS shorts at the spine centre. The detailed router stayed at 26 over its last two
  passes; run again on the routed database it first rose to 517.
- The ECO stage changes Vt only. The trials above show why a repair that adds or moves cells was not adopted.
- Power and IR drop in the sign-off command (``tool:`` rows in ``signoff/pending``).
- The idle figure, 14.77% against 15%, has little margin. It rose from 14.30% in R12; the chains in front of the
  22 lifted clock gates now run in idle, and the tree is otherwise a new one, so the share of each is not known.
- This run is not a ``make signoff`` from a clean checkout.
