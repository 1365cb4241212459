R21: make signoff with the verdict check, and the first hand-off
================================================================

R20 showed that ``make signoff`` took the top's SIGNOFF OPEN for a pass, because the sign-off command returns 0
on both verdicts. The target now keeps each level's verdict line as well. This run is ``make -j2 signoff`` at
commit ``cd6cc3e`` on R20's build folder, which holds the clean rebuild of ``f9ea39a``: the flow is the same, so
every stage should be found up to date, and the sign-off command and the own checks run again with the new recipe.
It started at 11:16.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - partition, synthesis to views
     - under a minute
     - every stage up to date; the placement and floorplan checks, the broken-chain case and the audit ran again
   * - partition, ``signoff run``
     - 11:17 to 11:29
     - SIGNOFF PASS (verdict file ``verdict ris_bank 0``)
   * - top, synthesis to ECO and finish
     - beside the partition's sign-off
     - every stage up to date; the placed reports, the checks, the marker case and the audit ran again
   * - top, ``signoff run``
     - 11:29 to 12:20, with eight threads (DRC 3,049 s)
     - SIGNOFF OPEN, as R20: 28 checks passed, ``record`` 21 of 21; power and IR drop open on the ``tool:`` rows
       with the same ``power.macro_mw`` message (verdict file ``verdict ris_top 1``)
   * - own checks and bad-input cases
     - 12:20 to 12:46
     - every check passes with R20's figures, and every case fails as it should

``make`` then ended with status 2, on the verdict of the top:

.. code-block:: text

   own check cases 0
   own checks 0
   signoff ris_bank 0
   verdict ris_bank 0
   signoff ris_top 0
   verdict ris_top 1
   ! grep -qv ' 0$' build/signoff_status/*
   make: *** [Makefile:103: signoff] Error 1

Lines from the own checks:

.. code-block:: text

   func     SS   spef              5.6      0 partition-top               9.2      0 top-top                   93.7
   func     FF   spef            184.5      0 top-top                     0.1      0 top-partition             89.9
   ris_bank   spef              0.678        6.950    9.75%
   ris_top    spef              2.243       15.735   14.25%
   VDD     144   138685     243.071           11.095   1.585%   2.00%  u_bank0_landing_VDD_294 (11.38, 274.67)
   VSS     144   138685     243.071           11.142   1.592%   2.00%  u_bank7_landing_VSS_20 (691.20, 2.78)

The top's DRC took 3,049 s where R20's took 2,541 s, because a partition rebuild in another build folder ran
beside it from 11:21 to 11:51 with eight threads. That rebuild was stopped; it has no part in any figure.

Hand-off
--------

``make handoff`` (commit ``a53e9b9``) then ran on the same build folder in 6 min 24 s, most of it in the
placement checks that the build targets run each time. It wrote both levels' files and their checksums. The top's
LEF and its three Liberty views were byte for byte those written earlier from the working build's copy of R18's
ECO database. The view sessions read:

.. code-block:: text

   corner    worst setup slack   worst hold slack
   slow           11.7 ps             15.5 ps
   fast          208.8 ps              1.8 ps
   typical       147.5 ps             12.1 ps

These sessions read the flow's extraction, where sign-off extracts afresh and reads setup at +8.2 ps; hold at the
fast corner is sign-off's +1.8 ps.

Not checked: the top's Liberty views against flat timing of the chip, which does not exist here. Their check arcs
are OpenSTA's scalars without derates, as the integration notes state.
