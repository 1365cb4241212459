Rauma-RIS interface specification
=================================

Rauma-RIS holds a window of 256 columns by 128 rows of 8-bit luma in four planes (integer and the three half-sample planes) and serves it to six requesters.
This document states what is seen at the ports and registers of ``ris_top``, and at the ports of the partition ``ris_bank`` as the top uses them.
Every cycle count is in ``core_clk`` rising edges unless it names another clock.
A transfer happens at a rising edge where its valid and ready are both high, and we call that edge the transfer's edge.

Constants
---------

The constants are set once in ``ris_pkg``.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``FILTER_WIDTH``
     - 8
     - columns filtered per cycle in a partition
   * - ``CYCLES_PER_BEAT``
     - 2
     - 16 / ``FILTER_WIDTH``, the least spacing of ingest beats
   * - ``WRITE_LEAD``
     - 6
     - ``CYCLES_PER_BEAT`` + 4, partition beat edge to integer and vertical write edge
   * - ``BUSY_LEAD``
     - 3
     - edges from a ``plane_busy`` bit to the write that it announces
   * - ``READ_LATENCY``
     - 5
     - request edge to response, without contention
   * - ``QUEUE_DEPTH``
     - 4
     - requests a port holds before it drops ``req_ready``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``core_clk``
     - in
     - 1,056 MHz (946.9 ps) in functional mode, 100 MHz in the scan modes
   * - ``apb_clk``
     - in
     - 100 MHz, asynchronous to ``core_clk`` in every mode
   * - ``core_rst_n``
     - in
     - asynchronous, active low, for everything on ``core_clk``
   * - ``apb_rst_n``
     - in
     - asynchronous, active low, for everything on ``apb_clk``

Each reset pin is synchronized by two flip-flops in its own domain and then applied synchronously.
The pin is taken at the first rising edge of its clock after it changes and leaves the synchronizer at the second, and the logic takes the change at the third.
The logic of a domain therefore enters and leaves reset at the third rising edge after the pin changes, or at the fourth where the change meets the first flip-flop's setup window.
The partitions take the core reset one edge after the top logic, through a register per partition.

Minimum length.
``core_rst_n`` must stay low for at least 4 rising edges of ``core_clk``, and ``apb_rst_n`` for at least 4 rising edges of ``apb_clk``.
The synchronous reset needs one edge with the clock gate of every reset flip-flop open, and each such gate's enable is forced on from the first cycle of reset, so two edges would do.
The margin covers the synchronizer's uncertain edge.
While ``core_clk`` runs, an APB reset of that length also clears the core side of the register handshake before the APB logic leaves reset, so the first transfer after it starts a new handshake.
Where ``core_clk`` starts after the APB side is in use, as at a power-up, the 4 edges of the core reset count from its first edge, and its first 3 edges clear the core side of the handshake, because no request is raised before ``core_rst_n`` is high.

What a core reset does.

- ``req_ready`` and ``s_axis_tready`` fall at the edge at which the top logic enters reset and rise at the edge at which it leaves reset, so the first transfer can be at the following edge.
- Queued and in-flight requests are dropped. No ``rsp_valid`` is driven from the edge at which the top logic enters reset. A request accepted before that edge is answered if its response edge comes first.
- The stripe pointer, the row counter, the loaded-stripe count and the error flag return to 0. The arbitration order of every bank returns to port order (port 0 first).
- SRAM contents are kept. A plane write whose edge is at or after the edge at which the partition enters reset (one edge after the top logic) is dropped, and none happens while the partition is in reset, so a stripe that was cut short keeps exactly the rows written before that edge.
- The first beat after reset is beat 0 of the stripe that the pointer names (stripe 0, unless software writes a start value).
- A core reset that meets a transfer to a core register lets it complete with the result of the take before the reset or of one take after it, and its status and data always match the take whose effect stands.
  A transfer that the core has not yet taken waits and is taken once after the core logic leaves reset.
  A start value accepted before the reset is undone by the reset, and one refused before it is never applied.

What an APB reset does.

- A transfer may still complete until the APB logic enters reset. The master may end it at any time once ``apb_rst_n`` is low, and it then never completes. ``apb_pready`` stays low while the APB logic is in reset.
- A write to a core register that had already reached the core has taken effect, and one that had not has not. Both outcomes are allowed. The software must read the register back after an APB reset.
- The core side is not disturbed: ingest, requests and responses go on.

After ``apb_rst_n`` rises, the first setup phase must be sampled no earlier than the fourth rising edge of ``apb_clk``.
A transfer begun earlier may never complete.

