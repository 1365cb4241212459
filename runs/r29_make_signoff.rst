R29: make signoff at b2667d6, SRAM clock pins balanced to the registers; stopped in the top's ECO
==================================================================================================

This run is ``make -j2 signoff`` from a clean clone of commit ``b2667d6``, with an empty home folder and a copy of the
reference documents beside it, from 20:54. It is the first build with the repaired register handshake across a core
reset and with the partition's SRAM clock branches padded to the median arrival of its registers. Every flow step ran
at its committed thread count. Run R28 ran beside it at the lowest scheduling priority.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - partition, synthesis to GDS and views
     - 20:54 to 21:38
     - 30 clock buffers on the four SRAM branches; 37,375 cells placed (35,191 before), 60% utilization
   * - partition, ``signoff run --record``
     - to 21:49
     - SIGNOFF PASS, 28 checks passed
   * - top, synthesis to global routing
     - 5_1_grt at 22:07
     - no overflow
   * - top, detailed routing
     - 90 min (5_route at 23:37), beside R28's
     - 0 violations
   * - top, ECO
     - plan to 23:40, apply stopped at 23:44
     - the plan ends at -45.9 ps of setup at SS on its own extraction; the apply session's router stopped with
       DRT-1231 (no access point on ``u_return_xbar/g_bank[4].tag_valid[0]$_SDFF_PN0_/SE``, a net the ECO did not touch)

``make signoff`` ended with status 2 at 23:44:53. The top has no final database, no sign-off run and no own checks.

The partition
-------------

.. code-block:: text

   SRAM clock balance: register median 312.2 ps, 30 buffers added
     g_plane\[0\].u_sram/u_ram/clk late arrival 316.1 ps
     g_plane\[1\].u_sram/u_ram/clk late arrival 312.3 ps
     g_plane\[2\].u_sram/u_ram/clk late arrival 310.8 ps
     g_plane\[3\].u_sram/u_ram/clk late arrival 317.9 ps
   [INFO RSZ-0032] Inserted 11011 hold buffers.
   SIGNOFF PASS ris_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (partition sign-off)
     - R27 and R28
     - R29
   * - setup at SS
     - +25.6 ps
     - +40.1 ps (``ingest_valid`` into the beat register's clock gate)
   * - hold at FF
     - +12.6 ps
     - +6.9 ps (``scan_in[0]`` into a line-buffer flop's scan input)
   * - clock-pin slew at TT (limit 60 ps)
     - 47.1 ps
     - 26.8 ps
   * - port skew at SS (limit 47.3 ps)
     - 29.7 ps
     - 23.0 ps
   * - drop, VDD and VSS (limit 1.0%)
     - 0.29%
     - 0.37% and 0.51%, at the SRAM clock buffers of plane 3
   * - power under the workload at TT
     - 28.42 mW
     - 28.68 mW
   * - cell area without the SRAMs
     - 4,927.1 um2
     - 5,092.1 um2

.. figure:: r29_ris_bank_routed.png

   R29's routed partition: the four SRAMs stand along the lower edge, one at each side and two in the middle, with
   the logic above and between them.

The hold buffers after the tree rose from 8,780 (R28) to 11,011, since the SRAM inputs are now captured about a gate
and its subtree later.

The top
-------

The ECO's plan read the routed top at -74.9 ps of setup at SS before its trades and -45.9 ps after them, with the
register span at 7.1 ps over its target (30.3 ps before). Its worst path is a scan input that the top carries to a
partition:

.. code-block:: text

   Startpoint: scan_in[35] (input port clocked by core_clk)
   Endpoint: u_bank1 (rising edge-triggered flip-flop clocked by core_clk)
        1   51.6   23.6   29.9 1220.2 ^ wire12018/Y (BUFx12f_ASAP7_75t_SL)
                  301.0   98.7 1318.9 ^ u_bank1/scan_in[11] (ris_bank)
                         -36.5 1272.9   library setup time
                                 -45.9   slack (VIOLATED)

The driver of that wire stands at x = 95.5 um, west of partition 0, and the pin of partition 1 at x = 322.0 um, so the
wire runs about 227 um across partition 0 with no buffer. The last wire to the partition pin takes 98.7 ps and arrives with 301 ps of transition, and four such pins exceed the
320 ps slew limit (``u_bank1/scan_in[13]`` at 397 ps). The partition's view now gives ``scan_in[11]`` about 28 ps
more setup than R28's view at each transition, because its hold repair differs. R28's top, on the old partition, has
the same wire across partition 4 (``scan_in[123]`` into partition 5, driver at x = 91.0 um, pin at x = 319.0 um,
98.0 ps) and its plan ended at -14.0 ps.

Flat timing on the routed top before the ECO
--------------------------------------------

The flat-timing script of this commit ran on the routed top before the ECO (netlist written from the ECO's base
database, with the ECO plan's extraction) and the partition's final netlist and extraction, outside the make flow:

.. code-block:: text

   core_clk: 44670 clock pins, late arrival 662.9 to 781.0 ps, early from 568.6 ps
   core_clk: 32 of them SRAM clock pins, late arrival 718.9 to 760.8 ps
   ROW func SS spef -62.9 38 partition-top -5.5 2 top-top 118.1 212.3 14.3 50.7 FAIL
   core_clk: 44670 clock pins, late arrival 400.8 to 497.6 ps, early from 347.5 ps
   core_clk: 32 of them SRAM clock pins, late arrival 438.4 to 485.6 ps
   ROW func FF spef 145.9 0 top-partition -0.9 2 partition-top 96.8 150.1 3.8 24.5 FAIL

The SRAM clock pins now lie inside the registers' range at both corners, so they no longer set the skew. The skew of
118.1 ps at SS is that of the registers before the ECO's trades, which the ECO brings towards its 92 ps target.

What it decided
---------------

- The SRAM balance does what it is for: the partition signs off and its SRAMs arrive among its registers. It stays in
  the flow.
- The top cannot close until the scan inputs of partitions 1 and 5, which enter by their west edge, are buffered in
  the channel beside those pins before routing, in place of one buffer west of partitions 0 and 4; and the ECO's
  router must recover from DRT-1231 by routing the reported net's wires again. Neither is done yet.
