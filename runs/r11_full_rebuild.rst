R11: the first full make signoff
================================

``make -j2 signoff`` ran once from a clean clone of commit ``4cef9f5``, with a copy of the reference documents beside it, from 17:23 to 20:33.
It rebuilt both levels to GDS, ran the sign-off command on each and then the project's own checks.
The top's flow ran beside the partition's sign-off.
The power-ratio and drop checks did not run in it, because the rule that builds their activity bench wrote into a folder that a clean checkout lacks.
That was fixed in ``b25c8ca`` and those checks, with their bad-input cases, were run afterwards in the same clone on the same final views.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - partition, synthesis to GDS and views
     - 35 min
     - netlist and DEF the same as run R06
   * - partition, ``signoff run``
     - 10 min
     - SIGNOFF PASS
   * - top, synthesis to GDS
     - about 1 h 50 min, of which detailed routing 1 h 16 min
     - 403 router markers after eight passes
   * - top, ``signoff run``
     - 38 min, set by DRC
     - SIGNOFF FAIL
   * - own checks
     - 8 min
     - see below

Partition
---------

The reset guard on the plane assertion adds no gate, so the partition's final netlist and DEF came out the same as those of R06, and its sign-off passed with the same figures (setup +25.6 ps, hold +12.6 ps).

Top
---

The second pass carried the changes found in R10: scan_mode buffered despite its case analysis, clock leaves split after the tree, layer assignment by resistance and a last slew repair at global route, the M6 blockage clear of the die edge, a cut pitch on the grid's M2 to M7 vias and the halved halo of the grid around the partitions.

.. code-block:: text

   Split 11 long clock leaves into 15 groups
   [INFO RSZ-0032] Inserted 3472 hold buffers.          (after the tree)
   Global route, after slew repair
   worst slack max -29.4
   worst slack min 19.2
   [INFO RSZ-0032] Inserted 734 hold buffers.           (global route)
   detailed routing: 13827 5641 5486 1541 1040 773 618 523 403

.. list-table::
   :header-rows: 1

   * - check
     - R09
     - R11
   * - setup, func, SS
     - -276.5 ps, 73 endpoints
     - -43.3 ps, 29 endpoints (586 ps in all), worst ``s_axis_tlast`` to ``u_ingest/stripe_pointer[2]``
   * - hold
     - +1.6 ps
     - +11.1 ps
   * - clock-pin slew at TT
     - 302.6 ps at 28 pins
     - 24.6 ps, passes
   * - port skew, SS
     - 56.6 ps
     - 59.5 ps (limit 47.3 ps)
   * - electrical slew
     - 2.28 ns at 40 pins
     - 0.349 ns at 20 pins (limit 0.32 ns)
   * - router markers
     - 93, at the edge pins
     - 391, at the spine centre
   * - DRC
     - 13,300 (V6 spacing in the grid)
     - 10 in the sampled windows, at the spine centre
   * - LVS shorts
     - 2
     - 16, one of them VDD to VSS
   * - gate-level simulation
     - fails before reset
     - passes from every start
   * - levels
     - passes with R06
     - passes with this run's partition

The edge-pin markers and the grid's V6 spacing are gone.
Of the 391 markers, 171 are M3 shorts between signal wires and the supply via stacks between x = 300 and 400 um, where 3,620 of the 4,206 hold buffers stand (R10).
Power and IR stop on the locked SRAM power entry as before, with signoff 1.6d.
The ``record`` check failed only because runs/signoff.csv still held R09's figures, which a recording run then replaced.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - FAIL: func SS setup -99.5 ps at 89 endpoints, hold -25.6 ps (SS) and -15.1 ps (FF, 290 endpoints) between top registers, core_clk skew 225.6 ps at SS against 100 ps
   * - four-state reset simulation, RTL and final netlists
     - PASS
   * - gating share
     - PASS, 99.37% partition, 97.84% top
   * - scan shift, both levels
     - PASS, all chains flushed; the swapped-link cases fail as they must
   * - cell audit
     - no off-list cell in either final netlist
   * - layout checks of both final databases
     - PASS
   * - power ratio, top drop, partition drop
     - see the rerun below

In shift mode flat timing still counts most clock pins as unclocked, because OpenSTA passes no edge through a clock gate whose test enable is held at 1.

The checks that the missing folder had stopped ran afterwards in the same clone, on the same final views, at commit ``b25c8ca``:

.. code-block:: text

   level      parasitics    idle (mW)    full (mW)    ratio
   ris_bank   spef              0.678        6.950    9.75%
   ris_top    spef              3.174       16.005   19.83%
   net   feeds    sinks   load (mW)  worst drop (mV)     drop   limit  worst sink
   VDD      48   133539     243.341           32.193   4.599%   2.00%  place12043 (346.52, 116.37)
   VSS      48   133539     243.341           32.337   4.620%   2.00%  FILLER_1_6436 (347.57, 116.64)
   net  position   worst drop (mV)     drop   limit  worst sink
   VDD  u_bank0              3.225   0.461%   1.00%  u_vfilter/_14431_ (88.56, 96.93)
   VSS  u_bank1              3.494   0.499%   1.00%  u_vfilter/_16294_ (81.62, 101.52)

The partition's drop, fed only at the top's landing vias, passes at every position.
The top's idle-to-full ratio and its grid's drop fail. With the halo fixed, no rail is left unfed, and the drop now comes from the grid itself, as run R10's grid study found.
The bad-input cases of every own check were run in the same session and failed as they must.

Next
----

The next run balances the partitions' clock pins against the top's registers, which should remove most of the 4,206 hold buffers, the spine's congestion with its router, DRC and LVS markers, and much of the skew across the hierarchy.
It also takes the grid of run R10 for the top's drop.