Ingest
------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``s_axis_tvalid``
     - in
     - 1
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - beat accepted at this edge if valid
   * - ``s_axis_tdata``
     - in
     - 192
     - 23 samples of one input row of one stripe; bits 191 to 184 are reserved and ignored
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a stripe

A beat carries input row ``r`` of stripe ``s``, columns 16s-3 to 16s+19, with sample ``k`` (column 16s-3+k) in ``tdata[8k+7:8k]``.
A stripe is 135 beats, input rows -3 to 131 in order, and ``tlast`` is set on beat 134 only.
The sender supplies the apron at the window's edges, so every beat is full.
Stripes arrive in window order, and stripe ``s`` is stored in bank ``s mod 8`` at slot ``s div 8``.

``s_axis_tready`` is a registered output.
It is high when the core logic is out of reset and at least ``CYCLES_PER_BEAT`` edges have passed since the last accepted beat, so beats are accepted at most every ``CYCLES_PER_BEAT`` cycles.
Each accepted beat is handed to its partition at the next edge.

The stripe pointer names the stripe of the next beat.
It advances by one, modulo 16, at the edge of each beat that has ``tlast`` set.
The row counter counts the beats of the current stripe from 0 and returns to 0 at each ``tlast`` beat.
A beat is the first of its stripe when the row counter is 0.

Planes.
For a stripe's beat ``j`` with ``j`` at least 7 (input row ``j-3``), output row ``y = j-7`` of all four planes is written.
With the beat's edge at the top called ``T``, the integer and vertical words of row ``y`` are written at edge ``T + 1 + WRITE_LEAD`` and the horizontal and diagonal words at ``T + 2 + WRITE_LEAD``, which is ``T+7`` and ``T+8`` at the ``FILTER_WIDTH`` of 8.
Beats 0 to 6 write nothing, and beats past 134 of a stripe without ``tlast`` write nothing.

``tlast`` check.
A ``tlast`` on a beat other than beat 134, or a beat 134 without ``tlast``, sets the error flag ``ERROR.tlast``.
The pointer still advances only on ``tlast``, so a stripe with a late ``tlast`` keeps its bank until ``tlast`` comes, and one with an early ``tlast`` is left incomplete.

Loaded-stripe count.
``LOADED.count`` increments at the edge at which the horizontal and diagonal words of row 127 are written, which is edge ``T + 2 + WRITE_LEAD`` for a beat 134 accepted at ``T`` (``T+8`` at a ``FILTER_WIDTH`` of 8).
A read of the stripe whose response appears at edge ``T + 5 + WRITE_LEAD`` or later returns new words in every plane (``T+11`` at a ``FILTER_WIDTH`` of 8).

Requester ports
---------------

There are six ports, numbered 0 to 5. Port ``p`` uses bit ``p`` of each 6-bit vector, and slice ``p`` of each wide vector.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``req_valid``
     - in
     - 6
     - request valid
   * - ``req_ready``
     - out
     - 6
     - request accepted at this edge if valid
   * - ``req_plane``
     - in
     - 12
     - plane code of port ``p`` in bits ``2p+1:2p`` (0 integer, 1 horizontal, 2 vertical, 3 diagonal)
   * - ``req_addr``
     - in
     - 66
     - word address of port ``p`` in bits ``11p+10:11p``, ``{stripe[3:0], row[6:0]}``
   * - ``rsp_valid``
     - out
     - 6
     - response valid, one cycle per request
   * - ``rsp_data``
     - out
     - 768
     - word of port ``p`` in bits ``128p+127:128p``

A word is the 16 samples of one row of one stripe in one plane, sample ``k`` (column 16s+k) in bits ``8k+7:8k``.
The plane codes are 0 for the integer samples, 1 for the horizontal half-sample position (x+1/2, y), 2 for the vertical one (x, y+1/2) and 3 for the diagonal one (x+1/2, y+1/2).
The bank of an address is ``addr[9:7]``.

``req_ready`` is a registered output and does not depend on ``req_valid`` in the same cycle.
It is high when the core logic is out of reset and the port holds fewer than ``QUEUE_DEPTH`` requests that have not been granted.
Each port accepts at most one request per cycle.
A request that has not been accepted may be withdrawn or changed.

Responses.
Each accepted request gets exactly one response, unless a core reset intervenes.
A port's responses come in the order of its requests.
Without contention, ``rsp_valid`` and ``rsp_data`` change at edge ``E + READ_LATENCY`` (``E+5``), where ``E`` is the request's edge, and hold for one cycle, so the requester takes the word at edge ``E+6``.
With contention the request waits in its port's queue, and the latency grows by the cycles that it waits.
There is no backpressure on responses.
While ``rsp_valid`` is low, ``rsp_data`` holds the port's last returned word.
It is undefined before the port's first response after power-up, and from the edge at which the top logic enters a core reset until the port's first response after it, because the reset opens every clock gate.

