Rauma-RIS implementation plan
=============================

Rauma-RIS is the shared half-sample reference server of a multi-rendition encoder.
It stores one window of 256 columns by 128 rows of 8-bit luma in four planes, integer and the three half-sample positions, and serves it to six requesters with a fixed latency.
It is built on ASAP7 as eight copies of one hardened partition, ``ris_bank``, and a top level, ``ris_top``, and closes at 1,056 MHz at the slow corner (SS, 0.63 V, 100 C) with on-chip variation, with hold also at the fast corner.

What is seen at the ports and registers is in the interface specification.
This plan gives the structure behind it, the sizes and margins, the floorplan, the clocking and the test plan.

Structure
---------

The window is cut into 16 stripes of 16 columns.
Stripe ``s`` is held in bank ``s mod 8`` at slot ``s div 8``, so each partition holds two stripes of each plane in four single-port SRAMs of 256 words by 128 bits (``fakeram_256x128``), one per plane.
A word is one row of one stripe.

Partition ``ris_bank``:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``ris_bank_ingest``
     - beat register, beat counter, ``ingest_ready``
   * - ``ris_hfilter``
     - ``FILTER_WIDTH`` lanes of the horizontal 8-tap filter, giving the 16-bit intermediates
   * - ``ris_line_buffer``
     - seven rows by 16 columns of integer samples and of intermediates, in flops, one clock gate per row
   * - ``ris_vfilter``
     - ``FILTER_WIDTH`` lanes of the vertical filter on integer samples (V) and on intermediates (D)
   * - ``ris_plane_writer``
     - word assembly, write schedule and ``plane_busy``
   * - ``ris_read_port``
     - request register, SRAM control, plane select and output register
   * - ``ris_sram``
     - wrapper of ``fakeram_256x128``, four instances
   * - ``ris_clock_gate``
     - wrapper of the integrated clock gate ``ICGx2_ASAP7_75t_R``

Top ``ris_top``:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``ris_ingest``
     - AXI4-Stream slave, stripe pointer, row counter, ``tlast`` check, loaded-stripe count, beat hand-off to one bank
   * - ``ris_port``
     - six instances; request queue of four, ``req_ready``, response register
   * - ``ris_arbiter``
     - eight instances; least-recently-granted order over the six queue heads, plane-busy mask
   * - ``ris_forward_xbar``
     - each bank's granted request to its partition
   * - ``ris_return_xbar``
     - tag pipeline and selection of each bank's word into the response register of the port that it granted
   * - ``ris_regs``
     - APB register file on ``apb_clk`` and its core-side responder
   * - ``ris_reset_sync``, ``ris_sync``
     - reset and bit synchronizers
   * - ``ris_reset_pipe``
     - eight instances; one reset register for each partition

Requests are served in order per port, because a port presents only its oldest request.
Ports do not depend on each other.
There is no reordering, replay or coherence logic.

Ingest and filtering
--------------------

A beat is one input row of one stripe with its apron, 23 samples.
The top accepts a beat at most every ``CYCLES_PER_BEAT`` cycles and hands it to its bank at the next edge.
A partition filters ``FILTER_WIDTH`` columns per cycle, so a beat takes 16 / ``FILTER_WIDTH`` cycles.
At a width of 8 that is two cycles per beat, 270 cycles per stripe and 1,080 cycles for a 64-column window advance.

The horizontal filter produces the unrounded intermediate of each half-sample column of the current row.
The line buffers keep seven earlier rows of integer samples and of intermediates, so the vertical filters see the eight rows ``y-3`` to ``y+4`` when input row ``y+4`` arrives, and output row ``y`` of all four planes is produced then.
Each line-buffer row is kept as groups of ``FILTER_WIDTH`` columns that rotate by one group each processing cycle, so every lane reads a fixed position and the line buffer needs no wide multiplexer.
The 8-tap sums are symmetric, so the pairs are added first and the constants (1, 4, 11, 40) are built from shifts and adds.
Each filter is two register stages deep, which leaves each stage at most a 10-term carry-save tree and one 16 to 24-bit adder.

Write schedule.
Each plane SRAM is written once per row.
For a beat taken at edge ``A``, the integer and vertical words are written at ``A + WRITE_LEAD`` and the horizontal and diagonal words one edge later, so at most half of a bank's planes are written at any edge.
At a width of 8 and back-to-back beats, the integer and vertical planes are busy at every other edge and the horizontal and diagonal planes at the edges between.

