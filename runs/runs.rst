Runs
====

Each row is one run that decided something.
WNS and TNS are setup at the slow corner (SS, 0.63 V, 100 C), hold is at the fast corner, both in ps.
Area is standard-cell area without the SRAMs.
A dash means that the stage did not produce the figure.

Commits behind each run: R01 the partition flow of ``fe75408``, on the partition RTL that was committed afterwards in ``f5c610f``; R02 ``7e58bba``; R03 ``2f98ece``; R04 ``e4166cb``; R05 ``2bbcd00``; R06 ``501da2c`` for the database and ``f46f7f9`` for the recorded sign-off run; R07 ``8888fd0``; R08 trials on the database of R07, with scripts kept outside the repository; R09 ``d14ea2f`` through global routing, ``1a59523`` for detailed routing and ``2d21f39`` for the finish stage and the sign-off run; R10 trials on the databases of R09, with scripts kept outside the repository, adopted in ``bf7791f`` and ``aed5bff``; R11 ``make -j2 signoff`` from a clean clone of ``4cef9f5``, with the power-ratio and drop checks run afterwards at ``b25c8ca``; R12 the top rebuilt from its floorplan in the working build at ``e949a1a``, with trials on the placed databases of R11 and R12, its sign-off run and the own checks on the partition of R11. R13 the top rebuilt from its floorplan in the working build with the flow of ``e0639e4`` through detailed routing and the ECO stage of ``5b023cd``, with trials on the placed and routed databases of R12 and R13 kept outside the repository, its sign-off run and the own checks on the partition of R11. R14 R13's global routes taken through detailed routing and the ECO stage with the flow of ``0a209e3`` in the working build, with trials on R13's routed database and a placement trial kept outside the repository, its sign-off run and the own checks on the partition of R11. R15 ``make -j2 signoff`` from a clean clone of ``d937f8f``. R16 the partition's views written anew and the top rebuilt from synthesis in the working build with the flow of ``d13ba48`` and ``3a4f837``, with trials on R14's routed database kept outside the repository, its sign-off run and the own checks on the partition of R11. R17 R16's routed database taken through the ECO stage of ``342d65e`` in the working build, with trial plans kept outside the repository, its sign-off run and the own checks on the partition of R11. R18 R16's routed database taken through the ECO stage of ``17ea826`` in the working build, with trial plans kept outside the repository, its sign-off run and the own checks on the partition of R11. R19 ``make -j2 signoff`` from a clean clone of ``a1e36ac``. R20 ``make -j2 signoff`` from a clean clone of ``f9ea39a``. R21 ``make -j2 signoff`` at ``cd6cc3e`` on R20's build folder, then ``make handoff`` at ``a53e9b9``. R22 the ECO stage of ``f0ecde8`` on R20's routed database in R20's build folder, stage by stage, with the sign-off runs and own checks. R23 the view step of ``64107aa`` on R22's final database in R20's build folder. R24 ``make -j2 signoff`` from a clean clone of ``672b0e3``, then ``make -o top-build handoff`` at ``313e50f``. R25 ``make -j2 signoff`` and ``make handoff`` from a clean clone of ``874a18b``, with the tool rows and two DRC draws run again on R24's build. R26 the sign-off command's ``power`` and ``ir`` on R25's routed top at ``37e7dbb``, and on copies of it with the power grid rebuilt by the grid script of ``da73a36`` and variants of it kept outside the repository. R27 ``make -j2 signoff`` and ``make handoff`` from a clean clone of ``da73a36``, the release build of 1.0, with the release bars run on its build. R28 ``make -j2 signoff`` from a clean clone of ``3db339a``, beside R29 at the lowest scheduling priority, with the post-tree arrivals of its partition read by a script kept outside the repository. R29 ``make -j2 signoff`` from a clean clone of ``b2667d6``, with trials of the partition's post-tree step on R28's placed partition and a flat-timing reading of its routed top before the ECO, both kept outside the repository. R30 ``make -j2 signoff`` from a clean clone of ``2e2c496``, fast-forwarded to ``eb379d4`` before the top's first step and to ``104c05b`` during its detailed routing, with the feed script tried on R29's global-route database and the ECO's apply session tried on R29's routed database, both outside the make flow, and the sign-off command's timing check run alone on its final top with an output folder of its own. R31 ``make -j2 signoff`` from a clean clone of ``f8db2f0`` whose build started with copies of R30's cell list and partition, started again in the same clone at ``d2d49ce`` and ``2b2581f`` for the top's ECO, with the ECO's plan and apply sessions tried on R30's routed database outside the make flow, and the sign-off command's timing check and the flat-timing script run alone on its final top; the make was started again in the same clone at ``53f9b42``, ``6c668f2``, ``6740733``, ``b08346b`` and ``092ec02`` from the apply session's routed database, kept by hand as ``5_2_route_apply.odb`` the first time, as the recipe of ``53f9b42`` keeps it, and at ``d5e01a4`` after the starting database was copied back and the eco variant's GDS check run by hand; ``make handoff HANDOFF_RUN=R31`` at ``d5e01a4`` and the release bars at ``d56814e``, each level with its own output folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - R01
     - ``ris_bank``
     - detailed placement
     - +116.2
     - 0
     - -
     - 0 (global-route probe)
     - -
     - 3,767 (synthesis)
     - ``r01_bank_place.rst``
   * - R02
     - both
     - synthesis
     - +102 (bank), +177 (top), ideal clocks
     - 0
     - -
     - -
     - -
     - 3,909 (bank), 1,472 (top)
     - ``r02_synthesis.rst``
   * - R03
     - ``ris_top``
     - RTL bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r03_bench.rst``
   * - R04
     - model
     - cycle model
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r04_cycle_model.rst``
   * - R05
     - both
     - own checks on placed views
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r05_own_checks_placed.rst``
   * - R06
     - ``ris_bank``
     - GDS, sign-off
     - +25.6 (sign-off)
     - 0
     - +12.6
     - 0
     - 0
     - 4,927
     - ``r06_bank_signoff.rst``
   * - R07
     - ``ris_top``
     - placement, global-route trial
     - -18.2 (functional SDC), -167.4 (flow SDC)
     - -68.5
     - -
     - 23,439 south, 4,745 north, 13 spine
     - -
     - 1,871
     - ``r07_top_place.rst``
   * - R08
     - ``ris_top``
     - global-route trials
     - -
     - -
     - -
     - 0 with the M6 blockage, 23,439 / 4,745 / 13 without
     - -
     - -
     - ``r08_top_route_probe.rst``
   * - R09
     - ``ris_top``
     - GDS, sign-off (SIGNOFF FAIL)
     - -276.5 (sign-off), +17.9 at global route
     - -5,445
     - +1.6
     - 0 (global route), 93 router markers
     - 13,300 (V6 spacing)
     - 2,466
     - ``r09_top_first_pass.rst``
   * - R10
     - ``ris_top``
     - trials on R09's databases
     - -30.5 (global route, layer assignment by resistance)
     - -70.5
     - -
     - 0
     - -
     - -
     - ``r10_top_trials.rst``
   * - R11
     - both
     - ``make signoff`` from a clean checkout: GDS, sign-off, own checks
     - +25.6 (bank), -43.3 (top, sign-off)
     - -586
     - +11.1
     - 0 (global route), 391 router markers
     - 10 (sampled windows)
     - 4,927 (bank), 2,452 (top)
     - ``r11_full_rebuild.rst``
   * - R12
     - ``ris_top``
     - GDS, sign-off (SIGNOFF FAIL), own checks
     - -59.0 (sign-off), -36.0 at global route
     - -777
     - +1.1
     - 0 (global route), 371 router markers
     - 44 (sampled windows), 32 of them M9 width
     - 2,551 (top)
     - ``r12_top_clock_balance.rst``
   * - R13
     - ``ris_top``
     - GDS after a Vt-only ECO, sign-off (SIGNOFF OPEN), own checks
     - -38.4 (sign-off), -31.1 at global route
     - -389
     - +6.4
     - 0 (global route), 26 router markers
     - 0 (sampled windows)
     - 2,491 (top)
     - ``r13_top_spread.rst``
   * - R14
     - ``ris_top``
     - GDS after an ECO with SLVT twins and clock trades, sign-off (SIGNOFF OPEN: power and IR drop only), own checks
     - +1.8 (sign-off), -38.4 on the routed database before the ECO
     - 0
     - +6.4
     - 0 (global route), 0 router markers
     - 0 (sampled windows)
     - 2,491 (top)
     - ``r14_top_eco_slvt.rst``
   * - R15
     - both
     - ``make -j2 signoff`` from a clean checkout: both levels to GDS, sign-off (partition SIGNOFF PASS, top SIGNOFF OPEN: power and IR drop only)
     - +25.6 (partition), +1.8 (top), both at sign-off
     - 0
     - +12.6 (partition), +6.4 (top)
     - 0 router markers at both levels
     - 0 (sampled windows at the top)
     - 2,491 (top)
     - ``r15_make_signoff.rst``
   * - R16
     - ``ris_top``
     - partition views with check tables; GDS after the ECO, sign-off (SIGNOFF FAIL: setup at 2 endpoints; power and IR drop open), own checks
     - -13.2 (sign-off), -107.8 on the routed database before the ECO, -48.4 at global route
     - -19
     - +3.1
     - 0 (global route), 0 router markers
     - 0 (sampled windows)
     - 2,458 (top)
     - ``r16_view_tables.rst``
   * - R17
     - ``ris_top``
     - the ECO after routing with sizing and the span of the clock arrivals, on R16's routed database; GDS, sign-off (SIGNOFF OPEN: power and IR drop), own checks
     - +8.2 (sign-off), +7.1 in the ECO's plan, -107.8 on the routed database before the ECO
     - 0
     - +1.8
     - 0 router markers added by the ECO (461 on the ECO's pass and on a plain reload alike)
     - 0 (sampled windows)
     - 2,458 (top)
     - ``r17_eco_sizing.rst``
   * - R18
     - ``ris_top``
     - the ECO after routing with port margins, on R16's routed database; GDS, sign-off (SIGNOFF OPEN: power and IR drop), own checks (all pass, flat timing included)
     - +8.2 (sign-off), +5.6 flat at SS, +7.1 in the ECO's plan
     - 0
     - +1.8 (sign-off), +0.1 flat at FF
     - 0 router markers added by the ECO (461 on the ECO's pass and on a plain reload alike)
     - 0 (sampled windows)
     - 2,458 (top)
     - ``r18_port_margins.rst``
   * - R19
     - both
     - ``make -j2 signoff`` from a clean checkout with the R17 flow: both levels to GDS, sign-off (partition SIGNOFF PASS; top SIGNOFF OPEN: power and IR drop only), as R17
     - +8.2 (top, sign-off), as R17
     - 0
     - +1.8 (top, sign-off), as R17
     - 0 router markers added by the ECO (461 on its pass and on a plain reload alike)
     - 0 (sampled windows at the top)
     - 2,458 (top)
     - ``r19_make_signoff.rst``
   * - R20
     - both
     - ``make -j2 signoff`` from a clean checkout with the R18 flow: both levels to GDS, sign-off (partition SIGNOFF PASS; top SIGNOFF OPEN: power and IR drop only), own checks (all pass), as R18
     - +8.2 (top, sign-off), +5.6 flat at SS, as R18
     - 0
     - +1.8 (top, sign-off), +0.1 flat at FF, as R18
     - 0 router markers added by the ECO (461 on its pass and on a plain reload alike)
     - 0 (sampled windows at the top)
     - 2,458 (top)
     - ``r20_make_signoff.rst``
   * - R21
     - both
     - ``make -j2 signoff`` with the verdict check on R20's build: every stage up to date, sign-off again (partition SIGNOFF PASS; top SIGNOFF OPEN on power and IR drop), own checks pass, make status 2 on the top's verdict; then ``make handoff``
     - +8.2 (top, sign-off), +5.6 flat at SS, as R20
     - 0
     - +1.8 (top, sign-off), +0.1 flat at FF, as R20
     - -
     - 0 (sampled windows at the top)
     - 2,458 (top)
     - ``r21_make_signoff_verdict.rst``
   * - R22
     - ``ris_top``
     - ECO with a hold margin on the paths into the partitions, finish, sign-off (SIGNOFF OPEN: power and IR drop only), own checks (all pass)
     - +8.2 (sign-off), +5.6 flat at SS
     - 0
     - +6.6 (sign-off), +5.5 flat at FF
     - 0 router markers added by the ECO (461 on its pass and on a plain reload alike)
     - 0 (sampled windows)
     - 2,458
     - ``r22_partition_pin_hold.rst``
   * - R23
     - both
     - the top's timing views with check tables over the input transition, written from R22's final database; the partition's views written again with the changed step, byte for byte as before
     - 11.7 (slow view session)
     - -
     - 4.4 (fast view session)
     - -
     - -
     - -
     - ``r23_top_view_tables.rst``
   * - R24
     - both
     - ``make -j2 signoff`` from a clean checkout with the R22 flow: both levels to GDS, sign-off (partition SIGNOFF PASS; top SIGNOFF OPEN: power and IR drop only), own checks (all pass), as R22; then ``make handoff``
     - +8.2 (top, sign-off), +5.6 flat at SS, as R22
     - 0
     - +6.6 (top, sign-off), +5.5 flat at FF, as R22
     - 0 router markers added by the ECO (461 on its pass and on a plain reload alike)
     - 0 (sampled windows at the top)
     - 2,458 (top)
     - ``r24_make_signoff.rst``
   * - R25
     - both
     - ``make -j2 signoff`` and ``make handoff`` from a clean checkout of ``874a18b``: both levels to GDS, sign-off (partition SIGNOFF PASS; top SIGNOFF OPEN: power and IR drop only), own checks (all pass), hand-off, as R22 to R24; two more DRC draws (``--seed 5`` and ``--seed 6``)
     - +8.2 (top, sign-off), +5.6 flat at SS, as R22
     - 0
     - +6.6 (top, sign-off), +5.5 flat at FF, as R22
     - 0 router markers added by the ECO (461 on its pass and on a plain reload alike)
     - 0 (sampled windows at the top)
     - 2,458 (top)
     - ``r25_make_signoff.rst``
   * - R26
     - ``ris_top``
     - the command's ``power`` and ``ir`` on R25's routed top, and on copies with the power grid rebuilt (M7, M8 and M9 pitch, bump rows): drop 2.96% VDD and 2.93% VSS on R25's grid, 1.69% and 1.75% with M8 pairs every 5.4 um and seven rows of bumps, which were taken (limit 2.0%)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r26_top_grid_drop.rst``
   * - R27
     - both
     - ``make -j2 signoff`` and ``make handoff`` from a clean checkout of ``da73a36`` with the new top grid: both levels to GDS, sign-off (SIGNOFF PASS at both levels, power and drop measured at the top: 241.7 mW, 1.69% and 1.75%), own checks (all pass), hand-off; release bars on its build
     - +10.1 (top, sign-off), +14.8 flat at SS
     - 0
     - +5.5 (top, sign-off), +1.3 flat at FF
     - 0 router markers added by the ECO (467 on its pass and on a plain reload alike)
     - 0 (sampled windows at the top)
     - 2,458 (top)
     - ``r27_make_signoff.rst``
   * - R28
     - both
     - ``make -j2 signoff`` from a clean checkout of ``3db339a``, the repaired register handshake on the old partition: partition SIGNOFF PASS; top SIGNOFF FAIL (setup, hold at FF, one short); flat timing fails on skew over every clock pin, 215.8 ps at SS
     - +25.6 (partition, sign-off); -14.7 (top, sign-off)
     - -14.7 (top, sign-off)
     - +12.6 (partition, sign-off); -4.0 (top, sign-off)
     - -
     - 1 short (top, sign-off)
     - -
     - ``r28_make_signoff.rst``
   * - R29
     - both
     - ``make -j2 signoff`` from a clean checkout of ``b2667d6``, the repaired register handshake and the SRAM branches padded to the registers' median: partition to GDS and SIGNOFF PASS; top to detailed routing; stopped in the top's ECO (DRT-1231 in the apply session); flat timing before the ECO puts the SRAM clock pins inside the registers' range
     - +40.1 (partition, sign-off); -45.9 (top, ECO plan)
     - -88.2 (top, ECO plan)
     - +6.9 (partition, sign-off); +3.4 (top, ECO plan)
     - 0 (partition and top, global routing)
     - -
     - 5,092.1 (partition)
     - ``r29_make_signoff.rst``
   * - R30
     - both
     - ``make -j2 signoff`` from a clean clone of ``2e2c496`` (the top from ``eb379d4``), the scan feeds rebuilt as repeated lines: partition SIGNOFF PASS with R29's figures; top routed with 0 markers, through its ECO and finish; the sign-off timing check alone fails hold at FF on four endpoints; the top's full sign-off had not ended in the session
     - +40.1 (partition, sign-off); +11.8 (top, sign-off timing check)
     - 0 (top, sign-off timing check)
     - +6.9 (partition, sign-off); -2.8 (top, sign-off timing check)
     - 0 (partition and top, global routing)
     - 0 (top, detailed routing)
     - 5,092.1 (partition)
     - ``r30_make_signoff.rst``
   * - R31
     - both
     - ``make -j2 signoff`` on a clean clone of ``f8db2f0`` (the power-up mend of the register handshake), the partition up to date from R30's build; started again at ``d2d49ce`` and ``2b2581f`` for the top's ECO with hold buffers, four times from ``53f9b42`` to ``b08346b`` for the ECO's repair session, which left one M6 spacing marker on a routed net, and at ``092ec02`` and ``d5e01a4``, whose repair routes that net along its wire in the starting database; then ``make handoff`` and the release bars: the build of release 1.1. SIGNOFF PASS at both levels, every own check passes, skew 95.4 ps at SS and 84.7 ps at FF over every clock pin
     - +40.1 (partition, sign-off); +8.0 (top, sign-off); +5.1 (flat, SS)
     - 0 (top, sign-off)
     - +6.9 (partition, sign-off); +4.5 (top, sign-off); +4.5 (flat, FF)
     - 0 (top, global routing)
     - 0 (top, detailed routing)
     - 5,092.1 (partition)
     - ``r31_make_signoff.rst``
