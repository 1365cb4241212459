R18: port margins in the ECO after routing
==========================================

R17's top passed every timing check at sign-off, but the project's flat timing of both final netlists missed at
the slow corner: setup by 3.2 ps at ``scan_out[132]`` (from partition 5's scan chain, timed in functional mode)
and hold by 13.9 ps at ``scan_in[194]`` into ``u_ingest/ingest_data[9]/SI`` (9.2 ps in shift mode). This run
changes the ECO stage after routing (``flow/ris_top/eco.tcl``, commit ``17ea826``) and runs it again on R16's
routed database, in the working build, with eight threads; synthesis, placement, tree and routing are R16's, and
the partition is R06's and R11's.

What held the two misses
------------------------

Both the sign-off SDC and the flat run count the port budgets from the register nearest the mean clock arrival
(``at_mean_arrival``). At the top the partitions are blocks, and the mean is taken over the top's registers
alone (1,760 flops); in R17 it chose ``g_arbiter[3].u_arbiter/ahead[6]``, behind a long chain of delay buffers,
whose early and late arrivals at SS are 658.0 and 759.0 ps. Read flat, the partitions' 42,912 flops come into the
mean, and another register gives the reference. The same layouts then read:

.. code-block:: text

   path                                           sign-off (top)   flat     offset
   u_bank5 scan_out[12] to scan_out[132], setup       +13.1 ps     -3.2 ps   16.3 ps
   scan_in[194] to u_ingest/ingest_data[9]/SI, hold    +9.2 ps    -13.9 ps   23.1 ps

At FF both readings passed. The ECO repaired only to its general margins (10 ps setup, 5 ps hold) and so left
these port paths between the two readings.

What changed
------------

- Paths to output ports join the Vt repair and the sizing under a margin of their own,
  ``TOP_ECO_PORT_SETUP_MARGIN`` = 30 ps.
- A new step after the sizing: a path from an input port under ``TOP_ECO_PORT_HOLD_MARGIN`` = 30 ps at the slow
  corner takes a slower cell in place of the first data cell after the port, a smaller drive of the same function
  or the same cell in a slower flavour, as long as the setup slack through the cell keeps the port margin (or where
  it stood), the slew of the driver and its loads stays within the slew target and no capacitance limit is newly
  broken. A first draft read the hold at every corner and slowed 133 cells, most on FF hold that both readings
  pass, and a draft without the drive bound took BUFx2 hold buffers to BUFx24; both were dropped before the run.
- Each path's endpoint and cells are read as soon as it is found: the second search for port paths freed the paths
  of the first, and the first draft stopped in ``get_property`` (signal 11).
- The ECO stage reruns when the flow configuration changes.

The plan
--------

.. code-block:: text

   step                               setup (ps)  hold (ps)  TNS (ps)
   routed database, extracted           -107.8      -3.0     -2571.3
   after the Vt repair                   -15.1      -3.0       -32.4   (372 cells, R17: 337)
   after the partition clock trades       -6.2      +1.8        -6.2   (as R17)
   after the second Vt repair             -6.2      +1.8        -6.2
   after the sizing and port hold         +7.1      +1.8         0.0

   sized:   place16663  BUFx3 -> BUFx12f    (u_bank5/scan_in[3], +16.7 ps)
            place16680  BUFx3 -> BUFx12f    (u_bank5/scan_in[12], +16.4 ps)
            wire12013   BUFx16f -> BUFx12f  (u_bank1/scan_in[11], +7.1 ps)
            wire3071    BUFx16f -> BUFx6f   (scan_out[124], +20.4 ps)
   slowed:  u_ingest/wire17240  BUFx12 -> BUFx4 at RVT  (scan_in[194], hold 8.8 -> 31.5 ps at SS)
   output ports under 30 ps of setup after the plan: scan_out[124] alone, at 20.4 ps
   swaps written: 461 (R17: 425)

The apply session swapped the five resized cells (none moved in legalisation), routed their 10 nets again in the
router's iterations 0 and 1, and made the Vt swaps. ``top-eco-markers``: 461 markers after the ECO, 461 on the
plain reload, 10 nets routed again, 0 failures.

Sign-off and own checks
-----------------------

``signoff run signoff/ris_top.toml --record`` ended in SIGNOFF OPEN: 27 passed, open on power and IR drop, where
the command stops on the locked SRAM power entry at the top (the ``tool:`` rows, tried again in this run with
signoff 1.6d, same message).

.. code-block:: text

   setup  func SS  +8.2 ps   scan_in[35] to u_bank1/scan_in[11]
   output setup    +19.3 ps  u_bank5/scan_out[4] to scan_out[124]
   hold   func SS  +24.7 ps, TT +16.5 ps, FF +1.8 ps
   cell area 2,457.85 um2, wire 720,247 um; DRC pass in 398 of 1,988 windows (3,290 s)

``make own-checks`` passed every check:

.. code-block:: text

   mode     corner  setup ps  path            hold ps  path            skew   verdict
   capture  FF       5627.2   top-partition      0.1   top-partition   89.9   PASS
   capture  SS       5437.5   partition-top      9.2   top-top         93.7   PASS
   func     FF        184.5   top-top            0.1   top-partition   89.9   PASS
   func     SS          5.6   partition-top      9.2   top-top         93.7   PASS
   shift    FF       5629.9   top-partition      0.1   top-partition   89.9   PASS
   shift    SS       5431.8   partition-top     13.8   top-top         93.7   PASS

   reset simulations (RTL and netlist) pass; idle over full 14.25% (top), 9.75% (partition);
   gating 97.84% (top), 99.37% (partition); top drop 1.585% VDD, 1.592% VSS; partition drop 0.361% and 0.394%

After the finish: all 8 top chains shift in the scan simulation and the broken-chain case fails; the floorplan
check is clean; the audit counts 375 SLVT cells of 19,376 logic cells (1.9%) and none off the list.

Weak points
-----------

- Flat hold at FF is +0.1 ps, from ``g_bank_reset[3].u_pipe/rst_n_out`` into partition 3's ``write_pipe[5]``
  (as in R17); sign-off reads that path through the partition's view with more slack.
- The port margins rest on the offsets that R17 measured; the reference register that the flat run chooses is not
  computed in the ECO session, so a layout whose arrivals spread differently needs the offsets read again.
- ``scan_out[124]`` stays under the port setup margin (20.4 ps in the plan, +5.6 ps flat).
