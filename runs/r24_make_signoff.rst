R24: make signoff from a clean checkout with the R22 flow
=========================================================

R22 ran its ECO stage by stage on R20's routed database, and the flow's configuration changed with it, so no clean
``make signoff`` had run with that flow. This run is ``make -j2 signoff`` from a clean clone of commit ``672b0e3``,
with an empty home folder and a copy of the reference documents beside it, from 16:46. The sign-off command ran
with its default of eight threads, and every flow step at its committed thread count. Beside it ran the view and
DRC sessions of R23 (four threads each) and one CI trial.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - partition, synthesis to GDS and views
     - 30 min (GDS at 17:16, views at 17:16)
     - final netlist and DEF, LEF and the three Liberty views byte for byte R20's
   * - partition, ``signoff run``
     - 17:17 to 17:24, beside the top's synthesis
     - SIGNOFF PASS
   * - top, synthesis to global routing
     - 32 min (5_1_grt at 17:49)
     - placed and clock-tree databases byte for byte those that R22's build holds
   * - top, detailed routing
     - 56 min (5_2_route at 18:45)
     -
   * - top, ECO and finish
     - 30 min (GDS at 19:15), then the marker check, the scan simulation, floorplan check and audit
     - the ECO's plan as in R22 line for line (setup -15.1, -6.2, +7.1 ps; hold +1.8 ps before the partition
       pin step, +6.8 ps after it, with the three scan inputs into partition 7 at 6.8 to 7.9 ps); 462 swaps;
       markers 461 after the ECO and 461 on the plain reload, 12 nets routed again, 0 failures; all 8 chains
       shift; 375 SLVT cells of 19,376 (1.9%). The final DEF, netlist, SDC, swap list and list of rerouted nets
       are byte for byte R22's, and the SPEF differs only in its date line
   * - top, ``signoff run``
     - 19:44 to 20:15, with eight threads (DRC 1,766 s)
     - SIGNOFF OPEN: 28 checks passed, ``record`` among them (21 of 21 figures as in ``runs/signoff.csv``: setup
       +8.2 ps, hold +6.6 ps, cell area 2,457.82 um2, wire 720,247 um); power and IR drop open on the ``tool:``
       rows with the same message as R22
   * - own checks
     - 20:15 to 20:30, then the bad-input cases
     - every check passes, with R22's figures; the bad-input cases fail as they should

``make`` ended with status 2 at 20:30 (3 h 43 min in all), because the top's verdict is SIGNOFF OPEN, as the
target intends. Lines from the run's log:

.. code-block:: text

   SIGNOFF PASS ris_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   461 markers after the ECO, 461 on the plain reload, 12 nets routed again, 0 failures
   Scan shift: all 8 chains shift 311 cycles with their length and inversion
   SLVT combinational 375 of 19376 = 1.9% (limit 32%)
   OPEN  power        0 of 1 items passed, 229 s
   OPEN  ir           0 of 1 items passed, 230 s
   SIGNOFF OPEN ris_top (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults
   func     SS   spef              5.6      0 partition-top               9.2      0 top-top                   93.7
   func     FF   spef            184.5      0 top-top                     5.5      0 partition-top             89.9
   shift    SS   spef           5431.8      0 partition-top              13.8      0 top-top                   93.7
   ris_top    spef              2.243       15.735   14.25%
   ris_bank   spef              0.678        6.950    9.75%
   ris_top       1760    1722       38  97.84%
   VDD     144   138684     243.071           11.095   1.585%   2.00%  u_bank0_landing_VDD_294 (11.38, 274.67)
   VSS  u_bank1              2.756   0.394%   1.00%  u_vfilter/_16294_ (81.62, 101.52)
   own checks 0
   verdict ris_top 1

The run reproduces R22 from committed files, so the current figures of both levels rest on a clean rebuild with
the committed flow. The layout pictures in ``runs/`` stand for this run as well.

Hand-off
--------

The build folder was then brought to commit ``313e50f``, whose view step writes the top's check tables (R23), and
``make -o top-build handoff`` ran in 64 s. The top's three Liberty views and their check reports are byte for
byte those of R23, and the LEF is R21's. The partition's views stayed as built, since R23 showed that the changed
step writes them byte for byte as before. The view sessions read setup and hold slack of 11.7 and 15.5 ps (slow),
208.8 and 4.4 ps (fast) and 147.5 and 12.1 ps (typical) on the flow's extraction.

Not run: ``make signoff`` at ``313e50f`` itself. Its only change to the stages of ``make signoff`` is the table
step of the views, which writes the partition's views byte for byte as before (R23).

A third draw of DRC windows
---------------------------

``signoff run --only drc --seed 4`` (eight threads, 26 min) then read R24's top GDS in a third draw of 398 of the
die's 1,988 windows: PASS, 3 of 3 items, with the note that 178,775 markers lie in 16 rules that stock blocks break
too and are not judged. With the default draw and ``--seed 3`` (R23), three draws of 398 windows have passed; the
windows that none of them drew are unread.
