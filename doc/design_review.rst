Design review
=============

The plan was reviewed against the requirements before design work, twice.
Each row gives a failing case found in the plan, its severity, the fix taken into the plan, and the test or run that covers it.
Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``plane_busy`` announced a write three cycles ahead, which holds only with exactly two registers between grant and SRAM. One wire stage added on the forward path made every read of a loading bank collide with a write, and a stage for the far banks only would return two words to one port in one cycle.
     - high
     - The grant-to-SRAM depth and the busy lead are package constants, equal for every bank. Wire stages may only follow the partition output register, for every bank alike.
     - assertion in ``ris_bank`` that a read and a write never meet on one plane; run ``loading_reads``
   * - R2
     - With the stripe pointer on ``apb_clk``, the first beats of stripe 6 went to bank 5 as first beats and overwrote stripe 5, because the pointer took 24 to 36 core cycles to return. An APB reset alone also moved the pointer in mid-stripe.
     - high
     - The pointer lives in the ingest on ``core_clk``, advances on the ``tlast`` handshake and is reset only by the core reset. APB reads it and writes a start value through a handshake, only while the ingest is idle.
     - runs ``boundary``, ``apb_reset``, ``core_reset``; core resets alone and with the APB reset in every phase of a ``STRIPE`` write or read, run ``reg_reset``
   * - R3
     - Synchronous reset cannot reach flops behind a gate whose enable register is reset to 0. From a random start they keep stale busy or write strobes, and the first read after reset is masked for ever.
     - high
     - Every clock-gate enable is forced on while its domain is in reset, and the minimum reset length counts that cycle.
     - sign-off's gate-level runs from three random starts and from all ones on both final netlists (runs R06 and R22); first-cycle accesses in ``core_reset`` and ``both_resets``
   * - R4
     - The cycle model gives 3.8 to 3.9 words per cycle in row order, but 3.3 to 3.4 when each block is read stripe by stripe, under the 3.5 goal. A lookahead of two per queue reached only 3.45.
     - medium
     - Row order within a block is part of the requester contract in the interface specification.
     - ``workload`` prints ``words_per_cycle``; ``stripe_order`` prints ``words_per_cycle_stripe_order``, listed as a known limit
   * - R5
     - A pointer that moves past the winner locks onto the alternating busy planes of a loading bank. With ports 0 to 2 on the integer plane and 3 to 5 on the horizontal one, only ports 0 and 3 were granted for a whole stripe.
     - medium
     - One least-recently-granted order per bank. No eligible head waits more than five grants of its bank.
     - run ``fairness`` with an assertion on the wait bound
   * - R6
     - With ``apb_clk`` asynchronous only in ``func``, the synchronizer inputs became hold paths in ``capture``, with about 200 ps of tree difference, failing at the fast corner.
     - medium
     - The clocks are asynchronous in every mode, with the same crossing constraints in all three SDCs.
     - sign-off timing in every mode at SS, TT and FF, with capture and shift hold at FF at +12.6 ps in the partition (R06) and +6.6 ps at the top (R22)
   * - R7
     - The 184-bit beat registers of the partition and the top were ungated. Their 1,656 flops would put idle power at 18 to 20% of full load and leave the gating target no room.
     - medium
     - The partition's beat register is gated by ``ingest_valid`` and the top's by ``s_axis_tvalid``.
     - idle-to-full power ratio (9.75% partition, 14.25% top) and gated-flop share (99.37% and 97.84%) of the final netlists (run R22)
   * - R8
     - The top's gates took ``req_valid`` and the grant as enables at the spine's clock centre. The enable arrived about 460 ps into the cycle, and the gate missed enable setup by 20 to 190 ps.
     - medium
     - The top's gates sit low in its tree, close to their flops, with enables from registered flags where possible.
     - clock-gate enable setup in sign-off timing at the slow corner, within the worst setup slack of +25.6 ps in the partition (R06) and +8.2 ps at the top (R22)
   * - R9
     - The last plane writes of a stripe land several cycles after ``tlast``. A read of row 127 one cycle after ``tlast`` returned the old stripe with nothing to tell the requester.
     - medium
     - A loaded-stripe count advances at the last plane write, APB reads it, and the specification states the cycles from ``tlast`` to that write.
     - run ``boundary``
   * - R10
     - The cell ceilings in the limits are twice the planned sizes, so the size check would pass a netlist three times the estimate.
     - none
     - No change. The ceiling allows for synthesis settings. ``FILTER_WIDTH`` is set from the first synthesis, cell counts are reported against 26,000 and 17,000, and the frozen outline is held as a goal on die area.
     - synthesized cell counts against those sizes: 26,430 in the partition (run R06) and 10,448 at the top (run R22)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The partition is analysed as fed over the whole of its M6 straps, but M6 is fed only where the top's M7 straps land, and none land under the requester bus. An edge SRAM of a middle south partition then draws its current along about 43 um of M6, for an estimated 1.8% more drop that neither level counts.
     - medium
     - The top's M7 straps are placed between groups of bus wires. The partition's drop analysis is fed only at the M7 landing points of the worst position.
     - the drop check ``partition-ir``, with the partition fed only at the top's M7 landing vias in the worst of its eight positions: 0.39% against its 1.0% share (run R22)
   * - S2
     - A start-value write that crosses into ``core_clk`` while the first beat of a stripe is accepted had no defined outcome, and a write held until idle could lock the APB bus behind a paused source.
     - medium
     - Idle is decided on ``core_clk``: row counter 0 and no beat accepted at that edge. A beat wins, and the refused write completes with ``apb_pslverr`` when the core takes it, and leaves the pointer unchanged.
     - run ``regs``
   * - S3
     - Separate priority per busy phase broke the five-grant bound: a port could lose five grants in each phase while eligible in both.
     - medium
     - One order per bank for all phases. The first eligible port is granted and moved to the end, so a waiting port loses to each other port at most once.
     - run ``fairness``, with a bank idle first and then loading
