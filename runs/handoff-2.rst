Hand-off views on the final layouts, read back
==============================================

``make handoff`` ran as ``handoff-2`` in the clean clone of commit 7b87c97
that the closing run ``clean-2`` used, and wrote ``build/handoff/``
(207 MB) there. It started while that run was still signing off the
partition, so its own make took the top from synthesis to GDS, and the
top's sign-off then found those stages up to date and read the same files
(``runs/clean-2.rst``). The MANIFEST gives the partition's final database
as written at 01:09:55 UTC and the top's at 01:23:04 UTC.

``make handoff-check`` then read the folder back in the same clone and
passed with 0 faults at a tolerance of 5 ps. Its report,
``build/handoff_check/report.txt``, lists no fault. Nothing in the folder
is committed.

The folder
----------

The LEF is 280.26 x 186.84 um with 362 signal pins on M4 along the west edge
and 260 on M6 along the east edge, obstructed on M1 to M8, with the 8 VDD
and 10 VSS straps on M9 as power pins. The pin positions and the M9 straps
are those of ``handoff-1``. The clock table holds the 4 partitions and the
44 clock pins of the 24 SRAMs, all within budget, and the scan table the 22
chains of 661 to 1,084 flops, 10 of them inverting. The hand-off SDC takes
its numbers from ``u_resolve.g_skid[0].entry_data[14]`` at SS (late
449.2 ps, early 394.0 ps) and ``u_dispatch.flight_valid[1]`` at FF (late
254.0 ps, early 223.2 ps).

======================================== ================ ================
figure                                   ``handoff-1``    ``handoff-2``
======================================== ================ ================
mean clock arrival, SS / FF              407 / 237 ps     411 / 237 ps
SRAM clock pins at SS                    367 to 464 ps    396 to 446 ps
SRAM clock pins at FF                    212 to 267 ps    224 to 261 ps
worst partition to top skew, SS / FF     84 / 52 ps       59 / 40 ps
``frag_data`` input ``-max``             999.5 ps         1,009.2 ps
largest model against flat difference    3.8 ps           3.3 ps
numeric SDC outputs tighter, SS / FF     24.7 / 21.9 ps   22.6 / 12.3 ps
======================================== ================ ================

Model against flat
------------------

The check timed the SS and FF Liberty models as a black box and both levels
flat (the two netlists, the top's SPEF and the partition's SPEF once for
each instance) in the router's timer, with the hand-off SDC, in both modes
at SS and at FF. The shift mode gave the same differences as the func mode
below. The model and flat columns give the worst slack of the group, and
the largest column the largest model minus flat difference at any one port
of it (ps).

============================================ ===== ============= ======= ============= ======= ================
group                                        ports setup at SS           hold at FF            clock to output
                                                   model / flat  largest model / flat  largest largest, SS / FF
============================================ ===== ============= ======= ============= ======= ================
``frag_data``                                288   193.5 / 192.4 +1.2    37.2 / 38.5   -1.3
``frag_valid``                               1     174.5 / 173.3 +1.1    51.4 / 52.6   -1.2
``kill_*``                                   23    61.6 / 60.5   +1.2    40.7 / 42.0   -1.3
``rsv_ready``                                1     150.3 / 150.4 0.0     18.5 / 18.9   -0.4
``rst_n``                                    1     298.3 / 297.2 +1.2    35.7 / 36.9   -1.3
``scan_in``                                  22    163.4 / 162.2 +1.2    39.2 / 40.5   -1.3
``frag_ready``                               1     155.3 / 157.5 -2.2    136.8 / 135.9 +1.0    +2.2 / +1.0
``retire_*``                                 2     103.0 / 105.1 -2.1    72.9 / 72.0   +1.0    +2.1 / +1.0
``rsv_data``                                 256   138.9 / 140.6 -2.4    54.2 / 53.3   +1.0    +2.4 / +1.0
``rsv_valid``, ``rsv_last``, ``rsv_restart`` 3     166.5 / 168.3 -1.9    88.6 / 87.8   +0.8    +1.9 / +0.8
``scan_out``                                 22    138.2 / 139.7 -3.3    27.7 / 26.8   -1.1    +3.3 / -1.1
============================================ ===== ============= ======= ============= ======= ================

``scan_en`` is held by case analysis in both modes and is not timed. The
largest difference is 3.3 ps, at the setup of ``scan_out[16]`` at SS. The
signs are those of the first read-back, in which the model clocks the slice
a little late. It is optimistic by at most 1.2 ps for input setup at SS and
1.0 ps for output hold at FF.

The numeric SDC was also timed on the routed top against the source
constraints, as ``make handoff`` does. Inputs came out equal. Outputs came
out up to 22.6 ps tighter at SS (``rsv_data``) and 12.3 ps at FF, which is
the clock reconvergence credit that a number cannot carry. These figures
were computed again from the sessions' port tables in
``build/handoff_work/``, which also give hold at SS and setup at FF with
the numbers 158 to 195 ps away from the reference register (for example
-111.7 ps of hold at ``rsv_ready`` at SS against +59.1 ps).

Layout against the abstract
---------------------------

The GDS has one top cell, ``rop_slice``, with the LEF's outline::

    GDS 624 of 624 pin labels inside their LEF shapes, 624 on pin shapes; cells placed: fakeregfile_128x64 8, fakeregfile_64x64 4, rop_blend 4

The three models name the kit's corners (0.63 V 100 C, 0.70 V 25 C and
0.77 V 0 C), and so do the partition's.

The MANIFEST
------------

The MANIFEST was written while the closing run was still signing off the
partition in the same clone, before any sign-off report was there::

    written 2026-12-22 01:24:19 UTC
    # sign-off reports
    none found at build/signoff/*/report.json

It therefore claims no sign-off coverage. The GDS it lists (sha256 9d2eb0c0...)
is the file that the top's sign-off read afterwards, by its checksum in
``build/signoff/rop_slice/report.json``. Once both reports were in place,
``make handoff`` ran again in the clone (52 s, nothing rebuilt) and wrote a
MANIFEST that finds both and states coverage for every file that a sign-off
run read::

    build/signoff/rop_blend/report.json: PASS, rop_blend
      build/rop_blend/final.gds 017409949abc9975: unchanged since that run
      covers these files: yes
    build/signoff/rop_slice/report.json: PASS, rop_slice
      build/rop_slice/final.gds 9d2eb0c0f63fbf22: unchanged since that run, the source of gds/rop_slice.gds
      covers these files: yes

``make handoff-check`` passed again on that folder (0 faults, tolerance
5 ps).

Not checked
-----------

- The TT models and the partition's own models were checked only for their
  corner, not timed against flat timing.
- Setup at FF and hold at SS with the hand-off SDC.
- The slice's internal paths, which no port model holds (``make check-flat``
  in ``clean-2``).
- Antennas at the chip level. Neither LEF has antenna values.
- DRC and LVS of the folder's GDS as part of the read-back, and the views in
  any timer but the router's.
- ``make handoff-check-selftest``, which was not run on this folder.
