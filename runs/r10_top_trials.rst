R10: trials on the databases of R09
===================================

We took the top's R09 databases apart stage by stage to find why sign-off read -276.5 ps where global routing had reported +17.9 ps.
The trial scripts stayed outside the repository. What was adopted went into commits ``bf7791f`` and ``aed5bff``.

Global routing
--------------

The stage repairs timing on the guides and then reroutes the nets that repair changed, without timing them again.
Timed on the stage's own output, the database was far from the figure in its log:

.. code-block:: text

   worst slack max -219.6
   worst slack min 18.2
   tns max -11934.6
   u_apb_reset_sync/_3_/B                320.00 3735.99 -3415.99 (VIOLATED)
   g_port[3].u_port/rsp_valid$_SDFF_PN0_/CLK  320.00  380.41  -60.41 (VIOLATED)

The worst path ran from ``scan_in[37]`` through one buffer to ``u_bank1/scan_in[13]``, whose net the reroute had put on M2 for 319 um (9.8 kOhm, 71 fF once extracted).
``scan_mode`` had no buffer at all. The flow constraints hold it at 0 by case analysis, so repair never looked at its net, which runs from the west edge to both reset synchronizers and all eight partitions.

.. list-table::
   :header-rows: 1

   * - trial from R09's clock-tree database
     - WNS (ps)
     - TNS (ps)
     - hold buffers
     - adopted
   * - stock stage (R09)
     - -219.6
     - -11,934.6
     - 957
     - -
   * - two more repair rounds on the rerouted guides
     - -219.6
     - -14,380.0
     - 957 + 28
     - no
   * - layer assignment by resistance (``ENABLE_RESISTANCE_AWARE``)
     - -30.5
     - -70.5
     - 657
     - yes

Figures are the stage output timed with global-route parasitics at the slow corner under the flow constraints.
The extra repair rounds were kept only as one slew repair with the case on ``scan_mode`` lifted, and the placement stage buffers ``scan_mode`` the same way.

Repair after detailed routing
-----------------------------

A repair on extracted parasitics, run on R09's routed database, could resize and add hold buffers but not rebuffer wires, since the resizer reported ``EST-0027`` and fell back to wire-load models.
Setup stayed at -283.2 ps.
The detailed routing that followed an incremental global route started from 22,685 violations at 10% of its first pass and 448,793 at 20%, because the incremental global route had rerouted every net of the loaded database.
We stopped it. The flow has no repair stage after detailed routing yet.

Clock tree
----------

The tree builder closes a branch when it holds 15 sinks.
Its register net ``core_clk_regs`` had 28 sinks over 364 um of the spine, so each leaf buffer drove 14 flops and gates spread over 180 um.
It clusters clock gates and partitions as macros, four to a buffer within 338 um, and the corner partitions' clock pins sat 125 um from their buffer with 330 ps of slew.

.. list-table::
   :header-rows: 1

   * - trial on R09's placement
     - clock pins over 60 ps (slow, placement parasitics)
     - note
   * - stock tree (R09)
     - 32
     - worst 338 ps at ``u_bank0/core_clk``
   * - sink clustering diameter 40 um
     - 32
     - the 15-sink stop decides, not the diameter
   * - macro clustering of 1
     - -
     - tree builder stops with signal 11 in ``writeClockNetsToDb``, also with two static layers
   * - macro clustering of 2 within 60 um
     - 35
     - partitions down to 224 ps, register leaves unchanged
   * - stock tree, then leaves split into 40 um groups
     - 0
     - 8 leaves, 14 buffers, latency unchanged (368 to 782 ps)

The split was adopted as a top hook after the tree (``flow/ris_top/post_cts.tcl``).

Skew across the hierarchy
-------------------------

Late clock arrivals at SS on R09's final views, from a flat session with each level's SPEF:

.. code-block:: text

   bank0  n=5364 min=635.1 p50=687.5 max=718.7
   bank4  n=5364 min=538.4 p50=590.8 max=621.9
   bank7  n=5364 min=651.7 p50=704.1 max=735.2
   top    registers 635.6 to 744.9

