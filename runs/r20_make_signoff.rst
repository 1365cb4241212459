R20: make signoff from a clean checkout with the R18 flow
=========================================================

``make -j2 signoff`` ran from a clean clone of commit ``f9ea39a`` (the flow of R18, with the ECO stage of
``17ea826``), with an empty home folder and a copy of the reference documents beside it, from 05:19. Nothing else
ran beside it but one CI trial in its first half hour. The sign-off command ran with its default of eight threads,
and every flow step at its committed thread count.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - partition, synthesis to GDS and views
     - 47 min (GDS at 06:03, views at 06:06)
     - final netlist byte for byte that of the working build; the LEF and the three Liberty views byte for byte
       those that R16 to R18 read
   * - partition, ``signoff run``
     - beside the top's synthesis and placement (status at 06:17)
     - SIGNOFF PASS
   * - top, synthesis to global routing
     - 46 min (5_1_grt at 06:52)
     - placed and clock-tree databases byte for byte those of R16
   * - top, detailed routing
     - 81 min (5_2_route at 08:14)
     - routed DEF byte for byte R16's, the DEF of the database from which R18 starts
   * - top, ECO and finish
     - 40 min (GDS at 08:54), then the marker check, the scan simulation, floorplan check and audit
     - the ECO's plan as in R18 line for line (setup -15.1, -6.2, +7.1 ps; hold +1.8 ps; 4 cells sized, 1 slowed
       after an input port; 461 swaps); markers 461 after the ECO and 461 on the plain reload, 10 nets routed again,
       0 failures; all 8 chains shift and the broken-chain case fails; 375 SLVT cells of 19,376 (1.9%), none off
       the list. The final DEF, netlist and SDC are byte for byte R18's; the SPEF differs only in its date line,
       and the GDS only in the dates of its library and structure records
   * - top, ``signoff run``
     - 09:30 to 10:13, with eight threads (DRC 2,541 s)
     - SIGNOFF OPEN: 28 checks passed, ``record`` among them (21 of 21 figures as in ``runs/signoff.csv`` from
       R18: setup +8.2 ps, hold +1.8 ps, cell area 2,457.85 um2, wire 720,247 um); power and IR drop open on the
       ``tool:`` rows with the same message as R18
   * - own checks
     - 10:13 to 10:38, then the bad-input cases
     - every check passes, with R18's figures: flat timing setup +5.6 ps and hold +9.2 ps at SS in functional
       mode, +13.8 ps hold in shift mode, hold +0.1 ps at FF; skew 93.7 ps at SS and 89.9 ps at FF; both reset
       simulations pass; idle over full 14.25% (top) and 9.75% (partition); gating 97.84% and 99.37%; the top's drop
       1.585% VDD and 1.592% VSS, the partition's 0.361% and 0.394%; the bad-input cases fail as they should

Lines from the run's log:

.. code-block:: text

   Scan shift: all 24 chains shift 288 cycles with their length and inversion
   SLVT combinational 6766 of 35191 = 19.2% (limit 32%)
   SIGNOFF PASS ris_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   461 markers after the ECO, 461 on the plain reload, 10 nets routed again, 0 failures
   Scan shift: all 8 chains shift 311 cycles with their length and inversion
   SLVT combinational 375 of 19376 = 1.9% (limit 32%)
   OPEN  power        0 of 1 items passed, 346 s
   OPEN  ir           0 of 1 items passed, 346 s
   PASS  drc          3 of 3 items passed, 2541 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN ris_top (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults
   func     SS   spef              5.6      0 partition-top               9.2      0 top-top                   93.7
   func     FF   spef            184.5      0 top-top                     0.1      0 top-partition             89.9
   ris_top    spef              2.243       15.735   14.25%
   VDD     144   138685     243.071           11.095   1.585%   2.00%  u_bank0_landing_VDD_294 (11.38, 274.67)

The layout pictures in ``runs/`` stand for this run, since its GDS at both levels differs from R18's only in
date records.

The run reproduces R18 from committed files, so the current figures of the top rest on a clean rebuild.
The power and IR rows of the top's sign-off stop on the same ``power.macro_mw`` entry as before. A separate
``signoff run --only power,ir`` on R18's working build with signoff 1.6d, before this run, gave the same message.

``make`` ended with status 0. The sign-off command returns 0 on SIGNOFF OPEN as well as on SIGNOFF PASS, so the
target took the top's open verdict for a pass. The ``signoff`` target now keeps each level's verdict line as well,
and fails unless both levels end in SIGNOFF PASS (commit after this run); that recipe has not yet run end to end.
