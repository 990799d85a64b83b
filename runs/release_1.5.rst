Release 1.5
===========

Release 1.5 is the layout that the flow builds from ``rtl/`` with the mended start estimate (``start_estimate.rst``)
and release 1.4's reset gating of ``w_ready``, ``e_sym_valid`` and ``e_rpt_valid``, synthesized and placed with the
rest of the logic. Constraints, uncertainty, derates, I/O budgets, outline, floorplan, scan plan and metal stack are
release 1.4's. Every stage from synthesis runs again, so every mask layer is new. Release 1.5 is commit e90ab3f (tag
``v1.5``).

From a fresh clone of that commit under the work folder with an empty ``build/``, ``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--release`` ran as one command from 04:36 to 07:30 on 2026-12-24 (2 h 53 min 58 s wall time, peak
15.8 GiB resident, exit 0). The sign-off command gave ``SIGNOFF PASS ubr: 30 passed; not applicable: frozen,
antenna, rebuilt, levels`` with nothing pending. The record check passed 16 of 16 items, and each of the 14 figures
in ``signoff.csv``, the record run's, equals its recorded value (setup slack 0.005915 ns, hold slack 0.008798 ns,
power 80.843 mW, 86,148 synthesized cells, 55,370 timed endpoints and 551,604 um of wire among them). The lock check
found none of the 3 locked files missing or changed. Every project check passed on the hand-off database (Project
checks, below). Of the 86 figures in the sign-off command's report, all but the RTL simulation's run time (4.97 s
against 5.35 s) equal the record run's. The routed picture is ``routed_1.5.png``, drawn from the hand-off GDS by
``make final-image``.

Record run
----------

The record run is a fresh clone of e5325be whose ``build/`` was a copy of layout run 2's (``start_estimate.rst``,
Layout). Commits 110daff and e5325be differ only in documents, so make found every stage up to the GDS up to date
and ran the sign-off command and the project checks (``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``, 03:11 to
04:10 on 2026-12-24, 58 min 18 s, peak 15.2 GiB, exit 0). It gave ``SIGNOFF PASS ubr: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record``, every project check passed, and it wrote the ``ubr`` rows of
``signoff.csv``, which e90ab3f commits. The ``ubr_eco`` rows of release 1.4 stay as they were.

Release run
-----------

Times are the files' modification times in the release run's build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis, floorplan, scan, placement
     - netlist at 04:37, placed database at 04:54
   * - clock tree, then its repair, power recovery
     - 13 min 26 s, 4 min 9 s, 8 min 34 s (tree database at 05:12)
   * - global route, detailed route
     - 10 min 33 s, 26 min 57 s (detailed route database at 06:03)
   * - ECO, first round
     - repair 3 min 25 s from setup -8.9 ps and hold -1.3 ps (``func``), 889 nets touched, routed in one session
       (12 min 25 s, no DRT-1231 stop)
   * - ECO, second round
     - repair 2 min 56 s from setup +5.9 ps and hold +3.5 ps (``func``), which is under the 5 ps margin, 247 nets
       touched, routed in one session (12 min 27 s, no DRT-1231 stop), ECO database at 06:35
   * - final stage and GDS
     - 2 min 33 s and 17 s (GDS at 06:38)
   * - sign-off run with ``--release``
     - report written at 07:03 with the verdict above, ``lock`` and ``record`` among the passed checks
   * - views, picture, path and hold reports, project checks
     - done at 07:30, exit 0

The sign-off command's check lines, in the order printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  design       14 of 14 items passed, 69 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 112 s
   PASS  bench        15 of 15 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  placement    4 of 4 items passed, 255 s
   PASS  grid         7 of 7 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 475 s
   PASS  power        3 of 3 items passed, 675 s
   PASS  electrical   13 of 13 items passed, 698 s
   PASS  parasitics   3 of 3 items passed, 703 s
   PASS  slack        36 of 36 items passed, 705 s
   PASS  corners      11 of 11 items passed, 705 s
   PASS  gatesim      24 of 24 items passed, 854 s
   PASS  rtl          7 of 7 items passed, 923 s
   PASS  macros       11 of 11 items passed, 958 s
   PASS  exceptions   3 of 3 items passed, 1036 s
   PASS  constrained  19 of 19 items passed, 1036 s
   PASS  clocks       10 of 10 items passed, 1036 s
   PASS  sdc          20 of 20 items passed, 1036 s
   PASS  ir           2 of 2 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 1308 s
   PASS  mutants      2 of 2 items passed, 1377 s
   PASS  routing      6 of 6 items passed, 1433 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 83 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ubr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record run and layout run 2 built the same layout. The release run's final DEF, GDS and database have the same
