R31: make signoff with the power-up mend of the register handshake and hold buffers in the top's ECO
=====================================================================================================

This run is ``make -j2 signoff`` from a clean clone of commit ``f8db2f0`` (the APB side of the register handshake
raises a core request only with ``core_rst_n`` high), with an empty home folder and a copy of the reference
documents beside it, from 14:58. Its build folder started with copies of R30's cell list and partition, and the
clone's files whose content equals R30's clone got back R30's times, as the project's own time settling does, so the
partition's stages were up to date: its inputs are the same as R30's. The partition's sign-off ran in full. Every
flow step ran at its committed thread count.

The run is the build of release 1.1. After the ECO's repair session of ``092ec02`` cleared the one marker that the
apply session left, both levels ended in SIGNOFF PASS, every one of the project's own checks passed, and
``make handoff`` and the release bars followed (the times below run from 14:58 on December 29 into December 30).

The top's first ECO ran the ECO script of ``f8db2f0``, which only swaps cells. It was stopped in its apply session
at 17:55, and the make was started again in the same clone at ``d2d49ce``, whose ECO adds hold buffers; the stages
before the ECO were up to date. That apply session stopped (FLW-0982), and the make was started once more at
``2b2581f``, whose apply session runs the global router incrementally around its edits.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - partition, stages
     - 14:58
     - up to date (R30's database, 37,375 cells placed)
   * - partition, ``signoff run --record``
     - 14:59 to 15:10, and again with each start of the make, last at ``2b2581f`` to 19:08
     - SIGNOFF PASS, 28 checks passed, every time
   * - top, synthesis to global routing
     - 15:00 to 15:44
     - no overflow; 140 input feeds and 135 output feeds rebuilt
   * - top, detailed routing
     - 15:44 to 17:31
     - 0 violations after 22 passes
   * - top, ECO at ``f8db2f0``
     - 17:31 to 17:55
     - plan +11.6 ps setup, -2.2 ps hold at FF; stopped in its apply session
   * - top, ECO at ``d2d49ce``
     - 17:58 to 18:45
     - plan +11.6 ps setup, +4.5 ps hold with 2 hold buffers; apply stopped with FLW-0982 after its router's two passes
   * - top, ECO at ``2b2581f``
     - 18:58 to 19:47
     - plan as before; apply made 428 swaps and routed 15 nets in one attempt, 453 router markers after its second pass (the reload class)
   * - top, finish and sign-off timing check
     - to 19:52, then ``signoff run --only slack`` with its own output folder
     - PASS, 45 of 45 items, setup +11.1 ps, hold +4.5 ps
   * - top, ECO marker reference and comparison
     - 19:52 to 20:30
     - FAIL: 453 markers after the ECO against 452 on the plain reload, one on a routed net (M6 spacing between
       ``feed_146_net21891`` and VDD); the make stopped
   * - top, repair session at ``53f9b42`` (make started again at 21:14)
     - 21:18 to 22:05
     - round 1 (the net routed again, another net order): the same marker; round 2 stopped
   * - top, repair session at ``6c668f2``
     - 22:06 to 22:45
     - round 1 with an obstruction over the marker: the same marker, and the wire shorts the obstruction
   * - top, repair session at ``6740733``
     - 23:01 to 00:02
     - round 1 with the 26 signal nets beside the marker routed again: 519 markers, 10 of them on routed nets;
       round 2 read 3,198 markers at 80% of its first pass and was stopped
   * - top, repair session at ``b08346b``
     - 00:03 to 01:25
     - round 1 with the marked net's global route widened by one row on each side: the same marker and the short
       with the obstruction; round 2, with a second obstruction over the wire's own track: 908 markers, the same
       marker twice; the session stopped (FLW-0994) and so did the make
   * - top, repair session at ``092ec02`` (make started again at 02:25)
     - 02:25 to 03:05
     - round 1 with the marked net's global route taken from its wire in the starting database: 452 markers, none
       on a routed net
   * - top, finish and GDS
     - 03:05 to 03:10
     - the eco variant's GDS check then ran the apply session's rule again (see below) and stopped
   * - top, ECO marker comparison at ``d5e01a4`` (make started again at 03:13)
     - to 03:17
     - PASS: 452 markers after the ECO, 452 on the plain reload, 15 nets routed again, 0 failures
   * - top, routed picture, scan shift simulation, final check, cell-list audit
     - 03:17 to 03:23
     - 8 chains of 34 to 247 flops shift; the swapped-link case fails as it should
   * - partition, ``signoff run --record``
     - 03:13 to 03:23
     - SIGNOFF PASS, 28 checks passed
   * - top, ``signoff run --record``
     - 03:23 to 04:03
     - SIGNOFF PASS, 29 checks passed
   * - own checks and their cases
     - 04:03 to 04:21
     - every check passes, and every case fails as it should
   * - ``make handoff HANDOFF_RUN=R31``
     - 04:21 to 04:23
     - hand-off with its manifest, commit ``d5e01a4``

The top's global routing and detailed routing
---------------------------------------------

.. code-block:: text

   Feed: 140 feeds from ports to partition pins longer than 100 um (longest 344.0 um): 215 buffers moved, 205 added
   Feed: 135 feeds to output ports longer than 100 um (longest 358.3 um): 306 buffers moved, 90 added
   worst slack max -35.0
   worst slack min 9.4
   tns max -459.5

The router's passes read 12,223, 4,434, 3,961, 987, 468, 257, 158 and 106 markers, and then went down to 2 and to 0
at the 22nd pass, in 1 h 47 min (R30: 2 h 13 min, 15 passes). The RTL change adds one gate to the top.

The top's ECO
-------------

.. code-block:: text

   Routed database, extracted
   worst slack max -55.7
   worst slack min -7.2
   ECO: 71 drivers over 224 ps of slew made faster
   ECO: span of the registers 0.8 ps over the limit less the margin, 28.5 ps before
   ECO: 334 cells made faster on setup paths
   After the partition pin hold
   worst slack max 11.6
   worst slack min -2.2
     u_bank3/rst_n: eco_hold22057 (BUFx2_ASAP7_75t_R) ahead, hold 5.8 -> 16.8 ps, setup 223.2 ps
     g_port[2].u_port/rsp_data[0]$_DFF_P_/SI: g_port\[2\].u_port/eco_hold22058 (BUFx2_ASAP7_75t_R) ahead, hold -2.2 -> 10.3 ps, setup 665.6 ps
   ECO: 2 hold buffers inserted ahead of 2 pins
   After the hold buffers
   worst slack max 11.6
   worst slack min 4.5

Here the cell swaps left two pins under their margins: the reset of partition 3 at +5.8 ps against 8 ps, and a scan
link of port 2 at -2.2 ps. One BUFx2 RVT ahead of each mends both with over 200 ps of setup to spare. On R30's routed
database the same plan put a buffer ahead of 38 partition pins, among them the four that R30 missed at sign-off
(partition 3's reset -2.8 to +8.6 ps, ``scan_in[73]``, ``scan_in[85]`` and ``scan_in[184]`` -2.0, -1.3 and -1.0 to
+10.1, +13.6 and +12.5 ps), with at least 98.7 ps of setup left at each.

The apply session at ``d2d49ce`` inserted both buffers, legalised them (0.4 um moves), and routed again the 15 nets of
the sized and new cells, but its router left the new nets unrouted, since a database routed in detail keeps global
routes only for the nets that it had:

.. code-block:: text

   ECO: 2 hold buffers inserted
   ECO: 428 swaps to make on the routed database, 10 cells sized or inserted
   ECO: 10 cells sized or moved, 15 nets to route again
   [INFO DRT-0199]   Number of violations = 453.
   [ERROR FLW-0982] ECO: the design has unrouted nets after the sized cells' routing

The session now starts the global router incrementally before its edits and ends it after the wires are taken off,
as the global-route repair does.

With the incremental global route the router's input held 266,115 guides, the session made its swaps in one
attempt, and the design was fully routed after the second pass.

The ECO's marker comparison and the repair session
--------------------------------------------------

The apply session's router ends after its second pass, because on a reloaded database it reads some 450 markers
that the flow's own routing ended without, and later passes only move those about (R17). Its report held 453 markers.
The same router pass on the unchanged routed database held 452, and the comparison failed on the one more:

.. code-block:: text

   FAIL marker on a routed net: Metal Spacing on M6 at (313.632, 123.872) net:VDD net:feed_146_net21891
   453 markers after the ECO, 452 on the plain reload, 15 nets routed again, 1 failures

The net joins ``feed_14621897``, a feed buffer that the plan sized (0.054 um legalisation move, then made SLVT), to
``u_bank5/scan_in[5]``. Its global route holds it to an M6 row of global-route cells from x = 310.65 to 314.64 um,
and the router laid it on the track at y = 123.856 um, whose upper edge stands 31 nm below a 288 by 54 nm VDD via
landing on M6, one of the column that joins an M7 strap at x = 313.78 um to the rails. The kit's M6 spacing table
asks for 72 nm beside a shape wider than 33 nm.

The make now keeps the apply session's routed database (``5_2_route_apply.odb``) and runs a repair session after it,
and the reference reload is a stage of its own that needs only the starting database. Each try below started the
make again in the same clone, from the apply session's database:

.. list-table::
   :header-rows: 1

   * - repair round
     - router markers
     - on the routed nets
   * - the marked net routed again, another order of the router's nets
     - 453
     - the same marker
   * - and an obstruction over the marker's box
     - 454
     - the same marker, and a short with the obstruction
   * - and the 26 signal nets whose global route passes within 0.6 um routed again
     - 519
     - 10 markers on those nets
   * - the marked net routed again, the obstruction, and its global route widened by one row on each side
     - 454
     - the same marker, and a short with the obstruction
   * - a second round of the same, with a second obstruction over the wire's own track
     - 908
     - the same marker twice

The router laid the wire on the same track every time it routed the net alone, whatever its order, obstruction or
global route.

The cause is in the column of power via landings. The column joins an M7 strap to the rails with a VDD landing every
540 nm at x = 313.78 um and a VSS landing every 540 nm, 270 nm off, at x = 313.20 um, each 288 by 54 nm on M6. An M6
wire (32 nm wide, on a 64 nm pitch) that crosses the column must keep 72 nm from both, which leaves two of each
eight or nine tracks in 540 nm; in the DEF of the apply session's database both such tracks near y = 123.5 to
123.8 um carry other nets there, and the global route, the same before and after the ECO, holds the net to M6 in
those rows. Before the ECO the net crossed the column on M4, at y = 123.372 and 123.132 um with an M3 jog at
x = 313.533 um, off its global route; those tracks and the M5 tracks that led to them were still free after the ECO.

The repair session at ``092ec02`` reads the starting database beside the design and gives a marked net that it
holds one global-route box for each wire segment and via of its wire there, in place of the net's global route. The
net took 178 boxes, the router read 478 markers after its first pass and 452 after its second, none on a routed net,
and the session ended after one round:

.. code-block:: text

   ECO repair: 453 markers in .../5_2_eco_route_drc.rpt, 1 routed nets among them
   ECO repair: round 1 routes feed_146_net21891 again
   ECO repair: feed_146_net21891 takes 178 global-route boxes from its wire in the starting database
   [INFO DRT-0199]   Number of violations = 478.
   [INFO DRT-0199]   Number of violations = 452.
   ECO repair: 452 markers in .../5_2_eco_repair_1_drc.rpt, 0 routed nets among them
   ECO repair: 1 rounds; last router report 5_2_eco_repair_1_drc.rpt

   452 markers after the ECO, 452 on the plain reload, 15 nets routed again, 0 failures

After the finish stage, the recipe's GDS check on the eco variant (``TOP_VARIANT=eco``) read the ECO's own rules with
the eco variant's routed database as the starting one, found it newer than ``5_2_route_apply.odb``, and began the
apply session's recipe: it copied the repaired database over ``5_2_route_base.odb`` and stopped on the next copy,
before any session ran. The starting database was copied back from the main variant's routed database (``cmp``
equal), ``f28acca`` defines the ECO's rules only when the main variant is read, the GDS check was run by hand on the
eco variant (every routing cut layer present), and the make was started again at ``d5e01a4``. The apply and repair
sessions and the reload reference were up to date and did not run again.

