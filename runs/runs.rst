Runs
====

Every run that decided something, in order. Timing is setup at the slow corner, hold the worst hold slack, in ``func`` with 30 ps of setup
uncertainty and 5% derates. Before the clock tree the clock is ideal and hold is not judged. Area is the design area
that OpenROAD reports (cells, taps and macros). From detailed route 2 on, timing is read on extracted parasitics: the
project's own extraction for detailed route 2 and ECO 1, the sign-off command's for the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 9 11 9 9 8 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis
     - ff79ed4
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 29,888
   * - placement 1
     - 11487c8
     - detailed placement
     - -64.6
     - -102,958
     - not run
     - not run
     - not run
     - 28,211
   * - placement 2
     - 3acdd0e
     - detailed placement
     - -11.0
     - -19.4
     - not run
     - not run
     - not run
     - 28,991
   * - clock tree and global route 1
     - 3acdd0e, trial script
     - global route
     - -12.0
     - -295.9
     - 8.7 (FF), 23.0 (SS)
     - 0
     - not run
     - not read
   * - placement 3
     - 3acdd0e scripts
     - detailed placement
     - -11.0
     - -19.4
     - not run
     - not run
     - not run
     - 28,991
   * - clock tree 2, first try (chains before the tree)
     - c054f62 without the leaf order
     - clock tree
     - -9.1
     - -9.1
     - -23.6 (FF), -21.5 (SS)
     - not run
     - not run
     - 30,535
   * - clock tree 2
     - 956fe89
     - clock tree
     - -8.0
     - -8.0
     - 8.3 (FF), 18.1 (SS)
     - not run
     - not run
     - 29,957
   * - global route 2
     - 956fe89
     - global route
     - -14.1
     - -190.8
     - 6.1 (FF), 24.7 (SS)
     - 0
     - not run
     - 29,996
   * - detailed route 1
     - 956fe89
     - stopped in its reroute round
     - not read
     - not read
     - not read
     - 0
     - 4 at the stop
     - not read
   * - detailed route 2
     - 962e329
     - detailed route
     - -14.4 (extracted)
     - -14.4
     - -7.2 (FF), -14.0 (SS)
     - 0
     - 2
     - 29,996
   * - ECO 1
     - 962e329
     - ECO, fill, GDS, views
     - 5.2 (own extraction)
     - 0
     - -3.3 (FF, own extraction), 9.7 (SS)
     - 0
     - 2
     - 29,998
   * - sign-off 1
     - efb098e
     - complete sign-off run
     - +5.2
     - 0
     - +4.4 (FF), +20.9 (SS)
     - 0
     - 2 (router), 0 (deck)
     - 29,998
   * - sign-off 2
     - fdcd797
     - complete sign-off run, same databases
     - +5.2
     - 0
     - +4.4 (FF), +20.9 (SS)
     - 0
     - 2 (router), 0 (deck)
     - 29,998
   * - placement 4 (fresh clone)
     - c0326f1
     - detailed placement
     - -17.2
     - -31.4
     - not run
     - not run
     - not run
     - 29,069
   * - clock tree 3
     - c0326f1
     - clock tree, stitching, repair
     - -3.6
     - -4.3
     - 0 (FF and SS)
     - not run
     - not run
     - 29,988
   * - global route 3
     - c0326f1
     - global route
     - -13.6
     - -165.2
     - -9.7 (FF), 24.8 (SS)
     - 0
     - not run
     - 30,022
   * - detailed route 3
     - c0326f1
     - detailed route
     - +10.9 (extracted)
     - 0
     - -30.4 (FF), 7.5 (SS)
     - 0
     - 0
     - 30,022
   * - ECO 2
     - c0326f1
     - ECO, fill, GDS, views
     - +10.9 (new wires estimated)
     - 0
     - 10.0 (FF), 23.0 (SS)
     - 0
     - 0
     - 30,074
   * - sign-off 3 (fresh clone)
     - c0326f1
     - complete sign-off run
     - +10.1
     - 0
     - +1.8 (FF), +21.9 (SS)
     - 0
     - 0 (router), 0 (deck)
     - 30,074
   * - ECO 3, stopped
     - dd5e113
     - ECO route stopped (DRT-1231)
     - +10.9 (extracted, before)
     - 0
     - -30.4 (FF, before)
     - 0
     - not read
     - not read
   * - ECO 3 again and sign-off 4
     - a90e6e9
     - complete sign-off run
     - +10.3
     - 0
     - -3.9 (FF), +26.5 (SS)
     - 0
     - 60 (router, ECO), 0 (command), 0 (deck)
     - 30,086
   * - ECO 4 (two rounds) and sign-off 5
     - 887fc4c (flow of 125b9d1)
     - complete sign-off run, SIGNOFF PASS
     - +10.3
     - 0
     - +10.0 (FF), +26.5 (SS)
     - 0
     - 0 (router, second ECO round), 0 (command), 0 (deck)
     - 30,087
   * - clock tree 4 (gated branches aligned), to global route
     - a357929
     - global route
     - -26.9
     - -256.4
     - -0.8 (FF), 21.0 (SS)
     - 0
     - not run
     - not read
   * - sign-off 6 (fresh clone)
     - 301f93c
     - complete sign-off run, SIGNOFF FAIL (netlist name clash)
     - +7.6
     - 0
     - +9.7 (FF), +23.9 (SS)
     - 0
     - 0 (router, ECO), 0 (deck)
     - 30,127
   * - scan stitched by branch, to global route
     - 42d14ad stitch, on sign-off 6's tree
     - global route
     - -32.2
     - -291.8
     - +7.0 (FF), 21.4 (SS)
     - 0
     - not run
     - not read
   * - sign-off 7 (fresh clone)
     - 65ce3b1
     - complete sign-off run, SIGNOFF FAIL (only the stale pending rows of sign-off 6)
     - +0.2
     - 0
     - +10.0 (FF), +26.4 (SS)
     - 0
     - 0 (router, both ECO rounds), 0 (deck)
     - 30,012
   * - port buffers at their pins, to global route
     - place.tcl of this change, from sign-off 7's global placement
     - global route
     - -9.4
     - -86.8
     - +4.3 (FF), 20.5 (SS)
     - 0
     - not run
     - not read
   * - ``check_drc`` probe on sign-off 6's routed databases
     - 301f93c databases, scripts in ``runs/check_drc/``
     - read only
     - not read
     - not read
     - not read
     - not read
     - 279 check markers, each at a work tile edge; none a rule violation (deck at every site)
     - not read
   * - buffers removed before global placement
     - global_place.tcl with ``remove_buffers``, from sign-off 7's power grid
     - global route
     - -13.5
     - -481.5
     - +7.7 (FF), 14.3 (SS)
     - 0
     - not run
     - not read
   * - timing-driven iterations at 30% and 20% overflow
     - global_place.tcl with the iterations moved, from sign-off 7's power grid
     - global route
     - -9.5
     - -154.3
     - +4.3 (FF), 12.0 (SS)
     - 0
     - not run
     - not read
   * - release 1.0 (fresh clone, ``--release``)
     - c34f27a
     - complete sign-off run, SIGNOFF PASS
     - +8.5
     - 0
     - +8.3 (FF), +26.6 (SS)
     - 0
     - 0 (router, both ECO rounds), 0 (deck)
     - 30,027
   * - run 1: SRAM clock advances, path-order stitch, power recovery
     - f9931a4 without the gated regrouping and the band order, from release 1.0's placement
     - global route
     - -7.8
     - -29.4
     - +9.1 (FF), +14.4 (SS)
     - 0
     - not run
     - 29,857
   * - run 2: release 1.1 candidate (working build)
     - f9931a4, from release 1.0's placement
     - complete sign-off run, SIGNOFF FAIL on the record alone
     - +12.1
     - 0
     - +9.8 (FF), +22.6 (SS)
     - 0
     - 0 (router, both ECO rounds), 0 (deck)
     - 29,671
   * - regrouped tree of 48 within 70 um with limited gate moves, to global route
     - the commit after 30424d6, from release 1.0's placement (working build)
     - global route
     - -2.7
     - -12.3
     - +1.0 (FF), +11.6 (SS)
     - 0
     - not run
     - 29,479
   * - run 3: repeaters on the SRAM hangs, to global route (4 threads)
     - 2a77980, from release 1.0's placement (working build)
     - global route
     - -4.8
     - -53.4
     - +2.4 (FF), +21.1 (SS)
     - 0
     - not run
     - 29,463
   * - record run of 2a77980 (fresh clone, build seeded to placement)
     - 2a77980
     - complete sign-off run with ``--record``, SIGNOFF FAIL on clock pin slew at TT (61.3 ps)
     - +7.0
     - 0
     - +5.7 (FF), +22.8 (SS)
     - 0
     - 0 (router, both ECO rounds), 0 (deck)
     - 29,490
   * - record run of 96566bc (fresh clone, build seeded to placement)
     - 96566bc
     - complete sign-off run with ``--record``, SIGNOFF PASS, record written
     - +8.4
     - 0
     - +7.0 (FF), +25.3 (SS)
     - 0
     - 0 (router, both ECO rounds), 0 (deck)
     - 29,556
   * - hold repair at global route on both estimates, to the ECO
     - 96566bc with a changed global route script (``rc_correlation.rst``), from the record run's recovery database
     - ECO, both rounds (flow's extraction after the second round)
     - +6.0
     - 0
     - +6.9 (FF), +25.4 (SS)
     - 0
     - 0 (router, first ECO round), deck not run
     - 29,561
   * - clock nets routed first, judged at global route
     - record run of 96566bc, its global route database, scripts ``clock_first_gap.sh`` (``rc_correlation.rst``)
     - global route, clock nets routed in detail alone; timing on their extraction with the estimate of the rest
     - -20.9
     - -598.0
     - +2.4 (FF)
     - not run
     - 0 (router, clock nets alone)
     - not measured
   * - release 1.1 (fresh clone, empty build, ``--release``)
     - 4da1e39
     - complete sign-off run, SIGNOFF PASS, record compared (16 of 16 within 2%)
     - +8.4
     - 0
     - +7.0 (FF), +25.3 (SS)
     - 0
     - 0 (router, both ECO rounds), 0 (deck)
     - 29,556
   * - record run of 84de1dc (metal-only change; fresh clone, build seeded with release 1.1's stage outputs, ``--record``)
     - 84de1dc
     - complete sign-off run, SIGNOFF PASS, frozen check passed, ``signoff.csv`` written
     - +8.4
     - 0
     - +7.0 (FF), +25.3 (SS)
     - 0
     - 0 (router, metal-only routing), 0 (deck)
     - 29,556
   * - release 1.2 (fresh clone, empty build, ``--release``)
     - ea0e586
     - complete sign-off run, SIGNOFF PASS, frozen check passed, record compared (16 of 16 within 2%)
     - +8.4
     - 0
     - +7.0 (FF), +25.3 (SS)
     - 0
     - 0 (router, metal-only routing), 0 (deck)
     - 29,556
   * - release 1.3 working build (tree step removes unloaded clock repeaters; ECO rounds in new sessions)
     - c537967
     - final stage, views and ``make check-margins`` with a power-only sign-off run
     - +5.3
     - 0
     - +5.1 (FF), +17.9 (SS)
     - 0
     - 0 (router, both ECO rounds), deck not run
     - 29,554
   * - ECO with a scripted DRT-1231 stop in round 1 (``make eco ECO_FORCE_STOP=1``)
     - c537967, working build
     - ECO, both rounds; the first routing session stopped by script, the second finished
     - +5.3
     - 0
     - +5.1 (FF)
     - 0
     - 0 (router, second routing session of round 1)
     - not measured
   * - record run of c537967 (fresh clone, build seeded with the working build's stage outputs, ``--record``)
     - c537967
     - complete sign-off run, SIGNOFF PASS, ``signoff.csv`` written, every project check passed
     - +5.3
     - 0
     - +5.1 (FF), +17.9 (SS)
     - 0
     - 0 (router, both ECO rounds), 0 (deck)
     - 29,554
   * - release 1.3 (fresh clone, empty build, ``--release``)
     - e7518bf
     - complete sign-off run, SIGNOFF PASS, record compared (16 of 16 within 2%), every project check passed
     - +5.3
     - 0
     - +5.1 (FF), +17.9 (SS)
     - 0
     - 0 (router, both ECO rounds), 0 (deck)
     - 29,554
   * - release 1.4 first edit (5 cells, no repeaters), working build
     - working tree before 4c5413c
     - change routed, sign-off run: SIGNOFF FAIL on ``electrical`` (slew 370.7 ps at the east gates) and ``frozen``
       (excepted fillers matched no change)
     - +5.3
     - 0
     - +5.1 (FF), +17.9 (SS)
     - 0
     - 0 (router), 0 (deck)
     - not measured
   * - release 1.4 edit with repeaters (7 cells), working build, and ``make eco-gate``
     - 4c5413c
     - change routed, gate passed (setup +5.34 ps SS, hold +5.11 ps FF), views, port paths, mask layers
     - +5.3
     - 0
     - +5.1 (FF), +17.9 (SS)
     - 0
     - 0 (router)
     - not measured
   * - release 1.4 record run (fresh clone, build seeded with the working build's stage outputs, ``--record``)
     - 4c5413c
     - complete sign-off run of ``signoff/ubr_eco.toml``, SIGNOFF PASS, ``signoff.csv`` written; every project
       check passed but ``check-margins``, which rejected the report's second database (the frozen start) and
       passes on the same files since it takes that start; make exited 2
     - +5.3
     - 0
     - +5.1 (FF), +17.9 (SS)
     - 0
     - 0 (router), 0 (deck)
     - 29,554
   * - release 1.4 (fresh clone, empty build, ``--release``)
     - 45af0d6
     - release 1.3's stages rebuilt and the start check passed (12 of 12), the change made again with the same
       hand-off files; complete sign-off run of ``signoff/ubr_eco.toml``, SIGNOFF PASS (31 passed, lock and frozen
       among them), record compared (16 of 16 equal), every project check passed
     - +5.3
     - 0
     - +5.1 (FF), +17.9 (SS)
     - 0
     - 0 (router), 0 (deck)
     - 29,554
   * - layout run 1 of the mended start (fresh clone, empty build, sign-off at b1a371e)
     - b1a371e
     - every stage from ``rtl/`` with release 1.4's gating folded in; complete sign-off run, SIGNOFF PASS (30
       passed); every project check passed but ``check-margins`` (hold +3.53 ps at FF against +5)
     - +5.9
     - 0
     - +3.5 (FF), +27.3 (SS)
     - 0
     - 0 (router), 0 (deck)
     - 29,590
   * - layout run 2 of the mended start (build seeded with run 1's stages to detailed route)
     - 110daff
     - ECO stage again with a round acting under the 5 ps margin (5 hold buffers), final stage, complete sign-off
       run, SIGNOFF PASS (30 passed), every project check passed
     - +5.9
     - 0
     - +8.8 (FF), +27.2 (SS)
     - 0
     - 0 (router), 0 (deck)
     - 29,591
   * - record run of e5325be (fresh clone, build a copy of layout run 2's, ``--record``)
     - e5325be
     - every stage up to GDS reused, complete sign-off run, SIGNOFF PASS (29 passed), ``signoff.csv`` written,
       every project check passed
     - +5.9
     - 0
     - +8.8 (FF), +27.2 (SS)
     - 0
     - 0 (router), 0 (deck)
     - 29,591
   * - release 1.5 (fresh clone, empty build, ``--release``)
     - e90ab3f
     - every stage from synthesis, the same final DEF, GDS and database as layout run 2, complete sign-off run,
       SIGNOFF PASS (30 passed, lock among them), record compared (16 of 16), every project check passed
     - +5.9
     - 0
     - +8.8 (FF), +27.2 (SS)
     - 0
     - 0 (router), 0 (deck)
     - 29,591

Records: ``first_synthesis.rst``, ``place_1.rst``, ``place_2.rst``, ``groute_1.rst``, ``cts_2.rst`` (placement 3 and
both tries of clock tree 2), ``groute_2.rst``, ``droute.rst`` (detailed routes 1 and 2), ``eco_1.rst``,
``signoff_1.rst`` (sign-offs 1 and 2), ``signoff_3.rst`` (sign-off 3 from a fresh clone, the ECO stop and
sign-offs 4 and 5, with the stages from placement 4 on), ``clock_spread.rst`` (clock tree 4), ``eco_route.rst`` (the ECO
route in one pass, and in new sessions from release 1.3), ``signoff_6.rst``, ``signoff_7.rst``, ``port_buffers.rst`` (port buffers at their pins), ``check_drc.rst`` (OpenROAD's own DRC on the routed block),
``ci_time.rst`` (the two global placement runs above), ``reset_checks.rst`` (the reset checks, each on a faulted copy),
``release_1.0.rst``, ``release_1.1.rst`` (release 1.1's run, the runs judged for it and the record runs), ``release_1.2.rst`` (the metal-only change: its gate, record and release runs), ``release_1.3.rst`` (the tree step's fix, the margins, the hand-off checksums, record and release runs),
``release_1.4.rst`` (the functional change: start, edit, routing, gate, bench checks, record and release runs), ``release_1.5.rst`` (record and release runs of the layout from ``rtl/``), ``start_estimate.rst`` (the start estimate's cause, mend, model figures, preamble level, bench checks and layout runs 1 and 2, with ``start_estimate/stats.py``, ``levels.py`` and the tables it wrote) with ``release_1.2_gate_moved.tsv`` (every endpoint that the gate saw move by more than 1 ps, written by ``scripts/metal_eco_gate.py``), ``hold_classes.rst`` (hold buffers by class, runs 1 to 3 and the record runs), ``power_recovery.rst`` (the power
levers and the tree variants, runs 1 and 2), ``power_estimate.rst`` (the workload power of a flow database) and
``rc_correlation.rst`` (the estimates before routing against release 1.0's extraction, and the three remedies for the ECO's hold buffers); ``stall.rst`` and ``carrier_loop.rst`` tell how the stall and the carrier loop
closed, and ``open_items.rst`` lists what is closed and what stays open, with the record of each. Pictures: ``place.png`` (placement 2), ``groute_congestion.png``
(global route 2) and ``routed.png`` (the routed block of release 1.0, drawn from its GDS by ``make final-image``).
``routed_1.5.png`` is the routed block of release 1.5, drawn by layout run 2 and again, byte for byte, by the release run of e90ab3f. ``routed_1.4.png``, ``routed_1.3.png`` and ``routed_1.2.png`` are the routed blocks of releases 1.4, 1.3 and 1.2; release 1.4's release run drew the same file byte for byte. ``routed_1.1.png`` is the routed block of release 1.1; the record run of 96566bc drew the same file byte for byte. ``signoff.csv`` holds the main figures
of that record run, written by the sign-off command's ``--record``, which the record check compares each later run
with; until then it held sign-off 7's, within 2% of which release 1.0 lay.
