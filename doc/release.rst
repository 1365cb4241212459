Rauma-RIS release 1.1
=====================

Release 1.1 is the design of commit ``d5e01a4``.
Run R31 built it with ``make -j2 signoff`` and ``make handoff HANDOFF_RUN=R31`` from a clean clone with an empty home folder, started again in the same clone as the top's ECO and its repair changed; the run's record gives each start.
The commits after ``d5e01a4`` that lead to this release change only documents, the recorded figures and ``signoff/pending``, which no longer holds a row.
The full ``signoff run`` ends in SIGNOFF PASS for ``ris_bank`` (28 checks passed) and for ``ris_top`` (29), and every one of the project's own checks passes, flat timing of both final netlists in every mode and corner among them.
``signoff run --release`` on that build, with its own output folder for each level, passes at both levels: SIGNOFF PASS ris_bank with 29 checks passed, and SIGNOFF PASS ris_top with 30, the comparison with the recorded figures included.

The hand-off in ``build/handoff`` holds, for each level, the GDS, the final netlist with its scan chains, the SPEF (one set of RC rules serves every corner), the LEF, Liberty views at the slow, typical and fast corners with their check-table reports, the SDC of each mode, the scan chain order, the cell-list audit and the idle-to-full power figures.
Its ``MANIFEST`` gives the commit, the run, the verdicts and a SHA-256 checksum for every file.
The integration notes describe what the chip needs of ``ris_top`` and what ``ris_top`` needs of its partitions.

Changes since release 1.0 (commit ``da73a36``, run R27):

- A transfer to a core register that meets a core reset completes with the result of the take before the reset or of one take after it, and its status and data always match the take whose effect stands; a take or an acknowledge from the core's power-up state never ends a transfer (commits ``d160189`` and ``f8db2f0``; the interface specification, What a core reset does). Release 1.0 could give a refused ``STRIPE`` write a status of accepted, take a write twice, or return the reset value to a ``STRIPE`` read.
- Each partition balances its SRAM clock branches to the median arrival of its registers (commit ``b2667d6``), and the skew across the hierarchy over every clock pin, the SRAMs' included, is 95.4 ps at SS and 84.7 ps at FF against 100 ps. Release 1.0 missed the limit at 144.7 ps at SS.
- The top rebuilds its long feeds between its scan pins and the partitions as repeated lines, and its ECO puts a hold buffer ahead of a partition pin whose hold miss no slower cell mends.

Open at this release:

- The top's margins are thin: setup +8.0 ps through the partition's views and +5.1 ps in flat timing at SS, hold +4.5 ps at FF, skew 4.6 ps under its limit at SS, and an idle-to-full power ratio of 14.95% against 15%.
- DRC is checked by the sign-off command in sampled windows only (398 of 1,988 at the top, 41 of 204 in the partition).
- The partitions' hold buffers on scan links (about 10,000 cells in each partition), the typical-only SRAM view, the scalar reset arcs in the top's Liberty views and the other weaknesses that the README lists.
