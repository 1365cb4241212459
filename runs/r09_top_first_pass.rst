R09: the top's first pass through scan, clock tree and routing
==============================================================

The top was taken from synthesis to GDS at commit ``d14ea2f`` (flow, constraints and configuration), on the partition's views written again without the M6 obstruction of run R08.
The partition was first rebuilt with the changed hooks (scan stitching with clock domains, the clock-tree hooks with the SRAM masters named) in a clean work folder.
Its netlist, DEF and databases came out byte for byte the same as those of its signed-off run R06, so R06 stands for the committed scripts.

Scan
----

The top's 1,760 flops were swapped after the floorplan and stitched after global placement into eight chains on ports 192 to 199.

.. code-block:: text

   Scan domain core_clk               1726 flops
   Scan domain apb_clk                  34 flops
   Stitched 1760 scan flops into 8 chains of at most 247

The shift simulation passes all eight chains on the placed netlist, and fails one of eight with two links swapped.

Clock tree and the flow constraints
-----------------------------------

The stock tree builder keeps the partitions' clock pins as macro sinks and delays the top's registers by their insertion delay from the views, with a chain of about 17 delay buffers at the root of the register tree.
Three attempts were stopped after the tree stage, each for a cause in the flow constraints rather than in the design:

.. list-table::
   :header-rows: 1

   * - flow constraint on the test and reset pins
     - setup WNS after the tree
     - what bound it
   * - ``scan_en`` at 40% of the functional period, ``scan_mode`` free
     - -330.8 ps
     - ``core_rst_n`` through the test-mode reset bypass, and ``scan_en`` to the partitions
   * - ``scan_en`` at 0, ``scan_mode`` held at 0
     - -363.8 ps, hold -62.6 ps
     - ``scan_en`` into the APB clock gates as a crossing of one functional period
   * - ``scan_en`` left out
     - -99.1 ps
     - the reset pins: their input delay counted from the mean clock arrival (855 ps), leaving 92 ps of the 946.9 ps bound
   * - ``scan_en`` bounded by the 10 ns test period, reset bounds from the pin (committed)
     - -86.3 ps, hold +1.3 ps
     - requester port logic fed from the arbiters of the far partitions

The sign-off modes hold ``scan_en`` and ``scan_mode`` by case analysis, so none of the first three bounds existed at sign-off.
The reset pins' bound of one period now counts from the pin in every mode, because an asynchronous edge has no relation to the clock tree.

In the third attempt, the top's registers sat at 792 to 921 ps of clock latency at the slow corner after the tree and the partitions' clock pins at 525 to 572 ps, with 88 to 283 ps more inside each partition.

Global and detailed routing
---------------------------

With the abstract and blockage of R08, global routing had no overflow after seven extra iterations, and M7 carried 4.6% of its capacity.
Repair at global route reached a setup WNS of +17.9 ps with 957 hold buffers (hold margin 20 ps not met everywhere, RSZ-0064).

.. code-block:: text

   Layer   Resource   Demand   Usage (%)
   M2        974014   338131     34.72%
   M4        948704   325072     34.26%
   M6        641147   134397     20.96%
   M7       5025661   231265      4.60%
   Total wirelength: 757279 um

Detailed routing went from 11,556 violations after the first pass to 194 after the eighth and stayed there.
Because the later passes took up to 14 minutes each without progress, the run was stopped and detailed routing was repeated from the global-route database with eight passes and the M6 blockage cut back by 0.8 um at each partition's pin edge.
That changed nothing in substance (11,556, 3,139, 2,718, 609 and finally 194 violations).
The router's report places every remaining M6 short and V6 spacing marker within about 8 um of the die's north and south edges, on nets of the top's M7 edge pins (``s_axis_tdata``, ``apb_*``, ``req_*``, ``rsp_data``): the router reaches those pins through M6, which lies inside the partitions there, next to their M6 supply straps 2.8 um from the edge.
The next run needs the blockage cut back at the die edge as well, where the partition's own M6 wiring keeps 1.68 um clear.

Sign-off
--------