Data returned.
A read returns the word as it was at the read's SRAM access edge, which is edge ``G + 2`` for a request granted at edge ``G``, and always two edges before the edge at which its response appears.
A plane write at an earlier edge is seen and one at a later edge is not.
Reads and writes of one plane never share an edge, because the arbiter does not grant a read whose access edge is a write edge of its plane.

Requester contract.
The stated throughput assumes that a requester reading a block of two adjacent stripes reads the two words of each row one after the other (row order), and not all rows of one stripe first.
Any order is served correctly.
Stripe order is slower, because a port presents only its oldest request, and the head's bank is then the same for 16 requests in a row.

Arbitration
-----------

Each bank grants at most one read per cycle.
A port's oldest waiting request (its head) is eligible at a bank when it addresses that bank and its plane is not written at the access edge that a grant in this cycle would reach.
Each bank keeps one order of the six ports.
It grants the first eligible port in that order and moves only that port to the end.
After a core reset the order is 0, 1, 2, 3, 4, 5.

It follows that, while a head stays eligible, it loses to each other port at most once, so it waits at most five grants of its bank.
Grants in cycles where the head was not eligible (its plane busy) do not count toward that bound, but they cannot move another port ahead of it.
A port's head can be granted in the cycle after the port's previous grant, so one port can take one word per cycle from a bank that nobody else uses.

Collisions and their outcomes
-----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two ports, one bank, same cycle
     - one grant, chosen by the bank's order; the other head waits
   * - two ports, one word
     - both are served in turn and return the same word unless a write lands between their access edges
   * - a read and a plane write, one plane
     - the read is held until a cycle whose access edge is free; it then returns the word as of that edge
   * - a read of a stripe being reloaded
     - each row returns the old stripe's word before its write edge and the new one after; the loaded-stripe count tells when the whole stripe is new
   * - row 127 read at the ``tlast`` boundary
     - new data only if its access edge is after ``T + 1 + WRITE_LEAD`` (integer, vertical) or ``T + 2 + WRITE_LEAD`` (horizontal, diagonal), ``T+7`` or ``T+8`` at a ``FILTER_WIDTH`` of 8
   * - a beat and a start-value write in one cycle
     - the beat wins, and the write is refused with ``apb_pslverr``
   * - an APB transfer to a core register during a core reset
     - the transfer waits and completes after the reset; a write then takes effect, and a read returns the value after the reset
   * - a core reset just after the core took an APB request
     - the transfer completes with the result of that take, and the reset then returns the pointer to 0; the request is not taken again
   * - an APB reset during a transfer to a core register
     - the transfer completes only if it does so before the APB logic enters reset; a write may or may not have taken effect

Register file
-------------

The register file is an APB3 slave on ``apb_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - write
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - transfer error, valid with ``apb_pready``

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x524953, 1 and ``FILTER_WIDTH`` (0x52495318 at a ``FILTER_WIDTH`` of 8)
     - [31:8] 0x524953, [7:4] version 1, [3:0] ``FILTER_WIDTH``
   * - 0x004
     - ``STRIPE``
     - RW
     - core
     - 0x00000100
     - [3:0] stripe pointer; [8] ingest idle (RO)
   * - 0x008
     - ``LOADED``
     - RO
     - core
     - 0x00000000
     - [15:0] loaded-stripe count, wraps at 65,536
   * - 0x00C
     - ``ERROR``
     - RW1C
     - core
     - 0x00000000
     - [0] ``tlast``, set by a misplaced ``tlast``; writing 1 clears it

Unused bits read as 0.
The reset values are those after a core reset, with the ingest idle.
An access to another offset, and a write to ``ID`` or ``LOADED``, completes at once with ``apb_pslverr`` high and no effect, and a read of it returns 0.
``ID`` completes in the first access cycle (no wait states).
``apb_pready`` is high only in the last access cycle of a transfer.

