R14: the top's router run to its end, and an ECO with SLVT twins and the clock trades
====================================================================================

Run R13 left the top with 26 router markers and 3 LVS shorts at the spine centre, setup at -38.4 ps on the paths
from the east partitions' ``plane_busy`` outputs into the ports, and 124.9 ps of skew across the hierarchy.
This run keeps R13's placement, clock tree and global routes (the flow of commit ``e0639e4``), runs the detailed
router again with more passes, and changes the ECO stage after routing. The flow of this run is commit
``0a209e3``; the top was rebuilt from R13's global routes in the working build, with eight threads, on the
partition of R06 and R11.

Detailed routing
----------------

R13's router stood at 26 markers after its seventh and eighth passes, and the flow stopped it there. Run again
from the same global routes with up to 30 passes, it repeated R13's counts pass for pass, and its ninth pass,
the first of the router's stubborn-tiles passes, cleared the rest in 12 minutes.

.. code-block:: text

   markers after each pass: 10334 3862 2945 443 164 66 42 26 26 0   (1 h 10 min on 8 threads)

The setting is now 30 passes; the router stops as soon as none is left.

The ECO stage
-------------

R13's ECO had only LVT and RVT views, and the cells on the worst paths were LVT already. The stage now reads the
SLVT library and views into the routed database (an SL cell's layout is its L twin's but for the implant), and
its plan runs in five steps: drivers over the slew target; data cells on paths under 10 ps of setup, R to L and
L to SL; the clock buffers above the top's latest registers; the partitions' clock chains; the data cells again.
The port budgets follow the registers' mean clock arrival, so the plan reads the SDC again on its extraction
and once more after the clock trades.

