Rauma-RIS release 1.0
=====================

Release 1.0 is commit ``da73a36``.
Run R27 built it with ``make -j2 signoff`` and ``make handoff`` from a clean clone with an empty home folder, in 3 h 46 min and 1 min.
The full ``signoff run`` ends in SIGNOFF PASS for ``ris_bank`` and for ``ris_top``, and every one of the project's own checks passed as they stood then, with skew across the hierarchy counted at the registers alone.
``signoff run --release`` on that build, with its own output folder for each level, passes at both levels: SIGNOFF PASS ris_bank with 29 checks passed, and SIGNOFF PASS ris_top with 30, the comparison with the recorded figures included.

The hand-off in ``build/handoff`` holds, for each level, the GDS, the final netlist with its scan chains, the SPEF (one set of RC rules serves every corner), the LEF, Liberty views at the slow, typical and fast corners with their check-table reports, the SDC of each mode, the scan chain order, the cell-list audit and the idle-to-full power figures.
Its ``MANIFEST`` gives the commit, the run, the verdicts and a SHA-256 checksum for every file.
The integration notes describe what the chip needs of ``ris_top`` and what ``ris_top`` needs of its partitions.

Open at this release:

- Skew across the hierarchy misses the 100 ps limit: counted over every clock pin, the SRAMs' included, it is at least 144.7 ps at SS, because each partition clocks its SRAMs about 107 ps ahead of its median register. The registers alone spread over 99.0 ps at SS, and the worst hold across the hierarchy in flat timing is 1.3 ps at FF.
- A core reset during a transfer to a core register can give a refused ``STRIPE`` write a status of accepted, take a write twice, or return the reset value to a ``STRIPE`` read. The repair is on ``main`` (commits ``d160189`` and ``f8db2f0``) and is not in this release's layout.
- DRC at the top is checked by the sign-off command in sampled windows only (398 of 1,988).
- The partitions' hold buffers on scan links (about 10,000 of the 35,191 cells in each partition), the typical-only SRAM view, the scalar reset arcs in the top's Liberty views and the other weaknesses that the README lists.
