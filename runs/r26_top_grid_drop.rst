R26: the top's power and drop in the sign-off command, and the grid that meets them
===================================================================================

The limits for ``ris_top`` no longer give the SRAM a power at the top. With that entry gone, the command's
``power`` and ``ir`` checks ran on R25's routed top for the first time, each with its own output folder. Each
partition counts at the top with the power of its own run, which the command finds in a partition run on the same
GDS. R25's ``make handoff`` had merged the partition's GDS again after sign-off, so a partition run with ``power``
and ``lvs`` on that GDS came first (28.42 mW, as in R25's full run).

.. code-block:: text

   PASS  power        4 of 4 items passed, 72 s
           note: each ris_bank counts with the 28.42 mW of its own run
   FAIL  ir           0 of 2 items passed, 244 s
           fail drop/VSS: 2.928 % (at most 2), 20.5 mV at u_bank6 (438.669, 56.778)
           fail drop/VDD: 2.9569 % (at most 2), 20.7 mV at u_bank2 (438.669, 220.668)
   figures: power_mw=241.66

Power and drop against the project's own checks
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off command
     - own check (R25)
   * - top standard cells, workload at TT
     - 14.32 mW
     - 15.74 mW (power-ratio script, full load)
   * - load of the drop analysis
     - 241.66 mW (14.32 mW and eight partitions at 28.42 mW)
     - 243.07 mW
   * - worst drop, VDD
     - 2.957% at the centre of partition 2
     - 1.585% at a landing via of partition 0
   * - worst drop, VSS
     - 2.928% at the centre of partition 6
     - 1.592% at a landing via of partition 7

Both powers come from the same measurement window of the workload. The own script reads 1.4 mW more for the top's
cells (sequential 2.51 against 2.30 mW, combinational 9.44 against 8.19 mW); we have not traced that difference,
which is 0.6% of the load of the drop analysis. The drops differ by 1.37% of the supply, and the cause is where each
analysis draws a partition's current. The own check spread it evenly over the partition's landing vias, the points where
the top's M7 straps cross the partition's M6 supply pins. The command reads the partition as its LEF, whose supply
pins are 21 M6 straps of each rail, and draws each strap's share of the current at the strap's midpoint. Its
voltage file names that node, and the M6 segments on either side of it carry about 1 mA each. Every partition thus
draws its current along its centre line, and that current must reach it along two paths:

- along the M6 pin from the nearest landing vias, which at partitions 2 and 6 lie 4.7 and 6.1 um away on the 10.8 um
  pitch of the M7 straps, and so cost about 8 mV of the 20.7 mV;
- sideways on M8 from the bump columns, up to 21.6 um away on the 43.2 um pitch of one rail's bumps, with the M8
  pairs 10.8 um apart.

The top's own cells read 13.0 mV at the spine in the same analysis, so the grid between the bumps and the M7 straps
was short of margin as well.

Variants
--------

Each variant rebuilt the power grid of R25's routed top from the grid script (``pdngen -ripup``, then the
script with changed settings), left the signal wiring as it was, and ran the command's ``power`` and ``ir`` on it
with its own output folder. The rebuild with the committed settings reproduced R25's figures exactly. Bumps are the
command's feed points, three points along the M9 strap under each 16 um bump.

.. list-table::
   :header-rows: 1

   * - M7 straps
     - M8 pairs
     - bumps of one rail
     - VDD
     - VSS
   * - every 10.8 um (R25)
     - every 10.8 um
     - 43.2 um apart in three rows 86.4 um apart
     - 2.96%
     - 2.93%
   * - every 10.8 um
     - every 10.8 um
     - seven rows 43.2 um apart, rails alternating from row to row
     - 2.22%
     - 2.27%
   * - every 10.8 um
     - every 10.8 um
     - seven rows, 44.28 um apart along a row, a column over each partition's centre line
     - 2.09% to 2.18%
     - 2.33% to 2.45%
   * - every 5.4 um
     - every 10.8 um
     - three rows (R25)
     - 2.33%
     - 2.48%
   * - every 5.4 um
     - every 10.8 um
     - seven rows, alternating
     - 1.70%
     - 1.80%
   * - every 11.07 um, a pair over each partition's centre line
     - every 10.8 um
     - seven rows, alternating
     - 1.59%
     - 1.84%
   * - every 11.07 um, a pair over each partition's centre line
     - every 5.4 um
     - seven rows, alternating
     - 1.11%
     - 1.22%
   * - every 10.8 um (R25)
     - every 5.4 um
     - seven rows, alternating
     - **1.69%**
     - **1.75%**
   * - every 10.8 um (R25)
     - every 5.4 um, M9 every 5.4 um
     - seven rows, alternating
     - 1.63%
     - 1.70%

Bumps alone leave the drop along the M6 pins and miss the limit. Denser M7 straps remove most of that drop but
change the routing layer M7, so the top's pins, placement and routing would all change. Denser M8 pairs carry the
current sideways with M7 left as it is, and M8 is above the top's last routing layer (M7), so the signal wiring and
its closure stay those of R22. We take that variant: M8 pairs of 1.6 um straps 1.0 um apart every 5.4 um (the rules
allow M8 no wider than 2.0 um and want 1.0 um beside a wide strap), and bumps in seven rows 43.2 um apart about the
spine centre, one bump of each rail every 43.2 um along a row, with the rails alternating along a row and from row
to row. Its worst nodes are still the centres of partitions 2 and 6, the two farthest from a landing via, with 12.2
mV of 14.0 mV allowed. M9 pairs every 5.4 um would add only 0.05%, and aligned M7 straps another 0.5%, for a new
layout of the routing layers, so neither is taken.

.. figure:: r26_grid_r25.png

   R25's grid over the centre of partition 6 (x 420 to 460 um, y 36 to 56 um): M9 pairs (red, hatched) and M8 pairs
   (blue, hatched) every 10.8 um, M7 pairs (green) every 10.8 um, and the partition's M6 supply pins (purple).

What was not run
----------------

The variants were judged by ``power`` and ``ir`` alone on R25's signal wiring. The new grid is built into the layout
by the clean rebuild that follows (R27), whose full sign-off judges it.
