Release 1.4
===========

Release 1.4 is a functional change made on release 1.3's routed database. ``w_ready``, ``e_sym_valid`` and
``e_rpt_valid`` are held at 0 in every cycle in which ``rst_early``, the west register of ``rst_n``, is 1, so that no
port makes a transfer at any edge from L + 1 to H + 1 for a reset of any length from one edge up (interface
document, Reset). ``rtl/``, ``tb/`` and the flow are release 1.3's. The RTL and bench changes are ``eco/rtl.patch``
and ``eco/tb.patch``, which make applies to copies under ``build/eco/source``, the layout change is
``eco/edit.tcl`` and ``eco/route.tcl`` on release 1.3's final database, and the change has its own sign-off
configuration, ``signoff/ubr_eco.toml``.

Release 1.4 is commit 45af0d6 (tag ``v1.4``). From a fresh clone of that commit with an empty ``build/``, ``make
signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` ran as one command from 07:26 to 10:23 on 2026-12-23 (2 h 57 min 21 s
wall time, peak 17.8 GiB resident, exit 0). It rebuilt release 1.3's layout, passed the start check, made the change
and gave ``SIGNOFF PASS ubr_eco: 31 passed; not applicable: antenna, rebuilt, levels``, the frozen and lock checks
included, with every project check passing on the change's hand-off database (section Release run below).

Before that, the change was made and judged in a working build whose stages came from release 1.3's release run,
then recorded from a fresh clone of 4c5413c with its build seeded from that working build, ``make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record`` (04:31 to 05:52 on 2026-12-23, 1 h 20 min 25 s, peak 17.2 GiB resident, exit 2
for the reason under Project checks). That run gave ``SIGNOFF PASS`` with ``signoff/ubr_eco.toml`` and wrote the
change's rows of ``signoff.csv``. Between 4c5413c and 45af0d6 the change's configuration gained its four cell goals
(``cells_added`` at most 8, ``cells_moved``, ``cells_resized`` and ``cells_removed`` at most 0), ``runs/signoff.csv``
gained the record's rows, ``scripts/check_margins.py`` gained ``--start`` with the make rule that sets it, the start
check's bad input changed one hex digit, and the documents and the routed picture were added; no design, layout
script or bench file changed. The sections below give the
working build's and the record run's figures where they say so; the release run's equal them except where stated.

The start
---------

``make eco-start`` rebuilds release 1.3's final database and its views and compares their checksums with the ones
that ``runs/release_1.3.rst`` lists (``scripts/release_checksums.py`` reads the table,
``scripts/handoff_checksums.py`` compares). In the working build, whose stages came from release 1.3's release run, the views were built again and
all 12 files matched: 10 byte for byte, the two SPEF files by content without their ``*DATE`` line. The build
stops if a file differs, and ``make eco-start-fails`` shows it failing on a record whose netlist checksum is
changed (``ubr.v: differs``).

The record run's clone rebuilt the start's views with the current view scripts, which now write to the folder
that make names, and they gave the same 12 checksums as release 1.3 (``handoff-checksums: 12 files compared, 0
differ: PASS``).

The change to the layout
------------------------

``eco/edit.tcl`` finds each handshake's port buffer from its port and the net into it, and puts an AND2x2 gate
between them. The only net that carries ``rst_early`` is the inverter output named ``rst_early`` beside the west
reset register, because the east queues take ``rst_early | rst``, which is formed in the north-west. The script
taps that net for each die side and inverts it there, so the tapped net gains a short stub. The east gates' inverse
then crosses the die, 236 um from the tap to the east port buffers. The first edit had no repeater on it, and the
sign-off command's slew check failed at the far end (370.7 ps at SS against 320 ps on both east gates' B pins,
330.2 ps on ``eco_e_rpt_valid_gate/A``, whose driver stands 125 um away and whose net the router took up again).
A larger inverter did not mend it (INVx11 still gave 312.8 ps at the gates, since the wire's own resistance
dominates), so a connection longer than 100 um now gets a BUFx4 halfway. The edit log:

.. code-block:: text

   ECO_FUNCTION west: rst_early tapped from rst_early at _150811_/B, 22.423 um from the port buffers
   ECO_FUNCTION east: rst_early tapped from rst_early at u_reset.reset_q$_DFF_P_/D, 236.421 um from the port buffers
   ECO_FUNCTION net132: 124.693 um from its driver to its far loads, repeated by eco_e_rpt_valid_repeater
   ECO_FUNCTION eco_east_rst_early_n: 236.290 um from its driver to its far loads, repeated by eco_east_rst_early_n_repeater
   ECO_FUNCTION cells added: 7 (eco_e_rpt_valid_gate, eco_e_rpt_valid_repeater, eco_e_sym_valid_gate,
     eco_east_rst_early_inv, eco_east_rst_early_n_repeater, eco_w_ready_gate, eco_west_rst_early_inv) and 4 fillers;
     fillers removed: 23

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Between
   * - ``eco_w_ready_gate``
     - AND2x2
     - 3.078, 134.460
     - ``net150`` (driver ``_150796_``) and port buffer ``output150``
   * - ``eco_west_rst_early_inv``
     - INVx3
     - 23.868, 135.540
     - ``rst_early`` at ``_150811_/B`` and the west gate
   * - ``eco_e_sym_valid_gate``
     - AND2x2
     - 219.834, 64.800
     - ``net10060`` (driver ``wire10061``) and port buffer ``output149``
   * - ``eco_e_rpt_valid_gate``
     - AND2x2
     - 219.834, 66.420
     - ``net132`` (driver ``_118313_``), through its repeater, and port buffer ``output132``
   * - ``eco_east_rst_early_inv``
     - INVx3
     - 53.892, 136.080
     - ``rst_early`` at ``u_reset.reset_q$_DFF_P_/D`` and the east repeater
   * - ``eco_east_rst_early_n_repeater``
     - BUFx4
     - 138.402, 100.980
     - the east inverter and both east gates
   * - ``eco_e_rpt_valid_repeater``
     - BUFx4
     - 159.516, 68.580
     - ``net132`` and ``eco_e_rpt_valid_gate/A``

No flip-flop is added, and every other cell keeps its master, place and orientation; the script stops otherwise.
The 23 fillers that the new cells replaced are listed in ``build/eco/removed_fillers.txt``, and 4 new fillers
(``ECO_FILLER_*``) fill what the cells left. The sign-off command's placement item counts no filler, so the frozen
configuration needs no exception for them: a first configuration that excepted the 15 fillers of the first edit
failed with "15 frozen.except names that match no change".

Routing
-------

The edit session gave the 11 changed nets an incremental global route and wrote ``build/eco/edit.odb`` (46 s). One
routing session from that database (``eco/route.tcl``, 8 threads, 12 min 40 s, 16.4 GiB) routed them with no
DRT-1231 stop and 0 markers (``STAGE eco_function drc_markers 0``), so the new-session path did not run. ``make
eco-rerouted`` compares the start's and the change's DEF net by net: of 88,627 nets, 11 differ, all of them the
edit's (``build/eco/rerouted_nets.tsv``), and no other net's wiring changed.

.. list-table::
   :header-rows: 1

   * - Net
     - Change
   * - ``rst_early``
     - gains the two inverters' inputs
   * - ``net150``, ``net10060``, ``net132``
     - drive the new gates (``net132`` its repeater) in place of the port buffers
   * - ``eco_west_rst_early_n``, ``eco_east_rst_early_n``, ``eco_east_rst_early_n_repeater_out``
     - new: the inverse of ``rst_early`` to the gates, the east one through its repeater
   * - ``eco_w_ready_gated``, ``eco_e_sym_valid_gated``, ``eco_e_rpt_valid_gated``, ``eco_e_rpt_valid_repeater_out``
     - new: the gates into the port buffers, and the ``e_rpt_valid`` repeater into its gate

The edit ran twice in the working build with the same inputs, the second time because the start marker's content
had changed (it now holds release 1.3's listed checksums, which do not depend on when a SPEF was written), and the
second database's extraction equals the first's by content. ``make
mask-diff`` lists 17 of the 39 layers of the GDS as changed: the front-end layers under the new cells (GCut, Active,
LIG, LISD, SDT), V0 and M1 to M6 with V1 to V5. V6, M7, the gate layer, the pins and labels, the well, the
selects and the threshold-voltage layers are equal, as is the outline.


The gate
--------

``make eco-gate`` ran in the working build before the record run: release 1.3's final database and the changed one,
each extracted, timed in both modes at SS and FF and their clocks reported at SS, TT and FF, one session each (4
threads), then compared endpoint by endpoint by ``scripts/metal_eco_gate.py``. Every margin held, so no hold repair
was made and no hold buffer was added. ``make eco-gate-fails`` puts one FF hold endpoint of the changed side under
the margin and must fail on it.

.. code-block:: text

   GATE_MARGIN func_setup_SS_ps 5.34 holds
   GATE_MARGIN func_hold_FF_ps 5.11 holds
   GATE_MARGIN shift_hold_ps 5.11 holds
   GATE_MARGIN clock_pin_slew_TT_ps 55.3 holds
   GATE_MARGIN port_register_offset_ps 24.9 holds
   metal-eco-gate: PASS, table in build/eco/gate/gate.rst

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, start (ps)
     - Setup, change (ps)
     - Hold, start (ps)
     - Hold, change (ps)
   * - ``func``, SS
     - +5.35
     - +5.34
     - +17.87
     - +17.87
   * - ``func``, FF
     - +202.00
     - +201.57
     - +5.11
     - +5.11
   * - ``shift``, SS
     - +5039.93
     - +5040.61
     - +17.87
     - +17.87
   * - ``shift``, FF
     - +5215.44
     - +5215.01
     - +5.11
     - +5.11

The clock figures did not move (clock pin slew 59.4, 55.3 and 55.5 ps at SS, TT and FF; port registers within 24.9
ps of the mean; mean insertion 444.6 ps at SS). Of 55,222 endpoints in each of the four timings, 303 moved by more
than 1 ps (121 in ``func`` at SS, 29 at FF). The largest moves are the three handshake outputs, whose setup slack
at SS fell by 130 ps (``w_ready``, to +253.4 ps), 128 ps (``e_sym_valid``, to +104.0 ps) and 55 ps (``e_rpt_valid``,
to +100.9 ps). The hold moves are mostly in the east unit (146 of the 268), on paths that ``rst_early`` now reaches
through a longer wire; the largest loss is 2.9 ps at SS on the enable of a report buffer's clock gate
(``u_egress.g_rpt_buffer[2].u_rpt_buffer_gate.u_icg/ENA``), far from its margin. The first edit, without the
repeaters, passed this gate as well (setup +5.35 ps, hold +5.10 ps) but failed the slew check.


Sign-off of the change
----------------------

The record run gave ``SIGNOFF PASS ubr_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record``.
Its clone stood in a folder with no locked files beside it, so the lock check had nothing to compare there; the
working tree's ``signoff run signoff/ubr_eco.toml --only lock`` passed (2 of 2), and in the release run the lock
check passed (2 of 2: 0 of 59 locked files missing or changed, 0 pending rows off the locked list). The record check writes and does not compare with ``--record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result in the record run
   * - ``frozen``
     - ports, pins, pin order, outline, clock tree and placement: 0 changes each; cells added 7, moved 0, removed 0,
       resized 0; nets rerouted 11
   * - ``equiv``
     - against the patched RTL's synthesis (85,225 cells): 83 of 83 outputs, 13,404 of 13,404 registers' next
       states, clocks and resets, 512 of 512 macro inputs, with ``scan_en`` at 0
   * - ``rtl``
     - against the patched RTL: 83 of 83 outputs, 13,092 of 13,404 registers' next states proved, the other 312
       compare points (carrier loop products) on 64 random runs of 20,000 cycles with 0 differences
   * - ``bench``, ``gatesim``
     - 15 of 15 bench items on the patched RTL; every run on the synthesized and the final netlist from three random
       starts and from all ones (24 of 24)
   * - ``coverage``, ``mutants``
     - 99.6% of lines and 97.7% of branches; 28 of 30 mutants caught (93.3%) and 18 of 20 in control (90%), the
       survivors the same as release 1.3's
   * - ``faults``
     - both planted faults caught through ``make eco-sources``
   * - timing
     - ``func`` setup +5.339 ps at SS, hold +5.105 ps at FF and +17.870 ps at SS; ``shift`` setup +5.040 ns at SS,
       hold +5.105 ps; 55,222 endpoints timed; clock skew 61.0 ps, port skew 24.9 ps, latency 444.6 ps at SS, clock
       pin slew 55.3 ps
   * - electrical, routing, drc, lvs, ir
     - every pin within the slew limit; 0 router violations; 0 DRC violations; LVS 7 of 7; IR drop 1.06%
   * - power
     - 81.298 mW over the workload (43.212 in the macros, clock network 6.700)

The first edit's sign-off run in the working build had failed two checks: ``electrical`` on the slew at the far
end of the east wire (above) and ``frozen`` on the excepted fillers, which the configuration no longer lists.


The bench
---------

``eco/tb.patch`` only adds to the locked bench. In every reset that the bench applies, ``w_ready``, ``e_sym_valid``
and ``e_rpt_valid`` must be 0 at every edge from L + 1 to H + 1, judged from edge L; a failure names every word that
moved. In the several-edge mid-traffic reset of ``reset`` and in the one-edge mid-traffic reset of the new pass
``reset_one_edge``, ``e_ready`` is driven high in the cycle after edge L while the last symbol of one burst and the
done report of another wait. ``reset_one_edge`` runs the locked ``reset`` case again with every reset one edge long,
from the traffic state that ``reset`` used, so that its reset meets the same waiting words. ``config`` has a
one-edge power-up reset (``+power_up_edges=1``). The rise of ``w_ready`` at exactly edge H + 1 and the count of
rises against resets now include the one-edge resets.

The pulse after edge L raises the registered ready during reset, which opens the frozen clock gates anyway. With it,
a control mutant that drops the internal reset from a frozen clock gate's enable (``u_farrow.g_ctl[2]``,
``advance | rst`` with ``rst`` stuck at 0) survived, where release 1.3's bench had caught it in its mid-traffic
reset with ``e_ready`` low throughout. The run therefore ends with a third pass, ``reset_frozen``, which repeats
that reset as release 1.3's bench applied it and fails unless ``e_ready`` was low for the whole of it. ``+then``
takes a list, and the run is ``+test=reset +then=reset_one_edge,reset_frozen``. The mutant is caught there: a
symbol of a burst that the reset cut is offered after it.

On release 1.3's RTL with only the bench patch applied, every run fails. The lines:

.. code-block:: text

   cycle 1: reset 1, edge L + 1: w_ready 1 e_sym_valid 0 e_rpt_valid 0 e_ready 1
   cycle 1: reset 1, edge L + 1, which is edge H: w_ready 1 e_sym_valid 0 e_rpt_valid 0 e_ready 1, beat 0 9000000000000000 accepted
   cycle 57: reset 2, edge L + 1: w_ready 1 e_sym_valid 0 e_rpt_valid 0 e_ready 1
   cycle 1523: reset 3, edge L + 1: w_ready 1 e_sym_valid 1 e_rpt_valid 1 e_ready 1, last symbol 2754 of burst tag 27
     taken, done report of tag 26 taken: 0260825320072648 (code 0 tag 26 entry 65 t 665 f 57 g 50 peak 4)

The first is the power-up reset of every run, the second the one-edge power-up of ``config``, the last two the
``reset`` run's quiet and mid-traffic resets. In the mid-traffic reset release 1.3 lets the last symbol 2754 of tag
27 and the done report of tag 26 leave at edge L + 1. The ``reset`` run stops at its first pass there, so
``reset_one_edge`` and ``reset_frozen`` do not run on release 1.3's RTL. A scratch copy of the bench that skipped
that stop showed the one-edge passes failing too: a beat taken at edge L + 1, which is edge H, and then lost
(``beat 923 8210500241900000 accepted``, followed by ``power-up: no report within 200 cycles of reset``), and in
the one-edge mid-traffic reset the same symbol and report leaving at edge L + 1. The rise of ``w_ready`` at edge
H + 1 holds on release 1.3's RTL, so that check has nothing to catch there; with the patched RTL and
``runs/reset_checks/w_ready_late.patch`` the ``config`` run fails on it (``w_ready still low after edge H + 1``).

Both planted faults apply with the bench patch after them at no fuzz, and each fails the bench on the patched
copies: the bench fault through the ``e_ready`` assertion, the integrator fault through wrong symbols in the stall
runs.

Project checks
--------------

The record run's project checks ran on the change's hand-off database after the sign-off run. All passed but one,
and that one failed on its own input check, not on a margin:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-views-sdc``
     - PASS: 183 ports in each view, 182 with timed paths, largest difference 0.0009 ps
   * - ``check-scan``, ``check-reset-x``, ``check-latency``
     - PASS: 16 chains shift through; reset and latencies on the patched RTL
   * - ``check-utilization``, ``check-slvt``, ``check-floorplan``
     - PASS: 55.47% with taps (limit 58.0%); 2,755 SLVT of 88,136 cells (3.13%)
   * - ``check-clock-loads``
     - PASS: 1,728 repeaters and 282 clock gates, every one loaded
   * - ``check-margins``
     - FAIL, with the line below

.. code-block:: text

   check-margins: FAIL, build/signoff/ubr_eco/report.json judged ['build/eco/final/ubr.odb', 'build/flow/final/ubr.odb'], not build/eco/final/ubr.odb

``check-margins`` requires the sign-off report to have judged the hand-off database and no other, and the change's
report names the frozen check's start as well. The check now takes that start (``--start``, set by make for the
change's hand-off), still fails when the report names any other database, and on the record run's own files gives:

.. code-block:: text

   MARGIN func_setup_SS_ps 5.339 >= +5.0 holds
   MARGIN func_hold_FF_ps 5.105 >= +5.0 holds
   MARGIN shift_hold_SS_ps 17.870 >= 0 holds
   MARGIN shift_hold_FF_ps 5.105 >= 0 holds
   MARGIN clock_pin_slew_TT_ps 55.300 <= 60.0 holds
   MARGIN port_register_offset_ps 24.900 <= 48.8 holds
   MARGIN hold_buffers 1622 <= 1668 holds
   MARGIN power_outside_macros_mw 38.086 <= 38.86 holds
   MARGIN slvt_cells 2755 <= 2852 holds
   check-margins: PASS

The same command without ``--start`` fails with the line above. In the release run make ran the check with the
start given, and it passed with the same nine lines.

Release 1.3 against release 1.4, from release 1.3's release run and release 1.4's record run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - ``func`` setup at SS
     - +5.346 ps
     - +5.339 ps
   * - ``func`` hold at FF / SS
     - +5.105 / +17.870 ps
     - +5.105 / +17.870 ps
   * - ``shift`` setup at SS, hold
     - +5.040 ns, +5.105 ps
     - +5.040 ns, +5.105 ps
   * - clock pin slew at TT, port registers from the mean
     - 55.3 ps, 24.9 ps
     - 55.3 ps, 24.9 ps
   * - clock skew, latency at SS
     - 61.0 ps, 444.6 ps
     - 61.0 ps, 444.6 ps
   * - hold buffers
     - 1,622
     - 1,622
   * - power, outside the macros
     - 81.298 mW, 38.086 mW
     - 81.298 mW, 38.086 mW
   * - SLVT cells, placed cells
     - 2,755, 88,129
     - 2,755, 88,136
   * - wire, vias
     - 551,634 um, 910,771
     - 551,900 um, 910,892
   * - IR drop
     - 1.06%
     - 1.06%
   * - synthesized cells (base RTL, patched RTL)
     - 85,346
     - 85,225

The hand-off files of the record run equal the working build's, the two SPEF files by content
(``handoff-checksums: 12 files compared, 0 differ: PASS``); the GDS is ``095a0c18…``, the DEF ``41399790…``. The
LEF abstract equals release 1.3's, since outline and pins are unchanged.


A build of 4c5413c from a fresh clone with an empty ``build/`` (``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--release``, started at 04:46 beside the record run and stopped at 07:06 as its sign-off run began, since
that commit holds no record of the change) rebuilt release 1.3's layout with the same GDS and DEF
(``1a2fa9e0…``, ``44e9d615…``), passed the start check (``handoff-checksums: 12 files compared, 0 differ: PASS``),
and made the change with the same seven cells, one routing session and 0 markers, giving the same GDS and DEF as the
working build and the record run (``095a0c18…``, ``41399790…``). Its databases differ from the working build's by
checksum at every stage from global route on, although the DEF and GDS written from them are equal; the
hand-off list carries no database.

Continuous integration now runs the function checks of both configurations one after the other, beside the flow
part. A local ``.ci/run`` of ccf726b from a fresh clone with an empty home folder passed in 1,237 s, while the record
run's checks and another full build ran on the same machine; both configurations passed lock, design, bench,
coverage, mutants and faults. After the release run, a local ``.ci/run`` of 0974bbc (the release's documents on 45af0d6) from a
fresh clone with an empty home folder and nothing else running passed in 680 s, with the same checks passing.

Release run
-----------

The release run of 45af0d6 (fresh clone under the work folder, empty ``build/``, empty home folder, ``make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--release``, 07:26 to 10:23 on 2026-12-23) ran every stage in one command. Times are the
files' modification times in its build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - release 1.3's stages, synthesis to GDS
     - done at 09:02; GDS ``1a2fa9e0…`` and DEF ``44e9d615…``, as release 1.3's release run
   * - ``make eco-start``
     - 09:12: ``handoff-checksums: 12 files compared, 0 differ: PASS`` against the list in ``runs/release_1.3.rst``
   * - edit (``eco/edit.tcl``)
     - 40 s, 3.2 GiB: the same 7 cells at the same places, the same 23 fillers removed, 4 fillers added
   * - routing (``eco/route.tcl``)
     - one session, 10 min 22 s, 16.2 GiB, no DRT-1231 stop, ``STAGE eco_function drc_markers 0``; change's GDS at
       09:23
   * - ``make eco-rerouted``
     - ``REROUTED nets_compared 88627 differing 11 listed 11 other 0``
   * - sign-off run of ``signoff/ubr_eco.toml`` with ``--release``
     - report written at 09:48: ``SIGNOFF PASS ubr_eco: 31 passed; not applicable: antenna, rebuilt, levels``
   * - views, picture, path and hold reports, port paths, mask layers, project checks
     - done at 10:23, exit 0

The sign-off command's check lines in the release run, in the order printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 46 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 98 s
   PASS  bench        15 of 15 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  design       14 of 14 items passed, 181 s
   PASS  placement    4 of 4 items passed, 255 s
   PASS  frozen       6 of 6 items passed, 285 s
   PASS  coverage     3 of 3 items passed, 297 s
   PASS  grid         7 of 7 items passed, 404 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  parasitics   3 of 3 items passed, 466 s
   PASS  electrical   13 of 13 items passed, 466 s
   PASS  slack        36 of 36 items passed, 469 s
   PASS  corners      11 of 11 items passed, 469 s
   PASS  power        3 of 3 items passed, 620 s
   PASS  macros       11 of 11 items passed, 651 s
   PASS  rtl          7 of 7 items passed, 771 s
   PASS  exceptions   3 of 3 items passed, 775 s
   PASS  constrained  19 of 19 items passed, 775 s
   PASS  clocks       10 of 10 items passed, 776 s
   PASS  sdc          20 of 20 items passed, 776 s
   PASS  gatesim      24 of 24 items passed, 832 s
   PASS  ir           2 of 2 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 1239 s
   PASS  routing      6 of 6 items passed, 1252 s
   PASS  mutants      2 of 2 items passed, 1289 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 148 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ubr_eco: 31 passed; not applicable: antenna, rebuilt, levels

Against the record run, the release run's sign-off report differs only where it should: ``lock`` passed (0 of 59
locked files missing or changed, 0 pending rows off the locked list) where the record run's clone had nothing to
compare, and ``record`` compared all 16 recorded figures with ``runs/signoff.csv`` and found each equal to its
recorded value (setup slack 0.005339 ns, hold slack 0.005105 ns, power 81.298 mW, 85,225 synthesized cells, 55,222
timed endpoints, wire 551,900 um among them). Of the 91 figures in the report, all but the RTL simulation's run time
(2.60 s against 3.56 s) equal the record run's. The four cell goals passed: 7 cells added (at most 8), 0 moved, 0
resized, 0 removed. ``frozen`` passed 6 of 6, ``equiv`` 6 of 6, ``rtl`` 7 of 7, ``bench`` 15 of 15, ``gatesim``
24 of 24, ``faults`` 2 of 2 (the bench fault by the ``e_ready`` assertion in ``workload``, the integrator fault by
wrong symbols in ``stall``), ``mutants`` 28 of 30 and 18 of 20 in control with release 1.3's survivors, coverage
99.6% of lines and 97.7% of branches.

The 12 hand-off files equal the record run's, the two SPEF files by content without their ``*DATE`` line
(``scripts/handoff_checksums.py --compare`` with the record run's list: ``12 files compared, 0 differ: PASS``); the
GDS is ``095a0c18…`` and the DEF ``41399790…``. ``make final-image`` drew ``routed_1.4.png`` byte for byte as
committed. ``make mask-diff`` gave the same 17 of 39 layers, and ``make eco-port-paths`` the same twelve slacks (setup
at SS from +100.87 ps on ``e_rpt_valid`` from its register, hold at FF from +73.16 ps on ``w_ready``).

Each timing view is written in a session with one corner loaded. The FF view's clock to output is below the SS
view's at every load, as it must be for hold at the top to be judged: at the smallest load 481.3 against 829.8 ps for
``e_sym_valid`` and 392.2 against 689.9 ps for ``w_ready`` (cell_rise tables of ``ubr_FF.lib`` and ``ubr_SS.lib``,
read in the record run's views, which equal the release run's by checksum).

Every project check passed on the change's hand-off database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result in the release run
   * - ``check-margins``
     - PASS, the nine lines under Project checks, with the same figures
   * - ``check-views-sdc``
     - PASS: 183 ports in each of the four views, 182 with timed paths, largest difference 0.0009 ps
   * - ``check-scan``
     - PASS: 16 chains of 837 to 838 flip-flops, 13,404 flip-flops, every one compared after 839 shift cycles
   * - ``check-reset-x``
     - PASS: 4,000 cycles after release with ``e_ready`` at 1 and at 0, no unknown control output or gate enable
   * - ``check-latency``
     - PASS: staging read to east port 19 cycles for all 8,048 symbols; carrier loop 8 cycles over 8,040 pairs
   * - ``check-utilization``, ``check-slvt``, ``check-floorplan``
     - PASS: 55.47% with taps (limit 58.0%); 2,755 SLVT of 88,136 cells (3.13%)
   * - ``check-clock-loads``
     - PASS: 1,728 repeaters and 282 clock gates, every one loaded
   * - ``check-power-sources``, ``handoff-checksums``
     - PASS: 190 feed points on each rail; the 12 hand-off files listed


Not exercised
-------------

- No routing session stopped on DRT-1231, so the new-session path of ``eco/route.tcl`` has not run on this change;
  it is release 1.3's path, which ran only on a scripted stop.
- The east gates take ``rst_early`` over a new wire that crosses the die (236 um with one repeater), because no net
  carries ``rst_early`` alone near the east port buffers. The plan had assumed a nearby tap. The slew and timing
  checks pass on it (setup slack +104.0 ps at SS on ``e_sym_valid`` from ``rst_early``), but the wire is longer
  than a plain ECO would want.
- No hold repair was needed, so the repair that the plan allows on the changed database has not been run.
- The ``reset`` run stops at its first pass on release 1.3's RTL, so ``reset_one_edge`` and ``reset_frozen`` were
  seen failing there only on a scratch copy of the bench that skipped that stop.
- Mutant 110 is caught by one reset of one case (a stale symbol of a cut burst reappears); no other test covers a
  frozen clock gate's reset term.
- The bench prints how many of its resets were one edge long but does not check that count against the runs' plan.
- No detailed-placement legalizer ran: each new cell goes into a run of abutting fillers on its row's site grid, and
  ``check_placement`` in the edit session and the sign-off command's placement and frozen checks judged the result.