Each partition spreads its own registers over about 84 ps, and the eight partitions sit up to 113 ps apart.
The 206.6 ps of R09 is therefore mostly the offset between partitions, which the tree builder cannot see, since it balances every partition by the one insertion delay in the view.

Static drop
-----------

The project's own drop checks (``make top-ir partition-ir``) ran first on R09's final views.
The partition, fed only at the top's landing vias, dropped 0.46% on VDD and 0.50% on VSS at its worst position (limit 1.0%).
The top failed at 37.8% on VDD and 572% on VSS, because the spine's first and last rails reached M7 through one via stack each: the macro grid's halo around the partitions, as deep as the row halo, removed the stacks on the rails at 116.10 um and 161.73 um.
Halving the grid halo in y restored 32 stacks on each.
Apart from those two rails the top dropped 31.5 mV (4.5%) against its 2.0% share.

We then regenerated the top's grid on copies of R09's final database and ran the same top check on each, with the halo fix in place and the load of 243.3 mW (16.0 mW of top cells and 28.42 mW for each partition).
M8 and M9 alone cannot reach the 2.0% share. With M8, M9, V7 and V8 made nearly ideal, the spine's own cells still dropped 18.5 mV on VDD and 19.2 mV on VSS along their M1 and M2 rails between M7 straps 21.6 um apart, worst in the first rows where about 250 port and repair buffers stand beside the channel between ``u_bank5`` and ``u_bank6``.
The partitions' landing points drop mostly along M9 and M7, from the three feed heights out to the die's north and south edges.

.. list-table::
   :header-rows: 1

   * - grid (width at pitch, um)
     - feed points per net
     - VDD (mV, %)
     - VSS (mV, %)
   * - M7 0.544 at 21.6, M8 1.6 at 21.6, M9 1.6 at 43.2 (R09, halo fixed)
     - 48
     - 32.59 (4.66)
     - 31.77 (4.54)
   * - M9 3.2 at 21.6, rest unchanged
     - 96
     - 23.17 (3.31)
     - 22.19 (3.17)
   * - M7 0.288 at 10.8 only
     - 48
     - 26.18 (3.74)
     - 31.91 (4.56)
   * - M7 0.288 at 10.8, M8 1.6 at 10.8, M9 6.4 at 43.2
     - 48
     - 11.09 (1.58)
     - 11.10 (1.59)

The last grid keeps the plan's feed points and is the one for the next run.
It costs no signal track on M8 and M9, raises the blocked share of M7 tracks from about 8.2% to 9.3%, and shrinks the pin window between strap pairs from 17.97 to 7.94 um, so the 864 requester pins need about 227 um of the south edge instead of 201 um.
The figures depend on the mesh pitch that the check picks (a tenth of the widest via): at a finer pitch the same grid read 10.14 and 14.35 mV, which the check's own note on open straps at via arrays may explain but we have not shown.
Routability, the partition's drop with the doubled landing points and DRC of this grid are not yet checked.

Hold buffers in the spine
-------------------------

A rebuild of the top with the adopted changes reached detailed routing with 320 violations after eight passes, now none at the die edges: 212 shorts, 185 of them on M3, between x = 300 and 400 um at the spine centre on the return crossbar's nets.
That rebuild carried 4,191 hold buffers (R09: 967), 3,620 of them between x = 300 and 400 um, and 3,472 of them came from the hold repair after the clock tree, which in R09 had undone its own work and kept one buffer.
With hold left out of that repair, the repair at global route met a scan link it could not mend (``g_port[2].u_port/rsp_data[66]$_DFF_P_/SI``, -108.7 ps) and undid all its hold buffers, so that is no fix either.
The hold buffers follow from the clock tree: at the slow corner after the tree the top's registers sit at about 820 ps and the partitions' clock pins at about 370 ps, so every path out of a partition into the top's registers needs delay.
Balancing the partitions' clock pins against the top's registers is therefore the next change, for hold, for the spine's congestion and for the skew across the hierarchy.
