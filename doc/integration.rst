Rauma-RIS integration notes
===========================

``ris_top`` is a hard block of 700.218 by 277.830 um on ASAP7, and the chip carries four of them.
These notes give what chip integration needs beyond the interface specification: the files, the outline and pins, power, clocks, timing and test of ``ris_top``, and then what ``ris_top`` needs of its eight partitions, ``ris_bank``.
Figures come from run R31, the build of release 1.1, unless another run is named.

Hand-off files
--------------

We build the hand-off with ``make handoff`` after ``make signoff``.
It takes the signed-off build as it stands and writes one folder for each level under ``build/handoff``, with a ``MANIFEST`` that gives the commit, the run, the sign-off verdicts and a SHA-256 checksum for every file.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the final layout, the partitions and SRAMs merged into the top's
   * - ``LEVEL.v``
     - the final netlist, with scan and the ECO after routing
   * - ``LEVEL.spef``
     - the flow's extraction of the final layout; one set of RC rules serves the slow, typical and fast corners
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

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, which run the full height of the die in pairs every 10.8 um (``VSS`` centred at x = 10.8 um and every 10.8 um after it, ``VDD`` 3.2 um east of each).
Below them, M8 pairs of 1.6 um straps repeat every 5.4 um and M7 pairs of 0.288 um straps every 10.8 um.
The chip's bumps must feed the M9 straps as the drop analysis assumed, in seven rows centred at y = 9.3, 52.5, 95.7, 138.9, 182.1, 225.3 and 268.5 um, each bump a 16 um square over a strap of its rail:

- in the rows at y = 9.3, 95.7, 182.1 and 268.5 um, one ``VSS`` bump every 43.2 um from x = 10.8 um and one ``VDD`` bump every 43.2 um from x = 35.6 um;
- in the rows at y = 52.5, 138.9 and 225.3 um, one ``VSS`` bump every 43.2 um from x = 32.4 um and one ``VDD`` bump every 43.2 um from x = 14.0 um.

``scripts/power_sources.py`` writes these feed points, three along the strap under each bump, into the top's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power of the block under the workload at TT
     - 244.2 mW, of which 229.4 mW are the eight partitions at 28.68 mW each
     - sign-off command, R31
   * - static drop of the top, each partition at 28.68 mW
     - 1.707% on ``VDD``, 1.765% on ``VSS``, at the centres of partitions 2 and 6
     - sign-off command, R31
   * - static drop of a partition, fed at the top's landing vias
     - 0.410% on ``VDD``, 0.564% on ``VSS``, worst of eight positions
     - own check ``partition-ir``, R31
   * - standard-cell power of the top at TT
     - 16.1 mW under the workload, 2.41 mW idle (14.95%)
     - own check ``power-ratio``, R31
   * - standard-cell power of partition 0 at TT
     - 7.21 mW under the workload, 0.90 mW idle (12.49%)
     - own check ``power-ratio``, R31
   * - SRAM power
     - 3 mW for each of the 32 SRAMs in the specification; the partition's sign-off figure counts 6 mW each (see the partition's power below)
     - the specification's figure

The two drops add to about 2.3% of the 3% that the specification allows for each rail.
The sign-off command draws each partition's current at the midpoints of its M6 supply pins, so the top's worst nodes lie on the centre lines of the two partitions farthest from an M7 strap (run R26).

Clocks and resets
-----------------