The sign-off runs
-----------------

Both levels' full ``signoff run --record`` in the make, the top's on the repaired database:

.. code-block:: text

   SIGNOFF PASS ris_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5092.1 ... power_mw=28.681 period_ns=0.9469 setup_slack_ns=0.040142 hold_slack_ns=0.00694
   PASS  drc          3 of 3 items passed, 2395 s
           note: the deck ran on 398 of the die's 1988 windows; --seed draws others
   SIGNOFF PASS ris_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=2582.2 wire_length_um=7.3275e+05 power_mw=244.25 period_ns=0.9469 setup_slack_ns=0.007973 hold_slack_ns=0.004531

Before the repair, ``signoff run --only slack`` on the apply session's final top (its own output folder) had passed
with setup at +11.1 ps and hold at +4.5 ps.

The project's own checks in the make, flat timing of both final netlists on the sign-off extraction in every mode and
corner among them:

.. code-block:: text

   mode     corner parasitics   setup ps   viol setup path              hold ps   viol hold path            core skew  with OCV  apb skew  with OCV verdict
   capture  FF   spef           5634.3      0 partition-top               4.5      0 partition-top             84.7     138.6       2.4      24.4 PASS
   capture  SS   spef           5437.0      0 partition-top               8.8      0 top-top                   95.4     189.3       9.6      46.8 PASS
   func     FF   spef            196.8      0 top-top                     4.5      0 partition-top             84.7     138.6       2.4      24.4 PASS
   func     SS   spef              5.1      0 partition-top               8.8      0 top-top                   95.4     189.3       9.6      46.8 PASS
   shift    FF   spef           5643.8      0 partition-top               4.5      0 partition-top             84.7     138.6       2.4      24.4 PASS
   shift    SS   spef           5453.3      0 partition-top              20.3      0 partition-partition       95.4     189.3       9.6      46.8 PASS
   worst setup path (func SS): u_bank5/u_ingest/beat[126]$_DFF_P_/QN to scan_out[128], 5.123901 ps
   core_clk: 44670 clock pins, late arrival 665.3 to 760.7 ps, early from 571.4 ps
   core_clk: 32 of them SRAM clock pins, late arrival 721.2 to 731.8 ps
   worst hold path (func FF): u_bank5/u_read_port/read_data[15]$_DFFE_PP_/QN to g_port[1].u_port/rsp_data[15]$_DFF_P_/D, 4.510365 ps
   core_clk: 32 of them SRAM clock pins, late arrival 441.1 to 476.2 ps
   level        flops   gated  ungated   share
   ris_bank      5364    5330       34  99.37%
   ris_top       1760    1722       38  97.84%
   level      parasitics    idle (mW)    full (mW)    ratio
   ris_bank   spef              0.900        7.205   12.49%
   ris_top    spef              2.413       16.138   14.95%
   VDD  u_bank1              2.872   0.410%   1.00%  FILLER_311_2661 (146.45, 86.13)
   VSS  u_bank1              3.947   0.564%   1.00%  FILLER_310_2681 (147.31, 85.86)
   RESET SIM PASS (RTL and final netlists)

