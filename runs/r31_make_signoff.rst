R31: make signoff with the power-up mend of the register handshake and hold buffers in the top's ECO
=====================================================================================================

This run is ``make -j2 signoff`` from a clean clone of commit ``f8db2f0`` (the APB side of the register handshake
raises a core request only with ``core_rst_n`` high), with an empty home folder and a copy of the reference
documents beside it, from 14:58. Its build folder started with copies of R30's cell list and partition, and the
clone's files whose content equals R30's clone got back R30's times, as the project's own time settling does, so the
partition's stages were up to date: its inputs are the same as R30's. The partition's sign-off ran in full. Every
flow step ran at its committed thread count.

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
global route. Why it does so is not found: the session destroys the net's wire before each round, and the routed database
was not read between rounds.

The top's sign-off timing and flat timing
-----------------------------------------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 138 s
           note: timed by the project's Liberty views as given, not flat: ris_bank
   figures: period_ns=0.9469 setup_slack_ns=0.011093 hold_slack_ns=0.004531

The project's flat-timing script, run outside the make flow in functional mode on both final netlists and the sign-off
extraction:

.. code-block:: text

   worst setup path: u_bank5/u_ingest/beat[126]$_DFF_P_/QN to scan_out[128], 7.034817 ps
   core_clk: 44670 clock pins, late arrival 665.3 to 760.7 ps, early from 571.4 ps
   core_clk: 32 of them SRAM clock pins, late arrival 721.2 to 731.8 ps
   ROW func SS spef 7.0 0 partition-top 8.8 0 top-top 95.4 189.3 9.6 46.8 PASS
   worst hold path: u_bank5/u_read_port/read_data[15]$_DFFE_PP_/QN to g_port[1].u_port/rsp_data[15]$_DFF_P_/D, 4.509892 ps
   core_clk: 32 of them SRAM clock pins, late arrival 441.1 to 476.2 ps
   ROW func FF spef 196.8 0 top-top 4.5 0 partition-top 84.7 138.6 2.4 24.4 PASS

.. list-table::
   :header-rows: 1

   * - figure
     - R30
     - R31
   * - top setup, sign-off timing check
     - +11.8 ps
     - +11.1 ps
   * - top hold at FF, sign-off timing check
     - -2.8 ps (4 endpoints)
     - +4.5 ps
   * - flat setup at SS, functional mode
     - +13.1 ps
     - +7.0 ps
   * - flat hold at FF, functional mode
     - -4.9 ps (partition 3's reset)
     - +4.5 ps
   * - skew over every clock pin, SS / FF
     - 99.7 / 84.6 ps
     - 95.4 / 84.7 ps

Not run
-------

The top's full ``signoff run``, the project's own checks (flat timing in the shift and capture modes among them), the
hand-off and the release bars did not run on this layout, because the make stops at the ECO's marker comparison, so
no level of the head is newly signed off and the skew row stays in ``signoff/pending``. The partition's sign-off ran
with each start of the make and passed every time (28 checks). The routed picture is ``r31_ris_top_routed.png``,
drawn from the final GDS of the apply session's database (with the marker) by the flow's picture script; the
partition's database is R29's, whose picture is ``r29_ris_bank_routed.png``.