``core_clk`` runs at 946.9 ps (1,056 MHz) in functional mode and 10 ns in the scan modes, and ``apb_clk`` at 10 ns, asynchronous to it in every mode.
Inside the block the clock reaches every clock pin of both levels, the partitions' SRAM clock pins included, 665.3 to 760.7 ps after the ``core_clk`` pin at SS (the SRAMs' 721.2 to 731.8 ps), so the chip's tree sees a block whose insertion delay is about 0.71 ns.
The skew over every clock pin of the block is 95.4 ps at SS and 84.7 ps at FF, within the specification's 100 ps.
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
     - +8.0 ps (``scan_in[125]`` into partition 5)
     - R31
   * - hold at FF, every mode
     - +4.5 ps (a scan link from partition 1's reset pipeline into port 0)
     - R31
   * - flat timing of both netlists, setup at SS
     - +5.1 ps (a partition 5 register to ``scan_out[128]``)
     - R31
   * - flat timing of both netlists, hold at FF
     - +4.5 ps (from partition 5 into port 1's response registers)
     - R31
   * - output setup at SS, ``scan_out[124]``
     - +47.4 ps
     - R31

The timing views come from OpenSTA's ``write_timing_model``, with the functional SDC and no driver on any port, one corner a session.
``write_timing_model`` gives each input one scalar setup and one scalar hold value, timed at the transition that the session puts on the port, and leaves the 5% derates out.
The view step therefore writes each input's setup and hold as a table over the input transition, from 5 to 640 ps, with the derates in it, as it does for the partition's views; each entry is the scalar plus the slack that the derates and the transition take away, read against the clock that the arc names.
It stops if the scalar plus the plain slack differs between the arcs of one clock, which tells that the session's scalars were not taken as expected.
Every input with check arcs but the two resets, 487 of 489, carries tables (run R31):

.. list-table::
   :header-rows: 1

   * - view
     - largest setup at 5 / 80 / 320 ps
     - largest hold at 5 / 80 / 320 ps
   * - slow
     - 83.3 / 100.4 / 134.0 ps
     - 610.2 / 603.9 / 596.3 ps
   * - fast
     - 17.7 / 28.1 / 50.9 ps
     - 363.6 / 360.7 / 359.1 ps

The hold values are the block's clock insertion less the shortest input path: the chip must hold its inputs about 0.61 ns after the clock edge at the ``core_clk`` pin at SS, or balance its own tree against the block's insertion.
The two resets, ``core_rst_n`` and ``apb_rst_n``, keep ``write_timing_model``'s scalars without derates, because the SDC bounds them by ``set_max_delay`` from the pin and not by an input delay against a clock; chip timing must add its own on-chip variation on those two.

Test
----

The block has 200 scan chains: 24 in each partition (chains ``24b`` to ``24b+23`` for bank ``b``, 223 and 224 flops) and eight at the top (chains 192 to 199, 34 to 247 flops, the last on ``apb_clk``).
Chains shift at 100 MHz with ``scan_en`` high and ``scan_mode`` high.
ASAP7 scan flops have only an inverted output, so each chain inverts as its report states.

Partition ris_bank
------------------

``ris_bank`` is a hard block of 168.858 by 113.940 um that contains four ``fakeram_256x128`` SRAMs, and the top places eight copies of it.
Its hand-off folder holds the same files as the top's, and its figures come from run R31, whose partition database R29 built and R30 rebuilt exactly, unless another run is named.

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The core is 164.538 by 109.620 um, inset 2.16 um from the die on every side.
The partition uses M1 to M6, with signals on M2 to M6 and its supply grid on M1, M2, M5 and M6, so M7 and above stay free for the top.
The abstract obstructs M1 to M5 but not M6, because the top's global router gives up all of M7 above an M6 obstruction.
The partition has its own M6 wiring (15,110 um, R25), so the top must block M6 over every copy, as its routing-layer step does.

==================  ===============================================  ======================
instances           origin in the top (um)                           orientation
==================  ===============================================  ======================
u_bank0 to u_bank3  x = 0, 177.120, 354.240, 531.360 at y = 163.890  MX (``FS`` in the DEF)
u_bank4 to u_bank7  the same x at y = 0                              R0 (``N`` in the DEF)
==================  ===============================================  ======================

The north row is mirrored about the x axis, so both rows turn their pin edge to the spine (y = 113.940 and 163.890 um), and a point's x in the top is its copy's origin plus its x in the partition.

Pins
~~~~

All 383 signal pins are on M5 at the partition's north edge, 0.024 by 0.096 um on a 0.384 um pitch, west to east in data-flow order with bits ascending and one empty slot between groups.

======================================================================================  =======================
ports                                                                                   x in the partition (um)
======================================================================================  =======================
``ingest_valid``, ``ingest_first``, ``ingest_slot``, ``ingest_data``, ``ingest_ready``  10.140 to 81.948
``core_clk``, ``rst_n``                                                                 82.716 and 83.100
``read_valid``, ``read_plane``, ``read_word``                                           83.868 to 87.708
``read_data``                                                                           88.476 to 137.244
``plane_busy``                                                                          138.012 to 139.164
``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``                                   139.932 to 158.748
======================================================================================  =======================

Supply pins and landing vias
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are 21 M6 straps of each rail, 0.288 um wide, across the core from x = 2.160 to 166.698 um.
They stand in pairs every 5.4 um, ``VSS`` centred at y = 2.778 + 5.4n um and ``VDD`` 0.384 um above it (n = 0 to 20).
The top's M7 pairs are 0.288 um wide and 0.288 um apart every 10.8 um, ``VSS`` centred at x = 10.8k um in top coordinates and ``VDD`` 0.576 um east of it.
Each M7 strap crosses every M6 pin of its rail with a V6 array of four 0.288 by 0.032 um cuts at a 0.078 um pitch, at these x in the partition's frame:

=======  ========================  ==================  =============
copies   ``VSS`` (um)              ``VDD`` (um)        per rail
=======  ========================  ==================  =============
0 and 4  10.800 to 162.000         11.376 to 162.576   15 x 21 = 315
1 and 5  6.480 to 157.680          7.056 to 158.256    315
2 and 6  2.232, 12.960 to 164.160  2.736 to 164.736    16 x 21 = 336
3 and 7  8.640 to 159.840          9.216 to 160.416    315
=======  ========================  ==================  =============

The own check ``partition-ir`` does not derive these points from the strap pitch, but reads the top's final database and takes every via of the top's ``VDD`` and ``VSS`` special wiring whose bottom layer is M6 and which lies inside a copy, mapped into the partition's frame by the copy's orientation.
It fails if such a via misses the pins of its net or if a copy has none, and PSM then feeds the partition at those points alone, each an ideal source the width of its via.
Every copy carries the heaviest of the eight partitions' activities under the top's workload at TT (partition 2's, 11.47 mW of cells) and 3 mW for each SRAM, 23.47 mW in all.
The worst drops are 0.361% on ``VDD`` (copy 0) and 0.394% on ``VSS`` (copy 1), against the partition's 1.0%, at a ``u_vfilter`` cell near (81.6, 101.3) um (R25).
The sources are ideal, so the top's own drop adds to these. In R31 the same check reads 0.410% on ``VDD`` and 0.564% on ``VSS`` (copy 1), beside the SRAM clock buffers that R29 added, at (146.5, 86.1) um.
Fed over the whole of its M6 pins, the stand-alone partition drops 0.37% on ``VDD`` and 0.51% on ``VSS`` in the sign-off command.

Clock
~~~~~

``core_clk`` drives the partition's own tree from ``clkbuf_0_core_clk``, and the top balances its tree against the partition's median register latency.
The figures below are read flat on R25 with both levels' extraction and the 5% late derate, from that buffer's input, over the eight copies, before the partition padded its SRAM branches (R29).

===================================  =================  =================
stage                                SS (ps)            FF (ps)
===================================  =================  =================
pin to registers, median             264.3 to 267.3     158.2 to 159.4
spread of one copy's registers       83.6 (212 to 299)  55.0 (126 to 183)
transition at the root buffer input  24.6 to 38.1       21.8 to 31.6
===================================  =================  =================

The partition's post-tree step pads each SRAM's clock branch to the median arrival of its registers: in R29 it added 30 buffers and brought the four SRAM clock pins to 310.8 to 317.9 ps against a register median of 312.2 ps, as that step reads them. In R25 the SRAM clock pins hung on the root net, about 107 ps at SS ahead of the median register.
The stand-alone sign-off reads 258.6 ps of latency and 63.9 ps of skew at SS, and 26.8 ps of clock-pin slew at TT (limit 60 ps).
The timing views are written from the routed partition with the flow SDC, one corner a session, because with several corners loaded the fast view takes the slow corner's clock-to-output (R25).
They carry the insertion delay in their arcs but take the clock as ideal at the pin, with no transition, where the top delivers the transitions above.
On the worst path into partition 3 they read about 4 ps worse than flat timing (R16), so flat timing of both netlists stays the reference across the pin.

Port budgets and timing
~~~~~~~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the partition's registers, as at the top, with a ``BUFx4_ASAP7_75t_R`` driver on every input, 5 fF on every output and 0 ps of hold budget.
An input budget is the time that the top may take to the pin, and an output budget the time that it keeps after the pin.
The shift and capture SDCs set the same shares of 10 ns, the sign-off settings give the least budget that each may set, and ``scan_en`` and ``scan_mode`` are held by case analysis in every mode.

=============================================================  ========  =====  ========
ports                                                          budget    share  least
=============================================================  ========  =====  ========
``ingest_*``, ``read_valid``, ``read_plane``, ``read_word``    520.8 ps  55%    520.8 ps
``scan_in``                                                    520.8 ps  55%    236.7 ps
``rst_n``, from a register that the top places beside the pin  236.7 ps  25%    236.7 ps
``ingest_ready``, ``read_data``, ``plane_busy``, ``scan_out``  568.1 ps  60%    568.1 ps
=============================================================  ========  =====  ========

The partition's sign-off passes every mode with +40.14 ps of setup at SS after extraction, on ``ingest_valid`` into the beat register's clock gate, and +6.94 ps of hold at FF, from ``scan_in[0]`` into a line-buffer flop's scan input.
Port skew is 23.0 ps at SS and 20.7 ps at FF (limit 47.3 ps).

Scan
~~~~

The partition has 24 chains of ``core_clk`` flops, 5,364 in all, with 224 flops in chains 0 to 11 and 223 in chains 12 to 23.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and each ``scan_out`` is buffered from its chain's last flop.
At the top, chain k of bank b is chain 24b + k, and it leaves by the west edge for banks 0, 1, 4 and 5 and by the east edge for banks 2, 3, 6 and 7.
ASAP7 scan flops have only a QN output, so every flop inverts, and a chain of 224 flops delivers its data true and one of 223 inverted.
The order and inversions of each chain are in ``ris_bank_scan_chains.rpt``, and the shift simulation flushes every chain of the final netlist (R25).

Power
~~~~~

===============================================  ===================================  ===============================
figure                                           value                                source
===============================================  ===================================  ===============================
partition under its workload at TT               28.68 mW                             sign-off command, R31
partition 0's cells under the top's workload     7.21 mW full, 0.90 mW idle (12.49%)  own check ``power-ratio``, R31
each partition's cells under the top's workload  6.97 to 11.47 mW                     own check ``partition-ir``, R25
===============================================  ===================================  ===============================

The command's report splits the 28.68 mW into 24.00 mW of SRAMs and 4.68 mW of standard cells.
The SRAM view itself gives each SRAM about 3.0 mW under the workload, and the command adds the limits' 3 mW to each instance on top of that, so each SRAM counts twice the 3 mW that the specification takes.
The top counts each partition at the same 28.68 mW (R31), so both levels' drop figures are conservative by 12 mW for each partition.

Every SRAM figure rests on the kit's typical-only SRAM view, which the SDCs derate by 10%, so the SRAM power, the SRAM clock arrivals and every SRAM path are estimates.

Estimates and open items
------------------------

- Every SRAM figure rests on the kit's typical-only SRAM view, which the SDCs derate by 10%. SRAM timing and power are therefore estimates.
- Sign-off reads DRC only in the deck's sampled windows (398 of 1,988 at the top, 41 of 204 in the partition).
- Skew across the hierarchy is 95.4 ps at SS against the 100 ps limit, over every clock pin, the SRAMs' included; the chip's clock tree must not add skew between the ``core_clk`` pins of one block.
- The hold margins above are a few picoseconds, and setup keeps +8.0 ps at the top (+5.1 ps in flat timing).