The same script on the apply session's final top, run by hand before the repair, had read setup at +7.0 ps at SS in
functional mode; the sign-off extraction of the repaired top reads the same path at +5.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - R30
     - R31
   * - top setup, sign-off run
     - +11.8 ps
     - +8.0 ps
   * - top hold at FF, sign-off run
     - -2.8 ps (4 endpoints)
     - +4.5 ps
   * - flat setup at SS, every mode
     - +13.1 ps (functional)
     - +5.1 ps
   * - flat hold at FF, every mode
     - -4.9 ps (partition 3's reset)
     - +4.5 ps
   * - skew over every clock pin, SS / FF
     - 99.7 / 84.6 ps
     - 95.4 / 84.7 ps

The skew row leaves ``signoff/pending``, since this signed-off layout meets the limit at both corners.

.. figure:: r31_ris_top_routed.png

   The top of R31 after the repair, drawn from its final GDS by the flow's picture script. The partition's database
   is R29's, whose picture is ``r29_ris_bank_routed.png``.

Release bars
------------

``signoff run --release`` ran on this build after the hand-off, at ``d56814e`` (``signoff/pending`` emptied), with its own
output folder for each level (four threads for the partition from 04:23 to 04:38, eight for the top from 04:23 to
05:02). Both pass, and ``record`` compares each level's figures with those this run wrote (21 of 21 and 24 of 24):

.. code-block:: text

   SIGNOFF PASS ris_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ris_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What was not run
----------------

DRC read the default draw of windows at each level (41 of the partition's 204, 398 of the top's 1,988); no other draw
ran on this layout.