The finish stage removes the router's M6 blockages before the final database.
``signoff run signoff/ris_top.toml`` on that database and GDS ended in SIGNOFF FAIL: eight checks failed only because their pending rows had nothing left to fail (placement, equivalence, netlist against RTL, crossings, macros, grid, corners, parasitics), and ``levels`` for the same reason.
The checks that remain open:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -276.5 ps at SS in func (73 endpoints, -5.45 ns in all), worst ``scan_in[37]`` to ``u_bank1/scan_in[13]`` over a wire of 1.5 ns slew; -176.9 ps at TT, -122.8 ps at FF; hold +1.6 ps; shift and capture +5.16 ns setup
   * - clocks
     - port skew 56.6 ps at SS (limit 47.3 ps); clock-pin slew 302.6 ps at TT at 28 of 1,760 pins (limit 60 ps); skew 99.1 ps, latency 655 ps
   * - electrical
     - slew up to 2.28 ns at 40 pins at SS, worst at ``u_apb_reset_sync``
   * - routing
     - 93 markers: 63 M6 shorts and 27 V6 cut spacing at the edge pins, 3 others; no open net
   * - lvs
     - 2 shorts from the same M6 access (VSS and VDD to APB pins)
   * - drc
     - 13,300 V6.S.1-2-3 markers in the top grid's M2 to M7 via stacks
   * - gatesim
     - every run fails from ones and random starts on the partition's RTL assertion, before reset has reached the partition
   * - power, ir
     - not measured: the locked SRAM power names ``fakeram_256x128``, which is no macro of the top's layout
   * - structure
     - 10 constant and 38 unread ports that the specification fixes; listed under ``[[allow]]`` afterwards, and ``--only structure`` then passes

Passed: lock, design, bench, coverage (100% lines, 99.2% branches), mutants (93.3%, control 95%), size, equivalence, crossings (440), placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, goals (3.722 words per cycle).
The partition's run R06 satisfies ``levels`` on the same GDS and RTL.

Own checks on the final views
-----------------------------

Flat timing across both levels fails, as it must here:

.. code-block:: text

   mode    corner  setup ps  viol  hold ps  viol  core skew  with OCV
   func    SS        -461.3   129     -5.6     1      206.6     285.0
   func    FF        -280.5     8     -7.7     3      158.6     207.2
   shift   SS        5477.7     0     41.3     0      135.2     212.5
   capture SS        4970.5     0     -5.6     1      206.6     285.0

The skew across the hierarchy is 206.6 ps at SS against the 100 ps limit. The tree builder takes one insertion delay for each partition from its view, while the partition's own registers spread from 88 to 283 ps after its clock pin (the view's minimum and maximum clock-tree paths at SS).
In shift mode OpenSTA passes no edge through a clock gate whose test enable is held at 1, so that row counts most clock pins as unclocked and fails on that as well.

Figures
-------

Top: 10,448 cells synthesized, 19,676 placed (967 of them hold buffers, 1,760 scan flops), 2,466 um2 of cells, 719,456 um of wire; all levels 204,743 logic cells.
The next run takes the die-edge band for the M6 blockage, a cut pitch on the grid's M2 to M7 connection, a repair stage after detailed routing for the long nets, and the partition assertion's reset guard.

The four-state reset simulation in Icarus on both final netlists (the sign-off run's ``final.v`` of each level) passes: no control output is unknown after reset and traffic is served. ``rsp_data`` is a data output there, which the check reports but does not judge, and it was unknown in 312 of its 400 samples.

Gating share on the final netlists is 99.37% in the partition and 97.84% in the top (38 of 1,760 flops ungated).
The idle-to-full standard-cell power ratio is 9.75% in the partition and 18.96% in the top (2.989 mW against 15.760 mW, with the final parasitics at TT), over the 15% limit.
The shift simulation flushes all eight of the top's chains on its final netlist (with the partitions as boxes) and fails one of eight with two links swapped.
The cell audit of the top's final netlist finds no cell off the approved list among its 19,676 instances and no SLVT cell.
