R16: partition views with check tables over the input transition, and the top rebuilt on them
=============================================================================================

Flat timing of R14 missed setup by 16.2 ps on paths into partitions 3 and 7 that sign-off passed at +29.2 ps on
the partition's timing view. This run finds the cause in the views, changes how they are written (commit
``d13ba48``), re-times R14's routed top on the new views, and rebuilds the top from synthesis on them in the
working build, with eight threads, on the partition of R06 and R11 (its netlist, layout and sign-off unchanged).

What the scalar views left out
------------------------------

Two things, each measured in a session of its own on the routed partition at the slow corner:

- ``write_timing_model`` leaves the derates out: the slow view written with the SDC's derates and one written
  from a copy without them are the same file, arc for arc. Read with the derates, the worst slack through
  ``ingest_data[70]`` is 22.3 ps lower for setup and 21.7 ps lower for hold.
- It gives each input one scalar constraint, timed at the transition of the session's port driver (BUFx4, 15.7 ps).
  At the top, 1,469 of the 1,816 partition input pins see more than 80 ps at SS on R14's layout, 1,024 more than
  120 ps, and the slowest scan inputs 331 ps. On the worst path the partition's first buffer then takes 78.4 ps
  flat against 29.9 ps in the view session.

The views' check arcs are now tables over the constrained pin's transition (5 to 640 ps), with the derates in
them (``flow/common/view_checks.tcl``), and the views are written with no driver on any port. The step checks that
write_timing_model's scalar plus the session's plain slack is one constant for all 450 setup arcs and one for all
450 hold arcs, so each entry rests on the same conditions as the scalar it replaces.

.. code-block:: text

   largest constraint (ps) at an input transition of   5       20      80      320
   slow     setup                                   372.71  378.50  397.00  433.49   (rst_n)
            hold                                    194.38  190.62  178.95  163.69   (scan_en)
   fast     setup                                   208.01  213.09  225.49  249.93
            hold                                    116.13  112.22  101.85   92.79

R14's routed top, timed again
-----------------------------

.. code-block:: text

   worst path through u_bank3/ingest_data[70], func SS      setup slack
   scalar views (R14)                                            +29.2 ps
   scalar views with the derates added (interim)                  +6.9 ps
   tabulated views                                               -20.0 ps
   flat timing, both netlists and their SPEF                     -16.2 ps

   sign-off, slack only, tabulated views: setup -35.3 ps at func SS, 32 of 5,376 endpoints, 383 ps in all,
   worst scan_in[121] into u_bank5/scan_in[1] (a port wired straight to a partition, 287 ps of transition);
   hold +6.4 ps as before

The ECO stage's plan alone on R14's routed database with the tabulated views started at -65.4 ps on its own
extraction and ended at -3.1 ps (347 swaps), on ``scan_out[124]`` from ``u_bank5/scan_out[4]``.

The tabulated views read about 4 ps worse than flat timing on the worst path: they take the partition's clock
as ideal at its pin, where the top delivers it at about 27 ps, and leave the partition's own pin wires as a
transition at the pin.

Flat timing in shift mode
-------------------------

OpenSTA passes no rising edge through an ICG cell whose SE pin is held at 1, as ``scan_en`` holds every gate's
SE in shift mode, so flat timing read no clock at 44,338 of 44,638 core_clk register pins there. The script now
makes the held ENA and SE pins of the clock gates don't-care (228 pins in shift mode, none in func and capture),
and on R14's netlists every register is clocked: shift mode at FF passes (hold +6.4 ps, skew 90.6 ps), and at
SS misses hold by 8.2 ps at ``scan_in[194]``, the input port that misses in func mode.

A trial that was not kept
-------------------------

The flat hold miss at ``scan_in[194]`` comes from the port's budget: read flat, the mean clock arrival is taken
over the partitions' registers too, and its reference register at SS came 24 ps earlier in the early analysis
than the one the top's own registers give. The top's flow SDC was given a hold budget 25 ps before the mean on
every core_clk input; the tree stage then inserted 2,510 hold buffers, against 1,705 without it, for two flat
endpoints, and the run was stopped at global routing and the change taken back.

The top rebuilt on the tabulated views
--------------------------------------

.. code-block:: text

   stage                      R14 (scalar views)          R16 (tabulated views)
   tree, after repair         setup -121.1 ps, 2 hold     setup -135.4 ps, 1,705 hold buffers
                              buffers
   global route, after repair setup -31.1, hold +18.5     setup -48.4, hold +8.3
   worst path at global route g_port[0] clock-gate enable from u_bank7/plane_busy[2], -62.7 ps

The hold buffers are the tables' doing: the hold constraint at a partition input rose by about 12 ps at FF with
the derates, and the flow repairs to a 20 ps margin. The worst setup paths are those of R13 and R14, from the east
partitions' ``plane_busy`` outputs through the arbiters into the ports' clock-gate enables, whose view arcs are
delay arcs and did not change.

Detailed routing, ECO and finish
--------------------------------

