ECO route in one pass
=====================

From the slew repair on (commit dd5e113), the first ECO round stopped in every run on one pin, was routed again with
the wires of that pin's instance removed, and ended its two marker rounds with 60 markers that only the second
round, in a fresh session, cleared. These runs found the cause and changed the ECO script (commits 26146eb and
301f93c). All of them start from the routed database and extraction of sign-off 3 (commit c0326f1), with the
scripts of the commit named and 4 threads unless stated.

The stop
--------

.. code-block:: text

   [ERROR DRT-1231] Pin u_staging.g_skid\[3\].skid_entry_q\[44\]$_DFF_P_/D does not have access point

The flip-flop and its pin do not change. It stands at (20.790, 99.090) um in the routed database and in both ECO
results, and its D pin has the same three M2 access points in each (x = 21.105, 21.141 and 21.177 um at y = 99.243
um), as fresh pin access runs on both placements confirm. The ECO's legalization moved 266 unchanged cells by up to
0.864 um, none of them beside the flip-flop.

The trap lies in the wire that detailed route left on the pin's own net, ``u_staging.rd[236]``, which the ECO never
touches. It reaches the pin on M2 and is split exactly at x = 21.090 um, on the pin shape (x = 21.074 to 21.226 um):

.. code-block:: text

   PATH M2 POINT [20997, 99243] POINT_EXT [21090, 99243, 0]
   PATH M2 POINT [21090, 99243] POINT_EXT [21105, 99243, 0]

The router's gcell grid steps by 0.570 um, and 37 x 0.570 = 21.090 um, so the split lies on the edge between two
routing workers. The worker to the west (x = 17.100 to 21.090 um) sees the pin through the wire's end but holds none
of its access points, and it stops with DRT-1231. It runs only when a marker lies near it in the second iteration,
most likely one on the new net that buffers ``scan_in[5]``, which runs down M3 at x = 18.225 um beside staging SRAM
1. That trigger was read from the final report and not caught in the act.

The 60 markers
--------------

The retry ran in the same session, and its log has no ``[INFO DRT-0150] Reading design.``, so it reused the
router's state of the stopped route. Both marker rounds ended at the same 60 markers, the wires of all 78 nets that
they name are the same before and after the rounds, and a fresh ``drt::check_drc`` on the first round's result
finds none of the 60 and no short. They were stale state, not faults in the wires.

The change
----------

The ECO now locks every cell that its repair left unchanged while it legalizes, so only new and resized cells move
(266 moved cells became 0), and it removes, with the touched nets, the kept wires that cross a gcell line on a pin
shape of their own net above M1 (254 nets on this database, ``rd[236]`` among them, found in about 15 s). The
marker rounds are gone.

.. list-table::
   :header-rows: 1

   * - Run
     - Round 1
     - Round 2
   * - previous script, sign-off 5 (8 threads)
     - 64:48, DRT-1231 stop and retry, 60 markers
     - 18:09, 0 markers
   * - previous script, again at 4 threads
     - the same stop at the same pin, 60 markers after the retry and after the first marker round; stopped at 2:19:11
       in the second marker round, not converging
     - not run
   * - locking alone
     - DRT-1231 at the same pin in the second iteration, stopped after 38:40
     - not run
   * - new script (26146eb)
     - 40:59, 0 markers, violations by iteration 1,556, 155, 97, 3, 0
     - 37:56, 0 markers, 628, 74, 32, 0

With the new script the first round ends at setup +10.9 ps (SS) and hold +10.0 ps (FF) on its own estimates, and the
second, which starts from a hold miss of 3.8 ps at FF on its own extraction, ends at the same figures with 92,836
cells, as sign-off 5 did. A fresh ``drt::check_drc`` on both results reports the same 284 violations of five types
that it also reports on the routed database (288), where detailed route itself counted none. A later probe
on sign-off 6's databases traced them to the check's own work tiles; none is a rule violation
(``runs/check_drc.rst``).

What remains
------------

The router recreates such crossings: 224 remain after the first round, so the second round reroutes about 220 more
nets than it would otherwise (about 20% more CPU time), and a DRT-1231 from a crossing that the same route creates is
still possible. None happened in either round. The retry of the previous script stays as a fallback that names its
pins in the log (301f93c). In-session retries reuse the router's stale state and gave the 60 phantom markers above,
so if the fallback ever acts, the second round's fresh session is what clears them. Sign-off 6 records whether it
acted.

Routing in new sessions
-----------------------

The in-session retry kept in 301f93c reused the router's stale state, and a new session from the stage's input
would only have repeated the same repair and the same stop. From release 1.3 each ECO round is split as the
metal-only stage is. ``flow/eco.tcl`` repairs, gives the changed nets an incremental global route and writes
``eco_N_edit.odb``. ``flow/eco_route.tcl`` then routes that database in detail in a session of its own. A stop on
DRT-1231 appends the named pins to ``eco_N_retry_pins.txt`` and exits with status 3, and make starts a new session
from the edited database, in which every net on those pins' instances loses its wires before the router starts, up
to ``ECO_ROUTE_SESSIONS`` (3) sessions. A router marker that remains fails the round. A round with nothing to repair
writes its output from the repair session and starts no routing session.

No round has stopped on DRT-1231 on its own since 26146eb, so the path was run on a scripted stop.
``ECO_FORCE_STOP=1`` makes the first routing session of round 1 write ``ECO_FORCE_STOP_PIN`` to the pin file and
exit with status 3 without routing; the default pin is ``u_staging.g_skid[3].skid_entry_q[44]$_DFF_P_/D``, the pin
of the stops above. The variable is empty by default and enters the stage's stamp only when set.

``make eco ECO_FORCE_STOP=1 NUM_THREADS=8`` in the working build of c537967, 21:57 to 22:18 on 2026-12-22, beside
the record run of the same commit:

.. list-table::
   :header-rows: 1

   * - Session
     - Wall time, peak memory
     - Result
   * - ``eco`` (round 1, repair)
     - 3:01, 3.8 GB
     - setup +6.5 ps at SS, hold -3.6 ps at FF before; 768 nets touched, 261 of them by the crossing rule
   * - ``eco_route_1``
     - 0:09, 0.8 GB
     - ``DRT-1231 on u_staging.g_skid\[3\].skid_entry_q\[44\]$_DFF_P_/D (forced by ECO_FORCE_STOP=1, no route)``,
       status 3
   * - ``eco_route_2``
     - 11:48, 15.6 GB
     - wires of 5 nets on the flip-flop removed first (``clk_gated_555``, ``u_staging.rd[236]``, ``net7115``,
       ``_018805_``, ``_018810_``); 0 markers
   * - ``eco_2`` (round 2, repair)
     - 1:29, 2.6 GB
     - nothing to repair: setup +5.3 ps at SS, hold +5.1 ps at FF on its own extraction

The unforced stage of the same commit, run earlier in the same working build, routed round 1 in one session (10:27,
0 markers), and round 2 found nothing to repair at the same figures. A stop on a flip-flop's pin takes its gated clock
net's wires with it, so that net is routed again too. A real DRT-1231 stop, a marker left after a round and three
sessions that all stop were not met on this database; the make loop's handling of those two exits was run only
against a stand-in for ``openroad`` that returns the status asked of it.
