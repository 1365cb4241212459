R19: make signoff from a clean checkout with the R17 flow
=========================================================

``make -j2 signoff SIGNOFF_FULL_CORES=4`` ran from a clean clone of commit ``a1e36ac`` (the flow of R16 and the
ECO stage of R17), with a copy of the reference documents beside it, from 23:07, beside the working build's R18 runs.
It rebuilds both levels to GDS, runs the sign-off command on each and then the project's own checks.
``SIGNOFF_FULL_CORES`` sets only the sign-off command's threads; every flow step ran at its committed thread count.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - partition, synthesis to GDS and views
     - 38 min (GDS at 23:45, views at 23:47)
     - final netlist and DEF byte for byte those of the working build (R06, R11, R15); the LEF and the three
       Liberty views byte for byte those that R16 to R18 read
   * - partition, ``signoff run``
     - beside the top's synthesis and placement (status at 00:04)
     - SIGNOFF PASS, 28 checks passed
   * - top, synthesis to global routing
     - 41 min (5_1_grt at 00:28)
     - as R16
   * - top, detailed routing
     - 77 min (4,644 s, 5_2_route at 01:46)
     - routed database byte for byte R16's (the database that R17 and R18 start from)
   * - top, ECO and finish
     - 41 min (GDS at 02:27), then the marker check (02:59), the scan simulation, floorplan check and audit
     - the ECO's plan as in R17 line for line (setup -107.8, -15.1, -6.2, +7.1 ps; hold +1.8 ps; 3 cells sized;
       425 swaps); markers 461 after the ECO and 461 on the plain reload, 6 nets routed again, 0 failures; all 8
       chains shift and the broken-chain case fails; 353 SLVT cells of 19,376 (1.8%), none off the list
   * - top, ``signoff run``
     - 03:00 to 04:26, with four threads (DRC 4,649 s)
     - SIGNOFF OPEN: 28 checks passed, ``record`` among them (21 of 21 figures as in ``runs/signoff.csv`` from
       R17: setup +8.2 ps, hold +1.8 ps, cell area 2,458.16 um2, wire 720,248 um); power and IR drop open on the
       ``tool:`` rows with the same message as R17 and R18
   * - own checks
     - 04:26 to 04:46
     - flat timing with the same six rows as R17 (setup -3.2 ps and hold -13.9 ps at SS, -9.2 ps in shift mode;
       skew 93.7 ps at SS and 89.9 ps at FF), the misses that R18's ECO stage removes; both reset simulations pass;
       idle over full 14.25% (top) and 9.75% (partition); gating 97.84% and 99.37%; the top's drop 1.585% VDD and
       1.592% VSS, the partition's 0.361% and 0.394%; the bad-input cases fail as they should. ``make`` ended with
       status 2, on the flat timing and on the top's SIGNOFF OPEN

The run reproduces R17 from committed files: every figure above came out as in R17, on the same partition and
the same top database. R18's ECO stage (commit ``17ea826``) starts from the routed database that this run rebuilt
byte for byte, and was run in the working build.
