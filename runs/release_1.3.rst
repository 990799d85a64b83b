Release 1.3
===========

Release 1.3 is a base-layer release with release 1.2's function, RTL, constraints, uncertainty, derates, I/O
budgets, outline, latencies, scan chains and metal stack. Synthesis, floorplan, power grid and placement read the
same inputs as at ea0e586; the tree step and every stage after it run again. Release 1.3 is commit e7518bf (tag
``v1.3``).

From a fresh clone of that commit with an empty ``build/``, ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` ran
as one command from 22:49 on 2026-12-22 to 01:24 on 2026-12-23 (2 h 35 min 11 s wall time, peak 15.6 GB resident,
exit 0). The sign-off command gave ``SIGNOFF PASS`` with the release bars: 30 checks passed, 4 not applicable
(frozen, antenna, rebuilt, levels), nothing pending, and the record check found all 16 recorded figures within 2% of
``signoff.csv``, the record run of c537967. Every project check passed on the hand-off database:
``check-margins``, ``check-clock-loads``, scan shift, four-state reset, utilization, SLVT share, latencies, floorplan,
the IR feed points and the SDC views against the constraints (182 of 183 ports with timed paths in each view, largest
difference 0.0009 ps). Of the 86 figures in the sign-off command's report, all but the RTL simulation's run time
(3.04 s against 3.20 s) equal the record run's. The routed picture is ``routed_1.3.png``, drawn from the hand-off
GDS by ``make final-image``; the record run drew the same file byte for byte.

The tree step
-------------

``earlier_gate`` in ``flow/cts.tcl`` moves a late clock gate one net up the tree. It used to remove the gate's old
driver only when that driver was one of the step's own ``clk_gate_delay_*`` buffers, so a tree builder's buffer
stayed without a load. The step now removes the old driver with its net whenever nothing reads the net, whoever
built it, and after the gated branches are aligned and again after the sinks are hung it walks the clock network
(``flow/clock_loads.tcl``) and removes every repeater whose output nets have no load, repeating until none is left.
A cell with no output net at all is one of the builder's dummy loads and stays. An unloaded clock gate stops the
step.

The fixed step removed two buffers, the same two that release 1.2 tied off, both at the first gate pass:

.. code-block:: text

   CTS_UNLOADED removed delaybuf_55_clk (BUFx12_ASAP7_75t_L) and delaynet_55_clk: gate moved up
   CTS_UNLOADED removed clkbuf_leaf_43_clk (BUFx12_ASAP7_75t_L) and clknet_leaf_43_clk: gate moved up
   CTS_UNLOADED total 2 clock repeaters removed with their nets

The sweeps after the gate passes and after the hung sinks found nothing more. ``make check-clock-loads`` is one of
``make checks`` and passes on the final stage's database: 1,728 repeaters and 282 clock gates, every one with a load,
driving 13,404 register and 8 macro clock pins, and the six dummy loads ``clkload0`` to ``clkload5``. Its bad input,
``make check-clock-loads-fails``, is the final database with every load of ``clkbuf_leaf_0_clk`` taken off by
``tests/checks/clock_load_cut.tcl``; the check fails on it, naming that buffer.

The metal-only stage and the hand-off folder
--------------------------------------------

The metal-only stage now reads a committed change list, ``flow/metal_eco_changes.tsv`` (cell or cell/pin, the
existing net it moves to, and the reason, one row a change). It moves each named input pin, removes an output net
left without a load, checks that no cell was added, removed, moved or resized, and routes the changed nets in fresh
sessions as in release 1.2. The list is empty in this release, so no metal stage runs: ``HANDOFF_DIR`` is the final
stage's folder ``build/flow/final``, every ``signoff run`` that make starts passes it with ``-D handoff=``, the
configuration's default names the same folder, and ``make metal-eco`` removes a ``metal_eco`` folder left by an
earlier build. The ``[frozen]`` section has left ``signoff/ubr.toml``, and the frozen check stands not applicable,
because the base layers change by design. The record and release runs' reports name ``build/flow/final/ubr.odb`` as
the database judged. ``make metal-eco-fails`` runs the edit session on a list that names a cell not in the final
database, and it stops before any edit.

ECO rounds
----------

Each ECO round repairs in one session and routes in sessions of their own from its edited database
(``runs/eco_route.rst``).

.. list-table::
   :header-rows: 1

   * - Round
     - Repair session
     - Routing sessions
     - Result
   * - 1
     - 3:07; setup +6.5 ps at SS and hold -3.6 ps at FF before; 768 nets touched, 261 by the crossing rule
     - one, 11:41, no DRT-1231 stop
     - 0 markers
   * - 2
     - 1:29; setup +5.3 ps at SS and hold +5.1 ps at FF on its own extraction, nothing to repair
     - none
     - round 1's database kept

The record run's seed, the working build of c537967, ran the same sessions with the same figures (round 1's route
10:27 there). A scripted stop on round 1 in the same working build took the new-session path, and the second session
routed with 0 markers (``runs/eco_route.rst``).

Margins and recovered figures
-----------------------------

``make check-margins`` times the hand-off database in both modes at SS and FF on the views' extraction, one session
each, and reads the clock reports of that extraction, the hold buffers, the SLVT cells and the power of the sign-off
run, whose report must name the hand-off database. It is one of ``make checks``, so ``make signoff`` fails under a
margin. ``make check-margins-fails`` puts one ``func`` hold endpoint at FF at +3 ps, and the check fails on it.

.. list-table::
   :header-rows: 1

   * - Margin
     - Release 1.2
     - Working build
     - Record run
     - Release run
     - Limit
   * - ``func`` setup at SS (ps)
     - +8.38
     - +5.346
     - +5.346
     - +5.346
     - at least +5
   * - ``func`` hold at FF (ps)
     - +6.95
     - +5.105
     - +5.105
     - +5.105
     - at least +5
   * - ``shift`` hold at SS / FF (ps)
     - not recorded / +6.95
     - +17.870 / +5.105
     - +17.870 / +5.105
     - +17.870 / +5.105
     - not negative
   * - clock pin slew at TT (ps)
     - 55.2
     - 55.3
     - 55.3
     - 55.3
     - at most 60
   * - port registers from the mean, worst of SS and FF (ps)
     - 31.9
     - 24.9
     - 24.9
     - 24.9
     - at most 48.8
   * - hold buffers
     - 1,635
     - 1,622
     - 1,622
     - 1,622
     - at most 1,668
   * - power outside the macros (mW)
     - 38.10
     - 38.086
     - 38.086
     - 38.086
     - at most 38.86
   * - SLVT cells
     - 2,796
     - 2,755
     - 2,755
     - 2,755
     - at most 2,852

Both ``func`` margins stand within 0.4 ps of their limit. Release 1.2 held +8.4 ps of setup and +7.0 ps of hold. The
first ECO round starts from setup +6.5 ps at SS and hold -3.6 ps at FF on its extraction, mends the hold miss with 196
buffers, and leaves setup +5.3 ps and hold +5.1 ps on the second round's extraction, where its repair stops because
no slack is negative. The figures held, so the flow was not changed for them, and no run was judged at the tree stage
or global route for this release.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are from its release run (ea0e586), release 1.3's from the release run of e7518bf.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - verdict
     - SIGNOFF PASS (31 passed, 3 not applicable)
     - SIGNOFF PASS (30 passed, 4 not applicable)
   * - placed cells, hold buffers
     - 88,151, 1,635
     - 88,129, 1,622
   * - clock repeaters, clock gates
     - 1,728, 282 (two more tied off, outside the network)
     - 1,728, 282
   * - setup, ``func`` at SS / FF (ps)
     - +8.385 / not recorded
     - +5.346 / +202.004
   * - hold, ``func`` at FF / SS (ps)
     - +6.953 / +25.277
     - +5.105 / +17.870
   * - setup, ``shift`` at SS / FF (ns)
     - +5.039803 / not recorded
     - +5.039930 / +5.215442
   * - hold, ``shift`` at FF / SS (ps)
     - +6.953 / +25.277
     - +5.105 / +17.870
   * - clock skew, port skew, mean insertion at SS (ps)
     - 64.993, 31.89, 443.84
     - 60.98, 24.91, 444.56
   * - clock pin slew at TT (ps)
     - 55.158
     - 55.313
   * - power (mW): all, clock network, flip-flops, combinational, macros
     - 81.309, 6.694, 9.1, 22.3, 43.21
     - 81.298, 6.700, 9.101, 22.284, 43.212
   * - power outside the macros (mW)
     - 38.099
     - 38.086
   * - SLVT cells
     - 2,796
     - 2,755
   * - wire (um), vias
     - 551,953, 910,470
     - 551,634, 910,771
   * - static drop, worst rail
     - 1.06%
     - 1.06%

Hold buffers by the stage that added them and by class (``make hold-reports``):

.. list-table::
   :header-rows: 1

   * - Stage or class
     - Release 1.2
     - Release 1.3
   * - tree stage
     - 1,303
     - 1,274
   * - power recovery
     - 46
     - 49
   * - global route
     - 111
     - 103
   * - ECO rounds
     - 175
     - 196
   * - logic, mixed
     - 880, 197
     - 860, 205
   * - scan crossing, scan inside, scan port
     - 409, 1, 29
     - 408, 0, 26
   * - SRAM inputs
     - 119
     - 123
   * - all
     - 1,635
     - 1,622

Release 1.2 has release 1.1's hold buffers, since its change was metal only.

Hand-off files
--------------

The GDS writer that the flow used until release 1.2, the kit's ``def2stream.py`` with its default options, writes
the time of writing into the library header and into every structure header. ``flow/stream.py`` merges the DEF with
the kit's cell GDS in the same way and writes no time stamps. Of the other hand-off files only the SPEF carries a
date, its ``*DATE`` line, which ``write_spef`` writes without an option to leave it out. ``make handoff-checksums``
(``scripts/handoff_checksums.py``) lists the plain SHA-256 of every hand-off file and, for the two SPEF files, the
checksum of their content without the ``*DATE`` line. It fails on a missing file, on a SPEF without exactly one
``*DATE`` line, and on a GDS that carries time stamps; ``make handoff-compare HANDOFF_REFERENCE=FILE`` compares two
lists file by file, and ``make handoff-checksums-fails`` is seen to fail on a SPEF without its date line and on a
list with one checksum changed.

``make handoff-checksums`` writes ``build/flow/final/sha256.txt``. The record run and the release run gave these; the
plain checksums are equal for every file but the two SPEF files, whose content checksums without the ``*DATE`` line
are equal (``scripts/handoff_checksums.py --compare``: 12 files compared, 0 differ). Both SPEF views are one
extraction, so each run lists one checksum twice.

.. list-table::
   :header-rows: 1

   * - File
     - Record run, SHA-256
     - Release run, SHA-256
   * - ``ubr.gds``
     - ``1a2fa9e0d3db1acb064af2a41d48ab0be5210f806fdd324778d86a75d0b621e0``
     - the same
   * - ``ubr.def``
     - ``44e9d615a8f1b28b5e772dd10b22417236817a31af40537534a69e8699cee86d``
     - the same
   * - ``ubr.lef``
     - ``435c16785149984ae652b2cce65f26e048b9b018845ef3d6a9e85a5e39140ae1``
     - the same
   * - ``ubr.v``
     - ``b4a8d862ae1955b141a1c0dcac785d4409d55981c5d7cd7824f6564887d08e85``
     - the same
   * - ``ubr_SS.spef``
     - ``e9f53567fc1498b98f91d034a3edab3d5eb1cfb5642ecb10a7ef1c735e8cde03``
     - ``5cbe3821f9a726bd22a0d3082de6607fdf35186ff1e4b70640e17e404f1597a7``
   * - ``ubr_SS.spef`` without ``*DATE``
     - ``951f3229ec485913ae97c0775029dc30c22003352b4f52d4f8811476e698a2c4``
     - the same
   * - ``ubr_FF.spef``
     - ``e9f53567fc1498b98f91d034a3edab3d5eb1cfb5642ecb10a7ef1c735e8cde03``
     - ``5cbe3821f9a726bd22a0d3082de6607fdf35186ff1e4b70640e17e404f1597a7``
   * - ``ubr_FF.spef`` without ``*DATE``
     - ``951f3229ec485913ae97c0775029dc30c22003352b4f52d4f8811476e698a2c4``
     - the same
   * - ``ubr_SS.lib``
     - ``f8d66686d3c3e49b73aa80892d461a34cba4211e198758066d6d53ca5c899eb1``
     - the same
   * - ``ubr_FF.lib``
     - ``0710c3ef9e3370295e36811ff0ca467a8a80f0bd6b069c499676af4b9c8ba241``
     - the same
   * - ``ubr_func_SS.sdc``
     - ``0fb01d429e6b1592aa51d42f77d41879f832396906ee4a359b949a3595c3e9b0``
     - the same
   * - ``ubr_func_FF.sdc``
     - ``2e6bfc67d72865e6af088ecbd7ccb5e47eccbcd9609448144fd72a70de775f8b``
     - the same
   * - ``ubr_shift_SS.sdc``
     - ``f8f42323f5ad6273bc042b59b57ec9f132cddf3763f0860a2fa48fd284193951``
     - the same
   * - ``ubr_shift_FF.sdc``
     - ``6c240015e15aa81fbf98ffaf09732ac2f66483737741fe2902ad53718288c133``
     - the same

The database ``build/flow/final/ubr.odb``, which is not a hand-off file, also has the same checksum in both runs
(``6d49073245b6cd3043bb6edae2d4832c761ce41acc105fe10434070527af924b``, from the inputs of the two sign-off reports).
The LEF abstract equals release 1.2's, since outline and pins are unchanged.

Release 1.2's listed GDS checksum cannot be reproduced by rebuilding ea0e586: its file carries the second at which it
was written, in 2 fields of each of its headers, so every rebuild gives another checksum. Writing that second back
into a rebuilt file would reproduce it, provided the DEF, the kit's GDS and KLayout are the same; on a small design
of the kit, a search over one hour's seconds found the one second that gave the earlier build's checksum exactly.
This was not run on release 1.2's GDS. Release 1.3 has other base layers, so its files do not compare with release
1.2's at all.

Record run
----------

Record run of c537967 (fresh clone, build seeded with the working build's stage outputs, whose content stamps
matched up to the final stage; ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``, 21:59 to 22:48 on 2026-12-22,
49 min 6 s, peak 15.1 GB, exit 0): ``SIGNOFF PASS``, 29 passed, with frozen, antenna, rebuilt, levels and record not
applicable. Every project check passed, ``check-margins`` and ``check-clock-loads`` included. It wrote
``signoff.csv``. The GDS writer's rule follows its inputs by date, so the clone's newer ``flow/stream.py`` made the
record run write the GDS again; it gave the same file as the release run.

Before it, the working build of c537967 ran ``make check-margins`` on the final database with a sign-off run of the
power check alone, and every margin held with the figures of the record run (Margins, above).

Run times
---------

Stage times of the release run, from the ``.time`` files of its build (a ``make test`` of the same commit at 3
jobs and 4 threads ran beside it for its first 17 minutes):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.3
   * - synthesis, global placement, placement
     - 90 s, 720 s, 141 s
   * - clock tree, then its repair
     - 11 min 26 s, 5 min 15 s
   * - power recovery, global route, detailed route
     - 8 min 15 s, 11 min 0 s, 23 min 0 s
   * - ECO, first round (repair, routing) and second round
     - 3 min 7 s and 11 min 41 s, 1 min 29 s
   * - final stage and GDS
     - 2 min 34 s, 14 s
   * - sign-off command
     - mutants, its slowest check, ended 1,354 s into its run
   * - whole run
     - 2 h 35 min 11 s (release 1.2: 2 h 36 min 48 s)

Not exercised
-------------

- A real DRT-1231 stop in an ECO round: none stopped on its own; the new-session path ran on a scripted stop in a
  working build (``runs/eco_route.rst``). A marker left after a round and three sessions that all stop were run
  only against a stand-in for ``openroad``.
- The metal-only stage with a non-empty change list was not routed in this release; its stop on a cell that the
  final database does not hold was run (``make metal-eco-fails``).
- Release 1.2's GDS checksum was not reproduced (Hand-off files, above).
