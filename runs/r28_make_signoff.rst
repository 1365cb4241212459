R28: make signoff at 3db339a, repaired register handshake on the old partition; not signed off
==============================================================================================

This run is ``make -j2 signoff`` from a clean clone of commit ``3db339a`` (the repaired register handshake, the
flat-timing script that counts every clock pin, the old partition flow), with an empty home folder, from 20:21. It ran
beside run R29, at the lowest scheduling priority from 20:54 to 00:20.

.. code-block:: text

   SIGNOFF PASS ris_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ris_top (not signed off): 26 passed; failed: routing, lvs, slack; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS -0.014738 ns, scan_in[123] to u_bank5/scan_in[3]; 1 of 5376 endpoints miss
   slack hold/func/FF -0.003951 ns, g_bank_reset[3].u_pipe/rst_n_out$_DFF_P_/QN to u_bank3/rst_n; 3 of 5368 endpoints miss
   routing shorts: 1 shorts: VDD to u_return_xbar/_1905_ on M3 at 313.677 127.170 um
   ROW func SS spef 1.7 0 top-partition 13.8 0 top-top 215.8 292.6 12.8 49.1 FAIL
   core_clk: 32 of them SRAM clock pins, late arrival 577.9 to 663.6 ps
   ROW func FF spef 185.4 0 top-partition -5.9 3 top-partition 150.0 193.8 1.9 23.0 FAIL
   core_clk: 32 of them SRAM clock pins, late arrival 349.8 to 431.5 ps

The partition's sign-off figures equal R27's (setup +25.6 ps, hold +12.6 ps, 28.42 mW). The top's ECO plan had ended
at -14.0 ps of setup on the same scan-input wire that R29 records (``scan_in[123]`` across partition 4 into
partition 5), and sign-off reads -14.7 ps there. One short to ``VDD`` on M3 fails routing and LVS.

What it decided
---------------

- The flat-timing script, counting every clock pin, fails on this layout: the SRAM clock pins arrive from 577.9 ps at
  SS, and the skew is 215.8 ps at SS and 150.0 ps at FF against 100 ps. This is the miss that the partition's SRAM
  balance (R29) removes.
- The repaired RTL passes the top's function checks in sign-off (bench, coverage, mutants, gate-level runs).
- The top needs the scan inputs of partitions 1 and 5 buffered before routing, as R29 records, before any layout of
  the head can sign off.

.. figure:: r28_ris_top_routed.png

   R28's routed top after its ECO: eight partitions in two rows around the spine, which holds the top's logic.
