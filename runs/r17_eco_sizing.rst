R17: sizing and the span of the clock arrivals in the ECO after routing
=======================================================================

R16's top missed setup at sign-off by 13.2 ps at two scan inputs wired straight into partition 5, and its flat
skew across the hierarchy was 107.0 ps, over the 100 ps limit. Both rested on the ECO stage after routing, which
could only change cells' Vt and which weighed the partitions' clock trades by their squared distances from a
target alone. This run changes that stage (``flow/ris_top/eco.tcl``) and runs it again on R16's routed
database, in the working build, with eight threads; synthesis, placement,
tree and routing are R16's, and the partition is R06's and R11's.

What held the two misses
------------------------

- ``scan_in[123]`` reaches partition 5 through ``place16663``, a BUFx3 at SLVT driving 22.7 fF over about 90 um,
  with 91 ps of transition at its output and 97 ps at the partition pin. The Vt repair had nothing left to take.
- The setup margin of the Vt repair was given in ns where the stage works in ps (``TOP_ECO_SETUP_MARGIN`` of 10
  read as 0.01 ps), so the repair took only failing paths and left no margin for the step to sign-off.
- Above partition 1, the chain of delay buffers also drives ``delaybuf_107_core_clk``, a chain to 62 top
  registers. The trades took only buffers whose branch fed partitions alone, so partition 1 had no candidate and
  stayed at 751.3 ps, 19.4 ps over its target, while the others were brought to it. Taking
  ``delaybuf_118_core_clk`` from RVT to SLVT alone brought partition 1 to 737.5 ps in a probe on the swaps of a trial plan.
- The sum of squared errors does not see the limit: it binds the span from the earliest to the latest register.

What changed
------------

- Sizing: after the second Vt repair, each path still under the margin takes, at one of its data cells, another
  drive strength of the same function and flavour, the one that most raises the endpoint's slack, as long as hold,
  the worst setup slack and the total negative slack keep their floors. The paths' cells are read before any trial
  swap, since a timing update frees the paths found (an earlier draft aborted in ``get_property``).
- The apply session swaps each sized cell to its new size in the flavour that was routed, legalises it with every
  other cell fixed, removes the wires of its nets and routes them with the detailed router's iterations 0 and 1
  (``-droute_end_iter 1``), which keep every other wire, within the global routes that
  the database holds. The Vt swaps follow.
- The trades above the partitions may take a buffer whose branch also clocks up to 64 top registers, and weigh
  each trade by the squared errors plus ten times the square of the span over the limit less the margin (92 ps),
  with the top registers below the candidates read at each trial. Hold may not fall below what the trades have
  reached, up to the 5 ps margin.
- The setup margin is read in ps.

The plan, line by line
----------------------

.. code-block:: text

   step                               setup (ps)  hold (ps)  TNS (ps)
   routed database, extracted           -107.8      -3.0     -2571.3
   after the Vt repair                   -15.1      -3.0       -32.4
   after the partition clock trades       -6.2      +1.8        -6.2
   after the second Vt repair             -6.2      +1.8        -6.2
   after the sizing (re-extracted)        +7.1      +1.8         0.0

   sized:   place16663  BUFx3 -> BUFx12f   (scan_in[123] into u_bank5/scan_in[3], to +16.7 ps)
            place16680  BUFx3 -> BUFx12f   (scan_in[132] into u_bank5/scan_in[12], to +16.4 ps)
            wire12013   BUFx16f -> BUFx12f (u_bank1/scan_in[11], to +7.1 ps: the smaller input eases its driver)
   swaps written: 425 (R16: 353); top core_clk registers 731.3 to 771.9 ps
   partition medians (ps): 735.6 738.2 735.7 736.9 743.3 737.8 735.3 746.0 (R16: 732.0 751.3 730.1 733.5
                           743.3 731.9 735.3 746.0); span 1.7 ps over 92 ps, against 29.9 ps before the trades

The legaliser moved none of the three cells (each had room to its right). The router's pass rerouted their six
nets and kept the rest: total wire length 720,254 um against 720,252 um before, vias 303,739 against 303,695.

The router's markers
--------------------

On the reloaded database the router reads about 460 markers that the flow's own routing ended without, all
``Metal Spacing`` on M1 (171) and M2 (290), between clock nets, which carry the tree's double-spacing rule, and
the rails or their own drivers' pins. They appear on a plain reload with no change as well (461 after the first
pass), and further passes only moved them about (505, then 461 in a first trial with 30 passes allowed, stopped
after its second pass). The new check ``top-eco-markers`` (``scripts/eco_markers.py``) runs the same pass on the
routed database as it came and fails on any marker that the ECO adds or that touches a rerouted net; it fails on
the bad input in ``tests/cases/eco_markers``. Sign-off's routing rules, DRC and LVS read the layout itself.

.. code-block:: text

   top-eco-markers: 461 markers after the ECO, 461 on the plain reload, 6 nets routed again, 0 failures

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF OPEN ris_top (not signed off): 27 passed; open: power, ir
   PASS  slack        45 of 45 items passed      setup +8.2 ps (func SS), hold +1.8 ps (func FF); R16: -13.2 and +3.1
   PASS  routing      5 of 5 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed         the deck on 398 of the die's 1,988 windows
   OPEN  power, ir    power.macro_mw: fakeram_256x128 must be a macro of the layout (the tool: rows)
   cell area 2,458.16 um2 (R16: 2,457.87), wire length 720,248 um

The sign-off command's own routing note agrees with the markers above: it holds the clock nets to the LEF's
spacing, and the router's markers are those of the nets' double-spacing rule. The own checks' bad-input cases all
fail as listed (``make own-checks-cases``), and so does the new marker check's.

.. code-block:: text

   flat timing (both final netlists and their SPEF)   R16                  R17
   core_clk skew, SS                                  107.0 ps (fail)      93.7 ps (681.6 to 775.3)
   core_clk skew, FF                                   89.8 ps              89.9 ps
   func SS setup                                       -9.5 ps at 4         -3.2 ps at 1: u_bank5 scan chain
                                                                            (beat[173]) out to scan_out[132]
   func and capture SS hold                           -13.6 ps             -13.9 ps at scan_in[194] into
                                                                            u_ingest/ingest_data[9]/SI
   shift SS hold                                      -11.0 ps              -9.2 ps, the same port
   FF, every mode                                      pass                 pass

   idle over full load, top                           14.29%               14.25%
   gating share, top                                  97.84%               97.84%
   top drop (own check)                               1.585% / 1.592%      1.585% / 1.592%
   SLVT share, top                                    1.6% (304)           1.8% (353 of 19,376)
   scan shift simulation                              8 chains             8 chains shift; the broken-chain case fails
   floorplan and layout check                         pass                 pass

The flat hold miss is the input budget's, as R16 records: flat, the mean clock arrival that the budget follows
is taken over the partitions' registers too. The flat setup miss is a partition's scan chain timed in functional
mode out to a port, with partition 5's clock at 737.8 ps against 731.9 ps in R16.

What is still open
------------------

- ``make signoff`` from a clean checkout was not run with this flow; R15 is the last such run (the R14 flow).
- Power and IR drop in the sign-off command (the ``tool:`` rows, tried again here with signoff 1.6d).
- Flat timing at SS, listed in ``signoff/pending``.