.. code-block:: text

   Routed database, extracted: setup -38.4 ps, 458.6 ps in all; hold +6.4 ps
   41 drivers over 224 ps of slew made faster
   156 data cells made faster on setup paths: setup -2.6 ps
   5 clock buffers above the latest top registers (a port's response registers) to SL: 833.5 -> 819.4 ps
   partition register medians 771.8 792.0 781.4 760.3 807.9 785.6 777.6 760.5 ps, target 779.4 ps
                           -> 779.3 779.5 778.3 774.0 783.9 779.5 777.6 774.2 ps (10 swaps)
   after the clock trades: setup -2.0 ps, 3.6 ps in all
   12 more data cells made faster (168 in all): setup +2.9 ps, hold +6.4 ps; 224 swaps in all

Partitions 3 and 7 stopped 5 ps short of the target: later still, their ``plane_busy`` paths would fall under
the setup floor.

How the plan got there, read on the ECO's own extraction (worst setup):

.. code-block:: text

   R13's stage (LVT and RVT only)                                   -38.4 ps
   with the SLVT views                                              -16.5 ps
   long-wire buffers (wire*) on data nets counted as data cells      -10.3 ps
   the late top registers traded, the partitions' chains over SL     -4.3 ps
   the SDC read again on the extraction and after the trades         +2.9 ps

The SLVT views come only into this stage: the top's synthesis and placement keep to LVT and RVT, and 184 of
its 19,647 logic cells (0.9%) are SLVT after it, against 32% allowed.

Sign-off
--------

The top's sign-off ran on the ECO variant's database and GDS and ended in SIGNOFF OPEN: 27 checks passed, and
only power and IR drop stayed open, where the command stops on the locked SRAM power entry at the top (the
``tool:`` rows in ``signoff/pending``). The partition's run of R12 (SIGNOFF PASS, the netlist of R06 and R11) stands
behind ``levels``, which passed.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed (398 of 1988 windows)
   OPEN  power        0 of 1 items passed (power.macro_mw)
   OPEN  ir           0 of 1 items passed (power.macro_mw)
   figures: setup_slack_ns=0.001825 hold_slack_ns=0.006438 wire_length_um=719999
   SIGNOFF OPEN ris_top (not signed off): 27 passed; open: power, ir

The flow's own final report read -7.7 ps of setup on ``scan_out[124]``; it takes the port budgets from a mean
clock arrival read before its extraction, where sign-off and the ECO's plan read it on the extracted tree.

.. list-table::
   :header-rows: 1

   * - check
     - R13
     - R14
   * - setup, func, SS (sign-off)
     - -38.4 ps, 27 endpoints
     - +1.8 ps
   * - hold (sign-off)
     - +6.4 ps
     - +6.4 ps
   * - router markers
     - 26
     - 0
   * - LVS shorts
     - 3
     - 0
   * - flat timing, core_clk skew
     - 124.9 ps SS, 96.0 ps FF
     - 97.1 ps SS, 90.6 ps FF
   * - flat timing, setup and hold at SS
     - -37.6 ps (54 endpoints) and -12.1 ps
     - -16.2 ps (21 endpoints) and -16.4 ps (2 endpoints)
   * - idle over full standard-cell power
     - 14.77%
     - 14.89%
   * - SLVT share, top
     - 0%
     - 0.9%
   * - static drop of the top's grid (own check)
     - 1.585% VDD, 1.591% VSS
     - 1.585% VDD, 1.591% VSS

Own checks: the reset simulations (RTL and netlists) pass; gating shares are 97.84% (top) and 99.37%
(partition); the partition's drop fed at the top's landing vias is 0.361% VDD and 0.394% VSS. The floorplan
check, the scan shift simulation of all eight chains and its broken-chain case, and the cell audit (19,647 logic
cells, 184 SLVT, none off the list) passed on the ECO variant. The own checks' bad-input cases ran again on
R14's views and each failed with exactly the lines it lists.

Flat timing
-----------

The skew across the hierarchy now passes: the late end moved from 833.5 to 819.4 ps, and the partitions'
earliest registers from 708.6 to 722.4 ps. Flat timing still misses setup by 16.2 ps on the paths from the top's
ingest registers into partitions 3 and 7, where sign-off, on the partition's timing view, passes. Flat timing
reads those paths through the partitions' own clock tree under the 5% derate, and the view gives the top one
setup arc at the pin. With the derate taken off the clock cells inside the partitions alone (a scratch session on
the same netlists and parasitics), the worst path read -4.0 ps instead of -16.2 ps: the partitions' own clock tree
under the derate is 12.2 of the 18 ps between the two readings. The flat
hold miss (-16.4 ps) is on an input port, ``scan_in[194]``, whose budget in the flat run follows a mean clock
arrival taken over the partitions' registers as well; sign-off passes hold at +6.4 ps.

Trials that were not adopted
----------------------------

- The ECO with SLVT views but without the clock trades on the top's latest registers and without reading the SDC
  again, applied to R13's routes and signed off: setup -3.2 ps on ``scan_out[124]`` and -0.7 ps from
  ``s_axis_tvalid`` into the ingest's beat gate, DRC and electrical passing, the 26 markers and 3 shorts as in R13.
- A placement blockage under every M7 strap pair (1.404 um wide, the rows of the tap cells under them left open),
  to keep cell pins away from the straps' via stacks. The tree builder's latest register then came at 1,115.8 ps
  instead of 816.4 ps, the balance added 421 buffers, and setup after the tree was -155.9 ps; the run was stopped
  during global routing, and the cause was not traced. The router's further passes cleared the markers instead.

What failed or went unchecked
-----------------------------

- Power and IR drop in the sign-off command (``tool:`` rows in ``signoff/pending``, tried again in this run).
- Flat timing: setup -16.2 ps into partitions 3 and 7, hold -16.4 ps on ``scan_in[194]``, and shift mode, where
  OpenSTA passes no edge through the clock gates held open.
- Setup has 1.8 ps to spare at sign-off, and the ECO cannot go further on the paths between the east partitions
  and the ports: their cells are SL, and a later clock for partitions 3 and 7 costs their ``plane_busy`` paths.
- The idle figure, 14.89% against 15%, has 0.11 points left; the SLVT cells added leakage.
- This run is not a ``make signoff`` from a clean checkout: placement, the tree and global routing are R13's, made
  with the flow of ``e0639e4``, which the later commits leave as it was up to detailed routing.
