R15: make signoff from a clean checkout with the R14 flow
=========================================================

``make -j2 signoff`` ran from a clean clone of commit ``d937f8f``, with a copy of the reference documents beside
it, from 11:49. It rebuilds both levels to GDS, runs the sign-off command on each and then the project's own checks.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - partition, synthesis to GDS and views
     - 36 min
     - final netlist and DEF byte for byte those of the working build (R06 and R11)
   * - partition, ``signoff run``
     - beside the top's placement
     - SIGNOFF PASS, setup +25.6 ps, hold +12.6 ps
   * - top, synthesis to global routing
     - 28 min
     - the tree's balance (22 gates lifted, 198 buffers, registers 798.7 to 823.5 ps) and the global-route repair
       (setup -31.1 ps, hold +18.5 ps) as in R13, line for line
   * - top, detailed routing
     - 1 h 09 min
     - markers after each pass 10334 3862 2945 443 164 66 42 26 26 0, as in R14
   * - top, ECO and finish
     - 6 min, then the scan simulation, floorplan check and audit
     - the ECO's log and its 224 swaps the same as R14's; all 8 chains shift, the broken-chain case fails; 184 SLVT
       cells of 19,647 (0.9%), none off the list
   * - top, ``signoff run``
     - 34 min, set by DRC
     - SIGNOFF OPEN: 28 checks passed, ``record`` among them (every figure as in ``runs/signoff.csv`` from R14);
       power and IR drop open on the ``tool:`` rows
   * - own checks
     - started at 14:43
     - flat timing with the same six rows as R14 (setup -16.2 ps and hold -16.4 ps at SS, skew 97.1 ps at SS and
       90.6 ps at FF, shift mode unclocked); both reset simulations pass; idle over full 14.89% (top) and 9.75%
       (partition); gating 97.84% and 99.37%; the top's drop 1.585% VDD and 1.591% VSS

The partition's drop check and the own checks' bad-input cases were still running when this record was written,
and were not awaited; both ran in full on R14's identical views. Every other figure above came out as in R14, so
the figures of the README stand on a clean checkout's rebuild as well.