Read pipeline
-------------

Counted from the edge ``E0`` at which a port accepts a request:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - E0
     - port queue (the request is head in the next cycle)
     - spine centre
   * - E1
     - arbitration done, forward register
     - spine centre
   * - E2
     - partition request register
     - partition, spine edge
   * - E3
     - SRAM read
     - partition
   * - E4
     - plane select, partition output register
     - partition, spine edge
   * - E5
     - return selection, port response register
     - spine centre

The latency is 5 cycles without contention, against the limit of 8.
The depth from grant (E1) to SRAM (E3) is ``GRANT_TO_SRAM`` = 2, and the partition announces each plane write ``BUSY_LEAD`` = 3 edges ahead, one more than that depth because ``plane_busy`` is registered in the partition.
The arbiter therefore never grants a read whose SRAM edge is a write edge of its plane, and a read never waits inside the bank.
If placed timing ever needs a wire stage, it goes after the partition output register, for every bank alike, so that per-port order and the busy lead hold.
The three cycles of spare latency are kept for that.

Arbitration keeps one order of the six ports per bank as a 6 by 6 priority matrix.
The first eligible port in that order is granted and moved to the end, so a head that stays eligible loses to each other port at most once.

Throughput
----------

The sustained workload is six requesters reading independent blocks of 16 rows by two adjacent stripes with a random plane per block, in the 12 stripes that are not being reloaded, while 64-column window advances stream back to back.
Within a block the two words of a row are read one after the other.
The cycle model (``model/ris_cycle.py``) predicts the figure before the RTL runs (run R04), and the bench measures it (run R03).

.. list-table::
   :header-rows: 1

   * - order
     - loading
     - cycle model, mean of 20 seeds
     - bench
   * - row
     - yes
     - 3.852
     - 3.722
   * - row
     - no
     - 4.209
     - 4.142
   * - stripe
     - yes
     - 3.344
     - 3.391

Stripe order is under the 3.5 goal, which is why row order is part of the requester contract.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - planned cells
     - 26,000
     - 17,000
   * - cell ceiling in the limits
     - 52,000
     - 34,000
   * - SRAMs
     - 4
     - 32 in the partitions
   * - SRAM area
     - 5,618 um2 (4 x 16.72 x 84 um)
     -

``FILTER_WIDTH`` is set from the first synthesis to come nearest 26,000 cells per partition.
The area grows with the filter width mainly through the filter lanes, while the line buffers (2,688 flops) and the SRAMs do not depend on it.
The flow's first synthesis at a width of 8 gave 29,762 cells for the partition and 11,436 for the top (run R02).
The width therefore stays at 8, the widest allowed and the nearest to the plan.
The final synthesis gives 26,430 cells for the partition (run R06) and 10,448 for the top (run R22), which is about 61% of the top's 17,000 estimate, before clock tree and repair.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - capture
   * - ``core_clk``
     - 946.9 ps (1,056 MHz)
     - 10 ns
     - 10 ns
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - 10 ns

