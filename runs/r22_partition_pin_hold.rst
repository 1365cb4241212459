R22: hold margin on the paths into the partitions
=================================================

In R18 and R20 the top's worst hold path at FF was the core reset into partition 3: +1.8 ps at sign-off, which
reads the partition through its timing view, and +0.1 ps in flat timing of both netlists. The view reads that
path 1.7 ps better than the flat netlist does, so the ECO after routing left the path with no margin for the
view's error. This run adds a step to the ECO stage (``flow/ris_top/eco.tcl``, commit ``f0ecde8``): a path into
a partition pin under ``TOP_ECO_PARTITION_HOLD_MARGIN`` = 8 ps of hold at the fast corner takes a slower data
cell, nearest the pin first, as the port hold step does. It ran on R20's routed database, in R20's build folder,
stage by stage: the ECO and finish, the marker check, the scan simulation, floorplan check and audit, the
partition's and the top's ``signoff run``, and the own checks.

The path
--------

.. code-block:: text

   g_bank_reset[3].u_pipe/rst_n_out$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)   30.7 ps
   g_bank_reset[3].u_pipe/_1_/Y (INVx3_ASAP7_75t_L)                    4.8 ps
   u_bank3/rst_n                                                       hold 1.8 ps at FF, setup 147.9 ps at SS

Trials on R20's final database, one cell changed at a time, read this hold at FF:

.. code-block:: text

   inverter    INVx3 R  +3.4    INVx2 L  +2.6    INVx2 R  +4.4    INVx1 L  +6.4    INVx1 R  +8.5 (setup +128.0)
   flip-flop   SDFHx4 R +8.3    SDFHx3 L +14.8   SDFHx3 R +23.5

A first draft of the step also tried the launching flip-flop's R twin. After that swap and its undoing, the
session read the worst setup slack as -1,684 ps, although a session with the swap alone read it unchanged, so
the step leaves flip-flops as they are.

The ECO's plan
--------------

The plan is R18's line for line up to the new step, which then takes one cell:

.. code-block:: text

     g_bank_reset[3].u_pipe/rst_n_out$_DFF_P_/QN to u_bank3/rst_n: g_bank_reset\[3\].u_pipe/_1_ INVx3_ASAP7_75t_L -> INVx1_ASAP7_75t_R, hold 1.8 -> 8.5 ps
     scan_in[181] to u_bank7/scan_in[13]: hold 6.8 ps, no slower data cell keeps setup and slew
     scan_in[168] to u_bank7/scan_in[0]: hold 7.2 ps, no slower data cell keeps setup and slew
     scan_in[177] to u_bank7/scan_in[9]: hold 7.9 ps, no slower data cell keeps setup and slew
   ECO partition hold round 2: 3 paths, 0 cells slowed, setup 7.1 ps, hold 6.8 ps
   ECO: 462 swaps written

The three scan inputs into partition 7 keep 6.8 to 7.9 ps, because their first cells carry the worst setup paths
of the top in functional mode. The apply session routed 12 nets again (R18: 10), and the marker check read 461
markers after the ECO and 461 on the plain reload, with no failure. All eight chains shift, the broken-chain case
fails, the floorplan check passes, and the audit counts 375 SLVT cells of 19,376 (1.9%) and none off the list.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R18 and R20
     - R22
   * - sign-off setup, SS
     - +8.2 ps
     - +8.2 ps
   * - sign-off hold, FF
     - +1.8 ps (reset into partition 3)
     - +6.6 ps (``scan_in[181]`` into partition 7)
   * - flat timing, hold at FF
     - +0.1 ps
     - +5.5 ps (partition 5's read data into port 2)
   * - flat timing, setup and hold at SS
     - +5.6 ps, +9.2 ps
     - +5.6 ps, +9.2 ps
   * - skew across the hierarchy, SS and FF
     - 93.7 ps, 89.9 ps
     - 93.7 ps, 89.9 ps
   * - cell area
     - 2,457.85 um2
     - 2,457.8 um2
   * - idle over full load, top
     - 14.25%
     - 14.25%
   * - static drop of the top, VDD and VSS
     - 1.585%, 1.592%
     - 1.585%, 1.592%

The partition's ``signoff run`` ended in SIGNOFF PASS again (13:42 to 13:56). The top's ``signoff run`` (14:40 to
15:17, DRC 2,214 s) ended in SIGNOFF OPEN on the power and IR ``tool:`` rows alone, with 28 checks passed. A second
run with ``--record`` (15:27 to 16:06, the same verdict) wrote the figures to ``runs/signoff.csv``, where only the
hold slack (0.006648 ns) and the cell area (2,457.82 um2) changed. Every own check passes, and every bad-input case
fails as it should. Lines from the flat timing:

.. code-block:: text

   func     SS   spef              5.6      0 partition-top               9.2      0 top-top                   93.7
   func     FF   spef            184.5      0 top-top                     5.5      0 partition-top             89.9
   worst hold path: u_bank5/u_read_port/read_data[10]$_DFFE_PP_/QN to g_port[2].u_port/rsp_data[10]$_DFF_P_/D, 5.541290 ps

How it was run, and what was not
--------------------------------

The run first started as ``make -j2 signoff`` on R20's build folder. The changed flow configuration made the top's
floorplan step run again, since ORFS's floorplan depends on it, and the whole top would have been rebuilt. That
make was stopped during global routing, before any routed database was written. Placement and the clock tree
were rebuilt by then, and the routed database of R20, from which the ECO starts, was kept. The stages after it
then ran one by one. A clean ``make signoff`` rebuilds the top from its floorplan with this configuration, as R20
did with the previous one; that rebuild has not been run with this commit.

``make -o top-build handoff`` then wrote the hand-off from the same build in 67 s, with the build targets left out
because the rebuilt placement is newer than the routed database that the ECO used. The view sessions read
11.7 and 15.5 ps (slow), 208.8 and 4.4 ps (fast) and 147.5 and 12.1 ps (typical) of setup and hold, on the flow's
extraction.