Core registers.
An access to ``STRIPE``, ``LOADED`` or ``ERROR`` is carried to ``core_clk`` by a four-phase request and acknowledge, with the address and write data held steady on the APB side and the read data and status held steady on the core side.
``apb_pready`` stays low until the acknowledge returns, which takes 2 to 3 core cycles and 2 to 3 APB cycles, so such a transfer has 3 or 4 wait states outside a core reset.
The core side reads the register at the edge at which it takes the request, and a write takes effect at that edge.
The next request is raised only after the previous acknowledge has fallen.
The APB side raises a request and takes an acknowledge only while ``core_rst_n`` is high at its pin, and the core side takes a request only while ``apb_rst_n`` is high at its pin and the core logic is out of reset, each pin synchronized in the domain that reads it.
Before a domain's reset has acted its flops hold any value, so this keeps such a domain from starting or ending a transfer.
A transfer that begins while ``core_rst_n`` is low, or before the core clock runs, therefore waits with its request low until the core reset has cleared the core side of the handshake, and is then taken once.

Start value.
A write to ``STRIPE`` sets the pointer to ``pwdata[3:0]`` if the ingest is idle at the core edge that takes the request, and is otherwise refused with ``apb_pslverr`` high and the pointer unchanged.
The ingest is idle when the row counter is 0 and no beat is accepted at that edge, so a beat and a start-value write in one cycle resolve in the beat's favour.
``STRIPE.idle`` reads the same condition.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable; opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test mode; the reset pins drive the logic directly and SRAM enables are held off
   * - ``scan_in``
     - in
     - 200
     - chain inputs
   * - ``scan_out``
     - out
     - 200
     - chain outputs

Chains 0 to 191 are the partitions' (bank ``b`` has chains ``24b`` to ``24b+23``), chains 192 to 198 are the top's ``core_clk`` chains and chain 199 is the top's ``apb_clk`` chain.
A chain holds at most 250 flip-flops of one clock domain, and none ends on a synchronizer's first stage.
The scan flip-flops have only an inverted output, so a chain may invert, and the chain order and inversions are given by the scan insertion report.
In functional mode ``scan_en`` and ``scan_mode`` are 0.

Partition ports
---------------

``ris_bank`` is instantiated eight times without parameter overrides, as ``u_bank0`` to ``u_bank7``. The top decodes the bank.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, registered at the top
   * - ``ingest_valid``
     - in
     - 1
     - a beat for this bank
   * - ``ingest_ready``
     - out
     - 1
     - registered; high when a beat can be taken at this edge
   * - ``ingest_data``
     - in
     - 184
     - 23 samples, as in ``s_axis_tdata``
   * - ``ingest_slot``
     - in
     - 1
     - stripe slot (``stripe[3]``)
   * - ``ingest_first``
     - in
     - 1
     - beat 0 of a stripe
   * - ``read_valid``
     - in
     - 1
     - one granted read, from the top's forward register
   * - ``read_plane``
     - in
     - 2
     - plane code
   * - ``read_word``
     - in
     - 8
     - ``{slot, row[6:0]}``
   * - ``read_data``
     - out
     - 128
     - the word, changed at the second edge after the edge that takes ``read_valid``; held otherwise
   * - ``plane_busy``
     - out
     - 4
     - registered; bit ``p`` set at edge ``t`` means plane ``p`` is written at edge ``t + BUSY_LEAD``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - partition chains

The partition counts beats from ``ingest_first``. For a beat taken at edge ``A`` with beat index ``j`` from 7 to 134, row ``j-7`` of the integer and vertical planes is written at ``A + WRITE_LEAD`` and of the horizontal and diagonal planes at ``A + WRITE_LEAD + 1``, at word ``{slot, row}``.
``ingest_ready`` is high when the partition is out of reset and no beat was taken in the last ``CYCLES_PER_BEAT - 1`` cycles.

Filter arithmetic
-----------------

The half-sample planes use the luma half-sample filter of ITU-T H.265, section 8.5.3.3.3.1, with taps (-1, 4, -11, 40, 40, -11, 4, -1), for 8-bit samples and the default uni-prediction weighting.
For the sample at column ``x`` and row ``y`` of a stripe, with integer samples ``A(x, y)``:

- ``h(x, y) = sum over i of c[i] * A(x - 3 + i, y)``, a signed 16-bit intermediate kept unrounded;
- integer plane: ``A(x, y)``;
- horizontal plane: ``clip((h(x, y) + 32) >> 6)``;
- vertical plane: ``clip((sum over i of c[i] * A(x, y - 3 + i) + 32) >> 6)``;
- diagonal plane: ``clip((((sum over i of c[i] * h(x, y - 3 + i)) >> 6) + 32) >> 6)``;

where ``clip`` limits to 0 to 255 and ``>>`` is an arithmetic shift.
The vertical sum of intermediates needs 23 bits signed, and 17 bits after its first shift.
Rows -3 to 131 are the stripe's input rows, so every output row 0 to 127 has its eight vertical taps.
The Python model in ``model/`` is the bit-exact statement.