``apb_clk`` is asynchronous to ``core_clk`` in every mode, the test modes included.
Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` in all three modes, and there are no clock groups.
The uncertainty is 28 ps for setup and 8 ps for hold on every clock in every mode.
Derates are 5% early and late on cells and nets, and 10% on the SRAMs, which have only a typical timing view.

Budgets at the top ports are 380 ps for the requester ports in and out, 470 ps for the ingest and 4.0 ns for APB, each counted from the mean clock arrival at the registers.
At the top the partitions are blocks, so that mean is the top's registers' alone; read flat, with the partitions' registers among them, another register gives the reference, which on the R17 layout moved the output ports' required time 16.3 ps earlier and the input ports' hold 23.1 ps later at the slow corner.
The ECO after routing therefore repairs paths to output ports to 30 ps of setup and paths from input ports to 30 ps of hold at the slow corner, so that both readings pass (run R18).
Hold into a partition pin is read through the partition's view, which read the worst such path 1.7 ps better than flat timing of both netlists (run R18: +1.8 ps against +0.1 ps at FF, on partition 3's reset). The ECO therefore also gives every path into a partition pin 8 ps of hold at the fast corner, with a slower data cell where it has less and that cell keeps setup. Three scan inputs into partition 7 keep 6.8 to 7.9 ps, because their first cells carry the top's worst setup paths (run R22).

Two paths keep less than these margins, and neither needs them.
The scan output ``scan_out[124]``, from the last flop of a chain in partition 5, keeps +19.3 ps of setup at sign-off and +5.6 ps flat in functional mode, against the scan ports' functional budget of 378.8 ps (run R22).
The tester reads the scan outputs only in shift and capture mode, on the 10 ns test clock, where flat timing gives this path 5,431.8 ps of setup at SS (run R25).
The functional budget keeps the port timed in every mode, and nothing in the chip samples ``scan_out[124]`` in functional mode, so its reading there needs no margin beyond a positive slack.
The three scan inputs into partition 7 (``scan_in[181]``, ``scan_in[168]`` and ``scan_in[177]``) keep 6.8 to 7.9 ps of hold at FF through the partition's view in the ECO's reading, and sign-off reads +6.6 ps on ``scan_in[181]`` (run R22).
Read flat into the partition's first scan flop, they keep 15.4 to 17.3 ps in functional mode and 19.1 to 21.0 ps in shift mode at FF (run R25), so the view is 8 to 9 ps pessimistic on these paths, and the 8 ps margin that covers the view's optimism on other paths is already met.
The requester and ingest pins are far from the spine centre, so their registers have about 540 ps of the cycle for the wire and the first logic.

The top reads each partition through timing views written from the routed partition, one corner a session, with no driver on any port.
OpenSTA's ``write_timing_model`` gives each input one scalar setup and one scalar hold constraint, timed at the transition that the session puts on the port, and leaves the derates out: views written with and without them are the same file.
The top delivers the partitions' inputs with transitions of 20 to 330 ps at the slow corner, and sign-off derates a view's delay arcs but not its check arcs.
Each input's setup and hold constraints are therefore written as tables over the input's transition, from 5 to 640 ps, with the derates in them.
At each transition the worst slack through the input is read with the SDC's derates, and the entry is the scalar plus the slack that the transition and the derates take away.
On the R14 layout the scalar views passed the worst path into partition 3 at +29.2 ps, the tables read -20.0 ps, and flat timing -16.2 ps (run R16).

Resets
------

Both resets are asynchronous at the pins.
Each is synchronized by two flip-flops in its own domain and applied synchronously, since no ASAP7 scan flip-flop has an asynchronous reset.
In test mode (``scan_mode``) the pin drives the logic directly.
The top registers the core reset once per partition on its way out, so a partition enters and leaves reset one edge after the top.

Every clock gate in front of reset flops has its enable forced on while its domain is in reset, because a synchronous reset cannot reach flops behind a closed gate.
One edge with the gates open is enough, and the minimum length of 4 edges of each domain's clock also covers the synchronizer's uncertain edge (see the interface specification, section Clocks and resets).

The register handshake is cleared by the APB reset alone, seen in the core through its own synchronizer.
A core reset leaves the core side's acknowledge and response registers as they are and only holds off the next take, so a request taken before the reset completes with that take's result and is never taken twice.
The response registers have no reset and are loaded only at a take, because the APB side can read them at any edge from the take until the request falls.

Before the core reset has acted with ``core_clk`` running, the core side's reset synchronizer, request synchronizer and acknowledge hold their power-up values, and a take or an acknowledge from them would survive the reset.
The APB side therefore raises a request only while ``core_live`` (``core_rst_n`` synchronized on ``apb_clk``) is high and its synchronized acknowledge is low.
With the request low, the core reset's first 3 edges flush the request synchronizer and the acknowledge, and ``core_rst_n`` rises after the fourth at the earliest, so the first request after a power-up meets a core side that its reset has cleared.
A stale acknowledge that reaches the APB side's synchronizer late only delays the request, since none is raised while that synchronizer reads high.

Floorplan
---------

Partition.
The partition is a 1.5:1 rectangle at 52% starting utilization.
With 5,618 um2 of SRAM and about 3,600 um2 of cells the core is about 17,800 um2, 163 by 109 um.
The floorplan script derives the size from the synthesized area.
All pins are on the north edge in the partition's own frame, which faces the spine.
The four SRAMs stand against the south edge in two facing pairs.
The integer and vertical SRAMs face a logic column in the west half, which holds the integer line buffer and the vertical filter.
The horizontal and diagonal SRAMs face a logic column in the east half, which holds the horizontal filter, the intermediate line buffer and the diagonal filter.
The strip between the SRAMs and the pin edge holds the beat register, the read port and the plane select.
SRAMs sit flush with the core edge, since rows under 14 um get no tap.
Signals route on M1 to M6.

Top.
Two rows of four partitions stand beside a central spine.
Banks 0 to 3 form the north row, west to east, mirrored about the x axis so that their pin edges face the spine, and banks 4 to 7 form the south row.
Channels between partitions are set to 8 um, which the floorplan rounds up to 8.262 um on the column grid, and hold no cells.
All top logic sits in the spine, with the ports, arbiters and crossbars at its centre.
The requester pins sit on the south edge, centred in port order, and reach the spine on M7 over the two middle south partitions.
Ingest and APB pins sit on the north edge, centred.
Clock, reset and scan pins sit on the west and east edges at the spine.
Signals route to M7, and M8 and M9 carry the power mesh.
Global routing assigns layers by resistance, because the plain assignment put long port and partition nets on M2 for up to 320 um.

The scan ports of each partition come straight from the top's scan pins, and the partitions' scan pins lie about 140 um or more from the west end of their pin edge.
A scan input of partitions 1 and 5 therefore runs up to 346 um from the west die edge, and those of partitions 2 and 6 about 180 to 205 um from the east edge.
Timing repair after the clock tree removes buffers that it reads as slower than the wire they split, and on run R29 it left one buffer to drive up to 276 um into a partition pin: the routed wire took 98.7 ps and arrived with 301 ps of transition, and the path missed setup by 45.9 ps.
After the global-route repair, every feed from an input port to a single partition pin, and every chain from a driver to an output port on the west or east edge, that is longer than 100 um is therefore rebuilt as a line of BUFx6f LVT buffers: one beside the port and one at most every 100 um after it, on the straight line between the ends, with the buffers already on the chain moved into the first positions.
A feed whose line would cross a partition keeps its buffers.
No later step removes a buffer.
On R29's global-route database this rebuilds 140 input feeds and 135 output feeds, with legalisation moves of 1.7 um at most, and the worst of the scan inputs into partition 1 goes from -117.2 to -48.7 ps of setup read with placement estimates.
On the routed top of run R30 no scan port or partition scan pin is over the slew limit, and the feed from ``scan_in[131]`` to ``u_bank5/scan_in[11]`` takes 173.6 ps over about 344 um and arrives with 80.2 ps of transition. It is still the top's worst setup path, at +11.8 ps at SS in the sign-off command's timing check (+11.7 ps in the ECO's plan); the flow's final report reads -7.0 ps, because it reads the SDC written at global routing, whose reference register for the port budgets the ECO's clock trades left 18.7 ps later.

The spine's horizontal load at its centre is about 512 return wires from each side, 184 ingest wires, the forward requests and the scan chains, about 860 wires across one cut.
With M2, M4 and M6 at about 50 tracks per um and half of them usable, the spine needs about 35 um, so the first floorplan gives it 50 um, and global routing decides.

Power
-----

The partition has M1 and M2 rails and M5 and M6 straps, and its supply pins are its M6 straps, so M7 stays free for the top.
The top's mesh is on M7, M8 and M9, and reaches the partitions' M6 pins through M7 straps placed between groups of bus wires.
Every via array from M6 to M7 has a cut pitch of 0.078 um, since the default arrays break the V6 spacing rule.
Each SRAM is taken as 3 mW.
The 3% static drop is shared as 1.0% for the partition and 2.0% for the top, because the drops of the two levels add.
The top's M7 straps are 0.288 um wide in pairs every 10.8 um, its M8 straps 1.6 um in pairs every 5.4 um, and its M9 straps 1.6 um in pairs every 10.8 um.
The spine's cells drop mostly along their M1 and M2 rails between M7 straps, which is why the M7 pitch is short.
The rules limit M8 and M9 to 2.0 um of width and want 1.0 um beside a wide strap, so the mesh gains metal by pitch and not by width.
The chip's bumps feed the top through its M9 straps in seven rows 43.2 um apart about the spine centre.
Along a row the rails alternate, one bump of each rail every 43.2 um, and from one row to the next the rails swap places, so that each rail has a bump every 21.6 um across the die in one row or the other.
For the drop analysis each bump is a 16 um square over the M9 strap of its rail, and feeds that strap at three points along it inside the bump.

The sign-off command reads a partition at the top as its LEF and draws the partition's current, its own run's 28.4 mW, at the midpoint of each of its 21 M6 supply pins of each rail.
Each partition's current therefore enters along its centre line, and the top must bring it there from the bump columns, which lie up to 21.6 um to either side, and along the M6 pins from the nearest M7 straps.
M8 carries it sideways, which is why its pairs are twice as dense as those of M9, and the partitions whose centre lies farthest from an M7 strap (2 and 6, 6.1 um) have the worst drop (run R26).
The partition's M6 straps are fed only where the top's M7 straps land, and none land under the requester bus, so an edge SRAM of a middle south partition can draw its current along tens of microns of M6.
The partition's drop must therefore be analysed with its supplies fed only at those landing points, for the worst of the eight positions, and not over the whole of its M6 straps as a stand-alone run assumes.

Clock tree and gating
---------------------

``core_clk`` enters at the west edge of the spine and runs to the spine centre, and an H-tree along the spine feeds a tap at the centre of each column of two partitions.
Each tap drives the clock pins of the north and south partition of its column and the top's flops near it.
Every partition has the same insertion delay, read from its timing view, and the top balances its own flops against it.
Skew across the hierarchy must stay within 100 ps, measured by the project's flat-timing script over every clock pin of the clock, the SRAMs' included.

Inside a partition the tree builder would give the four SRAMs a macro tree of their own, arriving well before the registers.
Their clock pins are therefore taken off the clock before the tree is built and hung afterwards on the nearest tree net that feeds clock gates.
There they would still be clocked a gate and its subtree ahead of the registers: 136.0 to 223.7 ps from the partition's clock port at SS, against 260.2 to 344.0 ps for its registers (run R28, placed, after repair), which alone spreads the arrivals across the hierarchy well over the limit.
Each SRAM's branch therefore takes clock buffers (``BUFx12f``), one a pass, until its late arrival at the slow corner reaches the median of the registers' late arrivals.
In run R29, 30 buffers bring the four SRAMs to 310.8 to 317.9 ps against a median of 312.2 ps.
The SRAM read paths keep about 400 ps of setup at SS, and hold repair takes up the later capture at the SRAM inputs with 11,011 hold buffers in place of 8,780 (runs R29 and R28, after the tree).

The tree builder closes a branch once it holds 15 sinks, however far apart they lie.
Along the spine it clustered clock gates and partitions four to a buffer within 338 um, and the corner partitions' clock pins hung 125 um from their buffer with 330 ps of slew, against the 60 ps limit (run R10).
After the tree is built, every leaf whose register, gate or partition pins spread over more than 40 um, or lie more than 40 um from its driver, gets one buffer for each 40 um group of them.

The tree builder balances each partition by the one insertion delay in its view and clusters the clock gates coarsely.
After the first full pass the top's leaves spread over about 115 ps and the partitions' registers arrived up to 125 ps ahead of the top's (run R11, as R12 records).
The top therefore balances its tree itself once it is built, at the slow corner with clock wires estimated at the M7 rate, which came within 15 ps of most of R11's routed arrivals (run R12).
Every top register is brought up to the latest register arrival.
Every partition clock pin is brought up to that arrival less the partition's median register latency (270 ps, read flat in run R12) and an advance of 15 ps.
The advance favours the paths out of the partitions, whose ``plane_busy`` outputs cross the spine into the ports' logic.
Each partition's own registers spread from 52 ps before to 31 ps after its median (run R25, read flat at SS), and the top's about 30 ps around the target, so a larger advance would break the 100 ps limit on skew across the hierarchy.
The added delay is a chain of tree buffers on the highest net whose whole subtree is early.
After routing, the ECO on the routed database trades the flavour of the buffers above each partition pin between SLVT, LVT and RVT, towards the same target, as long as hold and the worst setup slack keep their floors.
Each trade is weighed by the partitions' squared distances from the target and, ten times over, by the square of the amount by which the span from the earliest to the latest register of both levels (each partition counted from 52 ps before to 31 ps after its median) exceeds the 100 ps limit less an 8 ps margin.
A buffer above a partition may also clock up to 64 of the top's registers, whose arrivals then count in the span, because the chain above partition 1 also drives a chain of delay buffers to top registers.
Chains kept below the clock gates would stop with their branch in idle, but they left the gates' own clock pins far ahead of their registers, and the gates' enables then missed setup.

The scan chains are stitched by place before the tree exists, so most links joined flops on different branches.
Those clocks part near the root, and the hold check of each link then carries the on-chip variation of several hundred picoseconds of tree.
After the tree is built, each chain keeps its ports and flops, and its flops are regrouped so that those of one leaf net follow each other.

Each partition gates its clock near its root in groups (beat register, filter and line buffer, plane writer, read port), and each line-buffer row has its own gate.
Their enables come from registers on the ungated branch one cycle ahead, because the gates see an early clock.
The beat registers are gated by ``ingest_valid`` in the partition and by ``s_axis_tvalid`` at the top.
The top gates its queue, crossbar and response registers by their valid bits, with the gates low in its tree, close to their flops.
Full-load standard-cell power is small because only one bank filters at a time, so the idle target of 15% of full load leaves little room for ungated flops, clock trunks and leakage.
The aim is at least 95% of flops behind gates.

Clock budget
~~~~~~~~~~~~

The budget below is measured flat on run R27, with both levels' extraction, propagated clocks and the 5% derate on the late arrivals.
Partition pins are read at the input of each partition's root buffer (``u_bankN/clkbuf_0_core_clk/A``).

.. list-table::
   :header-rows: 1

   * - Stage
     - SS (ps)
     - FF (ps)
   * - ``core_clk`` pin to the eight partition pins
     - 472.0 to 481.5 (spread 9.4)
     - 288.5 to 323.3 (spread 34.8)
   * - Partition pin to its registers, median
     - 264.3 to 267.4
     - 158.3 to 159.4
   * - Spread of one partition's registers
     - 83.6 (212 to 299 from its pin)
     - 55.0 (126 to 183 from its pin)
   * - Partition pin to its SRAM clock pins, median
     - 156.8 to 159.8
     - 99.0 to 100.1
   * - ``core_clk`` pin to the top's registers
     - 733.3 to 786.0 (spread 52.7)
     - 428.7 to 467.8 (spread 39.0)
   * - ``core_clk`` pin to every register of both levels
     - 687.0 to 786.0 (spread 99.0)
     - 415.7 to 504.7 (spread 89.1)
   * - ``core_clk`` pin to every clock pin, the SRAMs' included
     - 641.3 or earlier to 786.0 (skew at least 144.7)
     - 423.4 or earlier to 504.7 (skew at least 81.3)

The eight partitions agree to within 3 ps in their own trees, and one partition's own spread (83.6 ps at SS) takes most of the 100 ps limit.
In this layout the SRAM clock pins hang on the root net that feeds the clock gates, about 107 ps at SS ahead of the median register, so at least two SRAMs in each partition arrive by 641.3 ps at SS (the latest partition pin, 481.5 ps, plus the largest SRAM median, 159.8 ps), and the skew counted over every clock pin is at least 144.7 ps at SS: the 100 ps limit is missed.
The partition flow now pads each SRAM's branch to the median of its registers (Clock tree and gating above); on the routed top of run R29, before its ECO, the SRAMs arrived at 718.9 to 760.8 ps at SS and 438.4 to 485.6 ps at FF, inside the registers' 662.9 to 781.0 ps and 400.8 to 497.6 ps.
On the signed-off layout of run R31, the build of release 1.1, flat timing reads every clock pin at 665.3 to 760.7 ps at SS and the SRAMs at 721.2 to 731.8 ps at SS and 441.1 to 476.2 ps at FF, and the skew over every clock pin at 95.4 ps at SS and 84.7 ps at FF, within the limit.
The late derate stretches the whole spread, which adds about 4.7 ps at SS and 4.3 ps at FF to the skew.

At SS the latest registers are now the top's: the response registers of port 2 (``g_port[2].u_port/rsp_data``) at 786.0 ps, 10 ps after the latest partition register.
Run R25, on the same placement and tree before the new power grid, read them at 772.0 ps and the spread of the registers as 93.7 ps.
The ECO after routing chooses the flavour of the clock buffers from its own extraction, which the denser M8 above the M7 wires changed, and its trades left that branch later (run R27).
Without the top's registers the spread of the registers at SS would be 90.2 ps, so a faster flavour on the buffer above those registers is the cheap cause to take.

The paths that cross the hierarchy part from each other close to the root (``clkbuf_0_core_clk`` or the first wire buffer after it), so nearly the whole tree is uncommon.
The uncommon clock delay of a launch and a capture together is about 1,100 ps at SS and 650 ps at FF, and the derate on it costs 54 to 58 ps of hold at SS and 31 to 34 ps at FF, after 9 to 26 ps of common-path credit (run R25).
The worst such path at FF in run R25 (``u_bank5`` read data into the response register of port 2) kept 5.5 ps of hold, against 41.7 ps without the derate. In run R27 the worst path across the hierarchy keeps 1.3 ps of hold at FF in flat timing.

At FF the corner partitions (0, 3, 4 and 7) arrive 20 to 35 ps after the middle ones, because their branches carry 107 to 122 ps of wire against 72 to 80 ps with one buffer stage fewer (run R25).
The balance was struck at SS with cell delay, which shrinks at FF while wire delay does not.
FF does not set the skew limit, so this is left as built.

Top-level ECO
-------------

After routing we repair the top once more on its own extraction, starting from the routed database before fill, in a flow variant of its own (``eco``, made by ``top-eco``).
That variant then finishes as the main flow does, and sign-off and the final checks read it.

The repair changes the threshold voltage of cells first.
The SLVT, LVT and RVT flavours of an ASAP7 cell share their layout apart from the implant, so a Vt swap moves no wire and nothing is routed again.
Repair that adds cells needs global routes, which a routed database no longer holds (RSZ-0074), and running global routing again made the detailed router route every net anew.
A path that the Vt swaps leave failing therefore takes another drive of the same function for one of its cells.
That cell is legalised with every other cell held in place, and only its nets are routed again, within the global routes that the database keeps.
A hold miss that no slower cell can mend gets a buffer ahead of its pin. The apply session runs the global router incrementally around its edits, so that the new nets get global routes and the others keep theirs.

The ECO runs in three sessions, chosen by ``ECO_PHASE``, and a repair session after them:

- ``plan`` extracts, decides the swaps and writes them to ``eco_swaps.txt``.
- ``apply`` makes the swaps on the routed database as it came and routes the sized cells' nets. Its result is kept as ``5_2_route_apply.odb``.
- ``markers`` runs the same router pass on the unchanged routed database, as the reference for the router's markers after the apply session. It needs only the starting database, so it runs beside the others.
- The repair session (``eco_repair.tcl``) reads the apply session's router report. A marker on a net that the ECO routed again is the ECO's own. In each round, up to two, the session destroys those nets' wires, puts an obstruction over each such marker's box on its layer, and routes them again with another order of the router's nets; the obstructions are removed before the database is written. A marked net that the starting database holds gets, in place of its global route, one global-route box for each wire segment and via of its wire in that database, which is read beside the design: the router then finds again the tracks that the net held before the ECO, which the ECO set free when it destroyed the wire. A marked net that the starting database does not hold, a hold buffer's new net, has its global route widened instead by one row of global-route cells on each side of the marker's layer within 1 um of the marker. The marker comparison then reads the report of the last routing.

  A net's global route can hold it to rows whose free tracks all pass too near a power via landing. The column of landings that joins an M7 strap to the rails leaves two M6 tracks in each 540 nm that keep the kit's 72 nm from both its VDD and its VSS landings, and a net routed again within the same global route takes the same track (run R31). Its wire in the starting database crossed there legally, on tracks that the ECO set free when it destroyed that wire.

The plan session never writes the database, because the extraction takes the router's patches off the wires in memory, and a database written after it lost them (11,476 M2 minimum-area markers in run R13).

The router of the apply session can stop with DRT-1231 on a pin of a net that the ECO did not touch: on R29's database it found the scan enable of one SDFHx1 flop without an access point, and with that net routed again, the scan enable of another, 15 minutes into each attempt.
The make recipe then reads the pins from the session's log and runs the session again from the routed database with those nets routed again too. If the router stops once more, a third session makes only the Vt swaps, which route nothing, and leaves out the plan's sizings. Routing again the scan enables of every SDFHx1 flop at the top (67 nets) did let the router finish on R29's database, but it took 76 minutes.

The plan session repairs in this order:

1. Drivers over the slew target take a faster flavour.
2. Data cells on paths under the setup margin of 10 ps go from RVT to LVT, and combinational cells from LVT to SLVT.
3. Clock buffers above the top's latest registers take a faster flavour.
4. The buffers above each partition's clock pin are traded towards the skew target, as described under Clock tree and gating.
5. The data cells are swapped again as in step 2.
6. Cells on paths still under the setup margin take another drive.
7. After an input port whose hold is under the port margin at the slow corner, the first data cell is made slower.
8. On a path into a partition whose hold is under its margin at the fast corner, one data cell is made slower.
9. A partition pin still under that margin, or any pin still missing hold, gets a BUFx2 RVT ahead of it, up to three in series, as long as the pin keeps its setup margin and the worst setup slack does not fall. The buffer is placed 2 um outside the partition's edge, or at the pin of a top cell, and is legalised there.

Paths to output ports are repaired to the port margin for setup.
Hold keeps its floor throughout, which is 5 ps or the worst hold slack before the setup repair where that is lower.

RTL freeze
----------

The RTL is frozen at commit ``fadb6d4``.
Both levels were taken to a routed GDS on it (runs R06 and R09).
The only RTL change that those runs called for is a reset guard on the partition's simulation assertion, which adds no logic, and its reason is the failing gate-level runs of R09.
It was made at commit ``bf7791f``, and the assertion now waits until the partition has seen its reset. Commit ``74d7645`` moved the start value of that guard's flag into an initial statement, which the unit bench's lint wants, so ``rtl/ris_bank.sv`` differs from ``fadb6d4`` in simulation-only code.
Any later RTL change needs a reason from a report, a review or a failing test.
Two such changes touch logic, both in the register handshake of the top.
Commit ``d160189`` repairs the handshake across a core reset in ``ris_regs_core``, whose failing test is the top bench's run ``reg_reset``.
Commit ``f8db2f0`` holds the APB side's request until ``core_rst_n`` is high, so that a core clock that starts after the APB side is in use cannot end a transfer with the core's power-up state, and its failing test is the run ``reg_power_up``.
They change only the top, and no layout with them has been signed off yet (runs R28 to R31).

The outlines that the 52% starting utilization and the floorplan give are these:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - die area (um2)
     - core area (um2)
   * - ``ris_bank``
     - 168.858 x 113.940
     - 164.538 x 109.620
     - 19,239.7
     - 18,036.7
   * - ``ris_top``
     - 700.218 x 277.830
     - 700.218 x 277.830
     - 194,541.6
     - 194,541.6

The top's core is its whole die, because the partitions reach its edges and the top logic keeps to the spine.

Cell list
---------

The approved list is derived at build time from the installed kit by removal only.
It removes every cell with a fractional drive, every AOI and OAI cell with a three-high stack together with the AO and OA cells built on such a stage, and every SLVT flop, latch and clock gate.
Physical-only cells (tap, filler, decap, tie) are not logic cells.
SLVT combinational cells are held to 32% of instances at each level.
The top is synthesized and placed from LVT and RVT cells only, because synthesis with SLVT filled its crossbars with SLVT beyond that share; only its ECO after routing takes single combinational cells and clock buffers on failing paths to their SLVT twin, or single cells to another drive of the same flavour, or, after an input port whose hold is under its margin, to a smaller drive or a slower flavour.
The list feeds the don't-use list of synthesis, clock tree, repair and fill, and an audit counts every instance of each final netlist against it.

Scan
----

Chains hold at most 250 flops of one clock domain, and none ends on a synchronizer's first stage.
Each partition has 24 chains and the top 8 (seven on ``core_clk``, one on ``apb_clk``).
Scan flops are swapped in and stitched by the project's own database scripts after placement, because the flow's ``scan_replace`` fails on ASAP7.
ASAP7 scan flops have only an inverted output, so chains invert.

Verification
------------

The Python model is the bit-exact statement of the four planes and writes the vectors that the bench checks against.
The self-checking top-level testbench is written from the interface specification, independently of the RTL.
It checks every response against the plane contents at the response's SRAM access edge, and it covers the review findings in the runs that the design review names.
The partitions are tested where they stand, inside the top.

The sign-off command covers function, timing, layout, power and drop at each level.
Our own checks, run by ``make signoff`` after it, cover what it does not measure:

- flat timing of both final netlists with each level's extraction, in every mode at SS and FF, with skew across the hierarchy over every clock pin of both levels, the SRAMs' included;
- a four-state reset simulation in Icarus of the RTL and of the final netlists, in which no control output may be unknown after reset;
- the cell-list and SLVT audit of both final netlists;
- the share of flops behind clock gates, and the idle-to-full standard-cell power ratio from the idle and workload runs;
- the static drop of the partition fed only at the top's landing vias;
- a shift simulation through every scan chain at both levels;
- utilization, channel widths, pin sides, macro orientation and routing layers of both final layouts.

Each of them has a bad input under ``tests/cases`` on which it must fail.
The sign-off SDCs put no slew limit on clock paths, so no clock-slew measurement of our own is made.
Sign-off's clock check holds the clock-pin slew to 60 ps at TT, and the flow's SDC holds every pin, clock pins included, to 320 ps.