.. code-block:: text

   markers after each pass: 10189 3582 2924 545 168 46 32 23 22 22 20 19 19 1 1 1 0   (1 h 14 min on 8 threads)

   ECO plan, on its own extraction
   Routed database, extracted: setup -107.8 ps, 2,571.3 ps in all; hold -3.0 ps
   50 drivers over 224 ps of slew made faster
   267 data cells made faster on setup paths: setup -15.1 ps, 32.4 ps in all
   12 clock buffers above the latest top registers: 791.3 -> 771.9 ps
   partition register medians 747.9 751.2 739.2 752.0 769.4 731.9 744.6 770.8 ps, target 731.9 ps
                           -> 732.0 751.3 730.1 733.5 743.3 731.9 735.3 746.0 ps (17 swaps)
   after the clock trades: setup -11.6 ps, 21.9 ps in all; hold +3.1 ps
   353 swaps in all; worst scan_in[123] into u_bank5/scan_in[3]

The routed database started 69 ps worse than R14's (-107.8 against -38.4 ps on the ECO's extraction), on the
paths of R14 from the east partitions' ``plane_busy`` outputs into the ports' clock-gate enables, whose view
arcs did not change: the tree stage's 1,705 hold buffers, most of them later taken out again (729 remain, 736
in R14), placed the spine differently. The ECO closed all of those. The top has 19,376 logic cells, 304 of them
SLVT (1.6%), none off the list. All eight chains shift in the gate-level simulation, and the case with two links
swapped fails.

Sign-off
--------

``signoff run signoff/ris_top.toml -j 8 --record``, 32 minutes, set by DRC:

.. code-block:: text

   SIGNOFF FAIL ris_top (not signed off): 26 passed; failed: slack; open: power, ir
   fail setup/func/SS: -0.013214 ns, scan_in[123] to u_bank5/scan_in[3]; 2 of 5376 endpoints miss, by 0.0192 ns in all
   (the other: scan_in[132] into u_bank5/scan_in[12], -6.0 ps)
   figures: setup_slack_ns=-0.013214 hold_slack_ns=0.003078 cell_area_um2=2457.9 wire_length_um=7.2025e+05
   PASS drc (398 of 1988 windows), lvs, routing, electrical, clocks, corners, parasitics, sdc, constrained, exceptions
   OPEN power, ir: power.macro_mw stops the command as in R09 to R14 (signoff 1.6d, tried again here)

Both misses are scan inputs wired from the spine's edge into partition 5, timed in functional mode at the port's
budget of 40% of the period. The input ``scan_in[123]`` reaches the partition over 23 fF of wire behind a BUFx3
and a BUFx4f, both SLVT after the ECO, at 97 ps of transition.

Own checks
----------

.. code-block:: text

   flat timing   mode/corner  setup ps (viol)   hold ps (viol)   core_clk skew  verdict
                 func SS       -9.5 (4)          -13.6 (1)        107.0          FAIL
                 func FF      +186.1            +1.4               89.8          PASS
                 capture SS  +5422.3            -13.6 (1)        107.0          FAIL
                 shift SS    +5420.3            -11.0 (1)        107.0          FAIL
                 shift FF    +5629.7             +1.4              89.8          PASS
   worst setup u_bank1/u_ingest/beat[120] to scan_out[28]; worst hold scan_in[194] to u_ingest/ingest_data[9]/SI
   core_clk late arrivals at SS 676.2 to 783.2 ps over all 44,638 register clock pins
   reset simulations (RTL and final netlist)   PASS
   flops behind clock gates                     97.84% top, 99.37% partition
   idle over full load                          14.29% top (2.249 of 15.738 mW), 9.75% partition
   top static drop                              1.585% VDD, 1.592% VSS (TOP IR PASS)
   partition drop at the landing vias           0.361% VDD, 0.394% VSS, worst of eight positions (PARTITION IR PASS)
   bad-input cases (make own-checks-cases)      each failed with the FAIL lines that it lists

Skew across the hierarchy is over its limit at SS for the first time since R13: late arrivals spread from 676.2
to 783.2 ps, where the ECO's own reading put the top's latest registers at 771.9 ps and every partition's median
within 20 ps of its 731.9 ps target. Traced flat at SS after the sign-off run, the two ends are partition 2's
plane writer at 676.2 ps (partition 2's median 728.6 ps) and partition 1's line buffer at 783.2 ps (its median
752.1 ps); each partition spreads about 84 ps around its median, so the medians must stay within about 16 ps of
each other. Partition 1 stayed at 751.3 ps on the ECO's reading (751.2 ps before its chain trades), 20 ps above
the target that the other seven met within 11 ps.

.. code-block:: text

   late arrival at SS (ps)   min     median   max
   top registers             731.3   761.3    771.9
   u_bank0                   677.8   730.2    761.3
   u_bank1                   699.7   752.1    783.2
   u_bank2                   676.2   728.6    759.8
   u_bank3                   679.2   731.6    762.8
   u_bank4                   689.1   741.5    772.7
   u_bank5                   679.9   732.3    763.5
   u_bank6                   682.1   734.5    765.6
   u_bank7                   691.7   744.1    775.3

What follows
------------

- The two setup misses: a sizing step for the drivers of the nets that run straight from ports to partitions, or
  their buffers placed along the wire in the flow, since the ECO changes only Vt.
- Skew across the hierarchy: partition 1's clock pin needs about 20 ps earlier than its chain's Vt trades gave;
  the ECO's chain trades aim every partition at one median target and do not bound the spread across the hierarchy.
- The functional-mode budgets of the scan ports: in functional mode those ports carry no data, and only shift mode
  times them for real.
