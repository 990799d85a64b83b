Release 1.4
===========

Release 1.4 is a functional change made on release 1.3's routed database. ``w_ready``, ``e_sym_valid`` and
``e_rpt_valid`` are held at 0 in every cycle in which ``rst_early``, the west register of ``rst_n``, is 1, so that no
port makes a transfer at any edge from L + 1 to H + 1 for a reset of any length from one edge up (interface
document, Reset). ``rtl/``, ``tb/`` and the flow are release 1.3's. The RTL and bench changes are ``eco/rtl.patch``
and ``eco/tb.patch``, which make applies to copies under ``build/eco/source``, the layout change is
``eco/edit.tcl`` and ``eco/route.tcl`` on release 1.3's final database, and the change has its own sign-off
configuration, ``signoff/ubr_eco.toml``.

@@RUNS@@

The start
---------

``make eco-start`` rebuilds release 1.3's final database and its views and compares their checksums with the ones
that ``runs/release_1.3.rst`` lists (``scripts/release_checksums.py`` reads the table, ``make handoff-checksums``
compares). In the working build, whose stages came from release 1.3's release run, the views were built again and
all 12 files matched: 10 byte for byte, the two SPEF files by content without their ``*DATE`` line. The build
stops if a file differs, and ``make eco-start-fails`` shows it failing on a record whose netlist checksum is
changed (``ubr.v: differs``).

@@START@@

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

@@ROUTE@@

@@GATE@@

@@SIGNOFF@@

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

@@RESULTS@@

Not exercised
-------------

@@NOT@@