checksums as the record run's, which took them from layout run 2, and its ECO rounds printed the same lines.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result in the release run
   * - ``check-margins``
     - PASS: ``func`` setup +5.915 ps at SS, hold +8.798 ps at FF, ``shift`` hold +27.156 ps at SS and +8.798 ps
       at FF, clock pin slew 58.9 ps at TT, port registers within 24.2 ps, 1,363 hold buffers, 37.631 mW outside
       the macros, 2,493 SLVT cells
   * - ``check-views-sdc``
     - PASS: 183 ports in each of the four views, 182 with timed paths, largest difference 0.0009 ps
   * - ``check-scan``
     - PASS: 16 chains of 840 to 841 flip-flops, 13,441 flip-flops, every one compared after 842 shift cycles
   * - ``check-reset-x``
     - PASS: 4,000 cycles after release with ``e_ready`` at 1 and at 0, no unknown control output or gate enable
   * - ``check-latency``
     - PASS: staging read to east port 19 cycles for all 8,048 symbols, carrier loop 8 cycles over 8,040 pairs
   * - ``check-utilization``, ``check-slvt``, ``check-floorplan``
     - PASS: 54.12% at the floorplan, 55.54% with taps routed (limit 58.0%), 2,493 SLVT of 88,046 cells (2.83%)
   * - ``check-clock-loads``
     - PASS: 1,468 repeaters and 282 clock gates, every one loaded, driving 13,441 register and 8 macro clock pins
   * - ``check-power-sources``, ``handoff-checksums``
     - PASS: 190 feed points on each rail, the 12 hand-off files listed

Release 1.4 against release 1.5
-------------------------------

Release 1.4's figures are from its release run (45af0d6), release 1.5's from the release run of e90ab3f.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - synthesized, placed cells
     - 85,225, 88,136
     - 86,148, 88,046
   * - hold buffers, SLVT cells
     - 1,622, 2,755
     - 1,363, 2,493
   * - setup, ``func`` at SS (ps)
     - +5.34
     - +5.92
   * - hold, ``func`` at FF / SS (ps)
     - +5.11 / +17.9
     - +8.80 / +27.2
   * - setup, ``shift`` at SS (ns)
     - +5.04
     - +5.05
   * - clock latency, skew, port registers from the mean at SS (ps)
     - 444.6, 61.0, 24.9
     - 427.2, 56.7, 24.2
   * - clock pin slew at TT (ps)
     - 55.3
     - 58.9
   * - power, all and outside the macros (mW)
     - 81.30, 38.09
     - 80.84, 37.63
   * - wire (um)
     - 551,900
     - 551,604
   * - timed endpoints
     - 55,222
     - 55,370
   * - static drop, worst rail
     - 1.06%
     - 1.06%

Hand-off files
--------------

``make handoff-checksums`` wrote ``build/flow/final/sha256.txt``. Every file equals the record run's byte for byte
but the two SPEF files, which equal it by content without their ``*DATE`` line. The routed picture equals layout run
2's byte for byte, so the committed picture is the same file under its release name.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``ubr.gds``
     - ``0d6e05745edf51f7ff6bea4e714d5ad311180dda707261dea81964b8787051e4``
   * - ``ubr.def``
     - ``3068657cda3b22e156f0ef0a3bdc111f6b1de32a522f831e9fceea7ea1289c62``
   * - ``ubr.lef``
     - ``e30c446817d68428aa748537fcd95880669ec5fc0d5f60538bb7983bf4ddc7e0``
   * - ``ubr.v``
     - ``5d269d6ba9bbe404e0d05abed8e895571d402de95c7659251323f41cce7363e1``
   * - ``ubr_SS.spef``
     - ``cad73c71af656d8a2c9ee14888984e5c98b4eae8e41a687c8ea5cc711ea73a82``
   * - ``ubr_SS.spef`` without ``*DATE``
     - ``52a4da280d81fbee917545d06800dfad6ae5e75519dae10822e76ef008081257``
   * - ``ubr_FF.spef``
     - ``cad73c71af656d8a2c9ee14888984e5c98b4eae8e41a687c8ea5cc711ea73a82``
   * - ``ubr_FF.spef`` without ``*DATE``
     - ``52a4da280d81fbee917545d06800dfad6ae5e75519dae10822e76ef008081257``
   * - ``ubr_SS.lib``
     - ``e2e109685d1018837832b4f234c51be0f8e8cbbb859b1b92792d86bee96ba63b``
   * - ``ubr_FF.lib``
     - ``3550306e89e58f1ca295fa8b215e84668722f27b87dfef83118f04385d9fb609``
   * - ``ubr_func_SS.sdc``
     - ``41d9bb2ebaede5c926cdebcf4444102e71b811ef65b1bb1ad35f963d86f30c9e``
   * - ``ubr_func_FF.sdc``
     - ``5904bd0f0fc9df04c87c22026e20c50c903d17955bfc236f6d49e0193e215b45``
   * - ``ubr_shift_SS.sdc``
     - ``a15834a1140a0770a70f908b2e539741bef7d18a396b3eb7bc9938f52f1c70ed``
   * - ``ubr_shift_FF.sdc``
     - ``0b0fbc87a7a54ee97e20ebb436adcefe77c1ca317eb9f09f372de66b2dc7e3ba``

Both SPEF views are one extraction, so the list gives one checksum twice.

Not exercised
-------------

- No ECO routing session stopped on DRT-1231, so the new-session path ran only on the scripted stop of
  ``runs/eco_route.rst``.
- ``make mask-diff`` runs only after a metal-only change, so no layer comparison with release 1.4 was made. Every
  layer is new by construction.
- The pin positions were not compared with release 1.4's LEF.
- ``eco/`` and ``signoff/ubr_eco.toml`` were not run, since release 1.4 is built at its own tag.
