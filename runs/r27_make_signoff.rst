R27: make signoff and hand-off at da73a36, both levels signed off
=================================================================

This run is ``make -j2 signoff`` and then ``make handoff`` from a clean clone of commit ``da73a36``, with an empty home
folder and a copy of the reference documents beside it, from 02:43. It is the first clean rebuild with the top's new
power grid (M8 pairs every 5.4 um and seven rows of bumps, run R26) and with the limits that no longer give the SRAM a
power at the top. Every flow step ran at its committed thread count, and the sign-off command with eight threads.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - partition, synthesis to GDS and views
     - 27 min (views at 03:12)
     - final netlist, DEF, LEF and the three Liberty views byte for byte R25's
   * - partition, ``signoff run --record``
     - 03:13 to 03:19
     - SIGNOFF PASS, the die-area goal included (19,239.7 of 19,240 um2)
   * - top, synthesis to global routing
     - 28 min (5_1_grt at 03:42)
     - placed and clock-tree databases hold R25's instances, masters, places and orientations exactly
   * - top, detailed routing
     - 62 min (5_2_route at 04:44)
     -
   * - top, ECO and finish
     - 35 min (GDS at 05:19), then the marker check, the scan simulation, floorplan check and audit
     - 457 swaps against R25's 462, the same 12 nets routed again; 467 markers after the ECO and 467 on the plain
       reload, 0 failures; all 8 chains shift; 358 SLVT cells of 19,376 (1.8%)
   * - top, ``signoff run --record``
     - 05:49 to 06:19 (DRC 1,790 s)
     - SIGNOFF PASS, 29 checks passed, power and drop measured by the command
   * - own checks
     - 06:19 to 06:30, with the bad-input cases
     - every check passes, and every bad-input case fails as it should
   * - ``make handoff``
     - 06:30 to 06:31
     - 32 files and the manifest; written again with the run named R27 in place of the scratch folder's name,
       with every checksum unchanged

``make signoff`` ended with status 0 at 06:29:49, after 3 h 46 min. The verdict lines:

.. code-block:: text

   SIGNOFF PASS ris_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ris_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir           2 of 2 items passed, 393 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   467 markers after the ECO, 467 on the plain reload, 12 nets routed again, 0 failures
   func     SS   spef             14.8      0 partition-top              11.7      0 top-top                   99.0
   func     FF   spef            182.3      0 top-top                     1.3      0 partition-top             89.1
   ris_top    spef              2.239       15.785   14.18%
   VSS  u_bank1              2.756   0.394%   1.00%  u_vfilter/_16294_ (81.62, 101.52)
   PARTITION IR PASS

``record`` is not applicable in a run with ``--record``, which writes the figures instead; the top's row now holds
``power_mw``. The command records no drop figure, so the drop is given here.

Figures against R25
-------------------

The R25 column holds the figures that the README gave before this run.

.. list-table::
   :header-rows: 1

   * - figure
     - R25
     - R27
   * - top setup at SS, sign-off
     - +8.2 ps
     - +10.1 ps (``scan_in[35]`` into partition 1)
   * - top hold at FF, sign-off
     - +6.6 ps
     - +5.5 ps (a top scan link in port 2)
   * - ``scan_out[124]`` output setup at SS, sign-off
     - +19.3 ps
     - +23.6 ps
   * - flat timing: setup at SS, hold at SS, hold at FF
     - +5.6, +9.2, +5.5 ps
     - +14.8, +11.7, +1.3 ps
   * - skew across the hierarchy at SS and FF (limit 100 ps)
     - 93.7, 89.9 ps
     - 99.0, 89.1 ps
   * - top power under the workload at TT (command)
     - not measured
     - 241.7 mW, the partitions 227.3 mW of it
   * - top drop, VDD and VSS (command, limit 2.0%)
     - not measured
     - 1.691%, 1.749%
   * - partition drop at the top's landing vias (own check, limit 1.0%)
     - 0.361%, 0.394%
     - 0.361%, 0.394%
   * - idle over full power, top and partition (own check, limit 15%)
     - 14.25%, 9.75%
     - 14.18%, 9.75%
   * - flops behind gates, top and partition
     - 97.84%, 99.37%
     - 97.84%, 99.37%
   * - top cells, SLVT share
     - 19,376, 1.9%
     - 19,376, 1.8%
   * - DRC markers in rules that stock blocks break too (not judged)
     - 183,698
     - 237,559

The new grid changed nothing below M8, so placement, tree and routing are R25's. The ECO after routing extracts the
routed top itself, and the denser M8 above the M7 wires moved its readings by a few picoseconds. It made 457 swaps in
place of 462, so setup rose by 1.9 ps and hold fell by 1.1 ps at sign-off. The response registers of port 2 now arrive
last at SS (786.0 ps), which took the skew across the hierarchy from 93.7 to 99.0 ps, and the worst hold across the
hierarchy in flat timing fell to 1.3 ps at FF. Both pass, with little margin. The plan's clock budget gives the
cause and the change for the next rebuild.

The extra DRC markers are V7.M8.AUX.2, which doubled with the number of M7 to M8 via arrays (56,040 to 109,892). It
is one of the rules that stock blocks break too, so the command does not judge it, and every judged rule passes in the
398 windows drawn.

.. figure:: r27_grid.png

   The new grid over the centre of partition 6, in the window of R26's picture (x 420 to 460 um, y 36 to 56 um): M8
   pairs (blue, hatched) every 5.4 um, with M9 (red, hatched), M7 (green) and the partition's M6 supply pins (purple)
   as before.

Release bars
------------

``signoff run --release`` ran on this build after the hand-off, with its own output folder for each level (four
threads for the partition from 06:22 to 06:38, eight for the top from 06:22 to 06:53). Both pass, and ``record``
compares each level's figures with those this run wrote:

.. code-block:: text

   SIGNOFF PASS ris_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ris_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What was not run
----------------

DRC read 398 of the top's 1,988 windows (the default draw). The partition-level drop check loads each position with
the heaviest partition's activity, 23.5 mW, against the 28.42 mW that the command counts. The command's partition
figure counts each SRAM twice (its view's 3 mW and the limits' 3 mW), against the specification's 3 mW.
