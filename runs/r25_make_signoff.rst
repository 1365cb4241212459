R25: make signoff and hand-off at 874a18b
==========================================

R24 rebuilt both levels from commit ``672b0e3``, and the view step that writes the check tables came after it. This
run is ``make -j2 signoff`` and then ``make handoff`` from a clean clone of commit ``874a18b``, with an empty home
folder and a copy of the reference documents beside it, from 21:30. Every flow step ran at its committed thread
count, and the sign-off command with its default of eight threads. Beside it ran two DRC draws on R24's top GDS
(four threads each).

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - partition, synthesis to GDS and views
     - 30 min (views at 21:59)
     - final netlist and DEF, LEF, the three Liberty views and their check reports byte for byte R24's; the GDS
       differs only in its date stamps (klayout's layout comparison finds the two identical)
   * - partition, ``signoff run``
     - 22:00 to 22:07, beside the top's synthesis
     - SIGNOFF PASS
   * - top, synthesis to global routing
     - 30 min (5_1_grt at 22:30)
     - placed and clock-tree databases byte for byte R24's
   * - top, detailed routing
     - 57 min (5_2_route at 23:27)
     -
   * - top, ECO and finish
     - 32 min (GDS at 23:59), then the marker check, the scan simulation, floorplan check and audit
     - final DEF, netlist, SDC, swap list and list of rerouted nets byte for byte R24's; 461 markers after the ECO
       and 461 on the plain reload, 12 nets routed again, 0 failures; all 8 chains shift; 375 SLVT cells of 19,376
   * - top, ``signoff run``
     - 00:26 to 00:55 (DRC 1,757 s)
     - SIGNOFF OPEN: 28 checks passed, ``record`` among them (21 of 21 figures); power and IR drop open on the
       ``tool:`` rows, with the same message as R24
   * - own checks
     - 00:55 to 01:07, then the bad-input cases to 01:11
     - every check passes with R22's figures, and every bad-input case fails as it should
   * - ``make handoff``
     - 01:11 to 01:15
     - 33 files; all but the two GDS files, the two SPEF files and the checksum list byte for byte those of R24's
       hand-off. The SPEF files differ only in their date line and the GDS files only in their date stamps

``make signoff`` ended with status 2 at 01:11 (3 h 41 min), because the top's verdict is SIGNOFF OPEN, as the target
intends. Lines from the run's log:

.. code-block:: text

   SIGNOFF PASS ris_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   461 markers after the ECO, 461 on the plain reload, 12 nets routed again, 0 failures
   SLVT combinational 375 of 19376 = 1.9% (limit 32%)
   OPEN  power        0 of 1 items passed, 261 s
   OPEN  ir           0 of 1 items passed, 261 s
   SIGNOFF OPEN ris_top (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults
   func     SS   spef              5.6      0 partition-top               9.2      0 top-top                   93.7
   func     FF   spef            184.5      0 top-top                     5.5      0 partition-top             89.9
   ris_top    spef              2.243       15.735   14.25%
   ris_bank   spef              0.678        6.950    9.75%
   VDD     144   138684     243.071           11.095   1.585%   2.00%  u_bank0_landing_VDD_294 (11.38, 274.67)
   own checks 0
   verdict ris_top 1

So the committed files at ``874a18b`` rebuild R22's layout and R23's views, and every figure in the README stands
for this commit too.

One corner a view session
-------------------------

With several corners loaded in one session, ``write_timing_model`` gives the fast view the slow corner's
clock-to-output, which would hide hold misses at the top. Each view of the partition is written in a session of
its own. The fast session's log names only the FF libraries (and the slow one only the SS libraries), and the
clock-to-output of ``read_data[0]`` at the smallest load of the table differs by corner as it should:

.. list-table::
   :header-rows: 1

   * - view
     - ``core_clk`` to ``read_data[0]``, 1.44 fF (ps)
     - view session, worst setup and hold slack (ps)
   * - slow
     - 366.4
     - 0.3, 22.4
   * - typical
     - 261.3
     - 67.8, 18.8
   * - fast
     - 201.6
     - 101.9, 12.6

The top's three views are written the same way, one corner a session.

The tool rows again
-------------------

``signoff run --only power,ir`` on R24's top (signoff 1.6d, four threads, 70 s) stopped as before:
``power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero``. The top's full
``signoff run`` in this run stopped on the same line. Both rows stay in ``signoff/pending`` as ``tool:`` rows.
The stop was not a fault of the command: the limits gave the SRAM a power at the top, where no SRAM is a macro of the layout, and the command rightly refused that entry. With the entry removed from the limits, R26 measured both checks.

Two more draws of DRC windows
-----------------------------

``signoff run --only drc`` with ``--seed 5`` and ``--seed 6`` (four threads, 48 and 47 min) read R24's top GDS, whose
layout this run rebuilt unchanged: both PASS, 3 of 3 items. The deck ran on 398 of the die's 1,988 windows each time,
and left 177,519 and 179,972 markers unjudged in the rules that stock blocks break too. With the default draw and
``--seed 3`` to ``--seed 6``, five draws of 398 windows have passed. The windows that none of them drew are unread.
