Rauma-RIS integration notes
===========================

``ris_top`` is a hard block of 700.218 by 277.830 um on ASAP7, and the chip carries four of them.
These notes give what chip integration needs beyond the interface specification: the files, the outline and pins, power, clocks, timing and test.
Figures come from run R22, which runs R24 and R25 rebuilt byte for byte from a clean checkout, unless another run is named.

Hand-off files
--------------

We build the hand-off with ``make handoff`` after ``make signoff``.
It writes one folder for each level under ``build/handoff``, with a list of SHA-256 checksums.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the final layout, the partitions and SRAMs merged into the top's
   * - ``LEVEL.v``
     - the final netlist, with scan and the ECO after routing
   * - ``LEVEL.spef``
     - the flow's extraction of the final layout, with the kit's one RC corner
   * - ``LEVEL.lef``
     - the abstract, with every layer of the block obstructed
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views, one corner a session
   * - ``LEVEL_slow_checks.rpt``, ``LEVEL_typical_checks.rpt``, ``LEVEL_fast_checks.rpt``
     - each view's setup and hold tables over the input transition, largest first
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - the sign-off constraints of each mode
   * - ``LEVEL_scan_chains.rpt``
     - chain order, length and inversions
   * - ``LEVEL_audit.txt``
     - the cell-list and SLVT audit of the final netlist
   * - ``LEVEL_power.txt``
     - idle and full-load standard-cell power at TT, with their ratio

The SDCs count the port budgets from the register nearest the mean clock arrival, with ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl`` of the sign-off installation, and they source that file.

Outline and pins
----------------

The die and the core are the same rectangle, because the partitions reach the block's edges.
Signals use M1 to M7 and the power mesh uses M7 to M9, so no chip wire can cross the block.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - south
     - M7
     - requester ports (``req_*``, ``rsp_*``), centred in port order
   * - north
     - M7
     - ingest (``s_axis_*``) and APB (``apb_*``), centred
   * - west
     - M4 and M6
     - ``core_clk``, ``apb_clk``, both resets, ``scan_en`` and ``scan_mode`` at y = 140.1 to 141.2 um, and 104 scan chains
   * - east
     - M4 and M6
     - 96 scan chains

Pins stand on a 0.192 um pitch, and the LEF gives each chain's side.

Power
-----

``VDD`` and ``VSS`` are the block's M9 straps, which run the full height of the die.
The chip's bumps must feed them as the drop analysis assumed: one bump of each rail every 43.2 um along the die (``VSS`` from x = 10.8 um and ``VDD`` from x = 35.6 um), in three rows centred at y = 52.5, 138.9 and 225.3 um, each bump a 16 um square over a strap of its rail.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - static drop of the top
     - 1.585% on ``VDD``, 1.592% on ``VSS``
     - own check ``top-ir``
   * - static drop of a partition, fed at the top's landing vias
     - 0.361% on ``VDD``, 0.394% on ``VSS``, worst of eight positions
     - own check ``partition-ir``
   * - standard-cell power of the top at TT
     - 15.7 mW under the workload, 2.24 mW idle (14.25%)
     - own check ``power-ratio``
   * - standard-cell power of partition 0 at TT
     - 6.95 mW under the workload, 0.68 mW idle (9.75%)
     - own check ``power-ratio``
   * - SRAM power
     - 3 mW for each of the 32 SRAMs
     - the specification's figure

The two drops add to under 2.0% of the 3% that the specification allows for each rail.
The sign-off command does not yet measure power and drop at the top (see ``signoff/pending``).

Clocks and resets
-----------------

``core_clk`` runs at 946.9 ps (1,056 MHz) in functional mode and 10 ns in the scan modes, and ``apb_clk`` at 10 ns, asynchronous to it in every mode.
Inside the block the clock reaches the registers of both levels 681.6 to 775.3 ps after the ``core_clk`` pin at SS, so the chip's tree sees a block whose insertion delay is about 0.73 ns.
The Liberty views carry that delay in their clock-to-output and check arcs.

Both resets are asynchronous and active low at the pins, and each must be held for at least four rising edges of its clock.
``scan_en`` and ``scan_mode`` must be held low in functional mode.

Timing
------

The block meets the specification's port budgets at sign-off: 380 ps for the requester ports in and out, 470 ps for the ingest and 4.0 ns for APB, each counted from the mean clock arrival at its registers, with 0 ps of hold budget at every port.

.. list-table::
   :header-rows: 1

   * - check
     - worst slack
     - run
   * - setup at SS, every mode
     - +8.2 ps (``scan_in[35]`` into partition 1)
     - R22
   * - hold at FF, every mode
     - +6.6 ps (``scan_in[181]`` into partition 7)
     - R22
   * - flat timing of both netlists, hold at FF
     - +5.5 ps (partition 5's read data into port 2)
     - R22
   * - output setup at SS, ``scan_out[124]``
     - +19.3 ps
     - R22

The timing views come from OpenSTA's ``write_timing_model``, with the functional SDC and no driver on any port, one corner a session.
``write_timing_model`` gives each input one scalar setup and one scalar hold value, timed at the transition that the session puts on the port, and leaves the 5% derates out.
The view step therefore writes each input's setup and hold as a table over the input transition, from 5 to 640 ps, with the derates in it, as it does for the partition's views; each entry is the scalar plus the slack that the derates and the transition take away, read against the clock that the arc names.
It stops if the scalar plus the plain slack differs between the arcs of one clock, which tells that the session's scalars were not taken as expected.
Every input with check arcs but the two resets, 487 of 489, carries tables (run R23, on R22's layout):

.. list-table::
   :header-rows: 1

   * - view
     - largest setup at 5 / 80 / 320 ps
     - largest hold at 5 / 80 / 320 ps
   * - slow
     - 89.5 / 104.6 / 135.3 ps
     - 626.3 / 611.4 / 590.1 ps
   * - fast
     - 29.0 / 38.4 / 60.0 ps
     - 368.9 / 359.5 / 349.4 ps

The hold values are the block's clock insertion less the shortest input path: the chip must hold its inputs about 0.63 ns after the clock edge at the ``core_clk`` pin at SS, or balance its own tree against the block's insertion.
The two resets, ``core_rst_n`` and ``apb_rst_n``, keep ``write_timing_model``'s scalars without derates, because the SDC bounds them by ``set_max_delay`` from the pin and not by an input delay against a clock; chip timing must add its own on-chip variation on those two.

Test
----

The block has 200 scan chains: 24 in each partition (chains ``24b`` to ``24b+23`` for bank ``b``, 223 and 224 flops) and eight at the top (chains 192 to 199, 34 to 247 flops, the last on ``apb_clk``).
Chains shift at 100 MHz with ``scan_en`` high and ``scan_mode`` high.
ASAP7 scan flops have only an inverted output, so each chain inverts as its report states.

Estimates and open items
------------------------

- Every SRAM figure rests on the kit's typical-only SRAM view, which the SDCs derate by 10%. SRAM timing and power are therefore estimates.
- The sign-off command stops on the SRAM power entry at the top before it measures power and drop, so the own checks above stand in for it.
- Sign-off reads DRC at the top only in the deck's sampled windows (398 of 1,988).
- The hold margins above are a few picoseconds, and the chip's clock tree must not add skew between the ``core_clk`` pins of one block.
