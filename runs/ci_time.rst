CI time and global placement
============================

CI ran in 1,506 s on its last landing, against an aim of 20 minutes. It runs the function checks (7 jobs) beside
the flow through global placement (8 threads), and the flow is the long pole. In the release run of c34f27a the
flow's stages took:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - synthesis
     - 130
   * - scan swap, constraints, floorplan
     - 24
   * - power grid
     - 111
   * - global placement
     - 963
   * - floorplan check and ``signoff run --early``
     - about 110 (CI log of 65ce3b1)

Global placement was run again from sign-off 7's power grid database at 7 threads, with each log line time-stamped.
It took 16.3 minutes, and 12.4 of them went into the first timing-driven iteration, at 63% overflow. Its
``repair_design`` fixed 82 slew violations in 13 s; the rest is the rebuffering pass that follows, which removed
6,231 buffers (most of them from synthesis) and inserted 2,913, and slowed down over its last 24,000 pins:

.. code-block:: text

   08:58:38         0 |     +0.0% |       0 |        0 |     79588
   09:00:46     55300 |     -0.0% |    1107 |      945 |     24288
   09:02:47     63200 |     -0.2% |    2400 |     1591 |     16388
   09:05:15     71100 |     -0.5% |    4205 |     2180 |      8488
   09:08:28     final |     -0.8% |    6231 |     2913 |         0

The second timing-driven iteration, at 20% overflow, ran the same pass in 1 minute. The thread count does not
change the result (worst slack -19.1 ps and TNS -30.4 ps at 7 and at 8 threads) and hardly the time.

Removing the buffers before placement
-------------------------------------

The stock flow removes every buffer before timing-driven global placement. One line (``remove_buffers`` after the
libraries are read, before the strict SDC) took 6,036 buffers out, and the stages that follow were run on through
global route at 7 threads, against the release run's own stages (the same flow without the line, 8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of c34f27a
     - With ``remove_buffers``
   * - global placement (min)
     - 16.1
     - 5.3
   * - setup after global placement, WNS / TNS (ps)
     - -19.1 / -30.4
     - -23.1 / -30.6
   * - setup after detailed placement (ps)
     - +3.5
     - +5.5
   * - setup after the tree, before repair (ps)
     - -90.1
     - -134.1
   * - hold buffers after the tree
     - 3,574
     - 4,014
   * - setup at global route, WNS / TNS (ps)
     - -9.4 / -86.8
     - -13.5 / -481.5
   * - hold at global route, FF (ps)
     - +4.3
     - +7.7
   * - cells at global route
     - 91,665
     - 91,923

Global placement would take 11 minutes less, which brings CI near its aim, but the layout is worse where it counts:
4.1 ps less setup slack and five and a half times the negative slack at global route, and 440 more hold buffers
against an aim that is already missed. The change is not taken.

Moving the timing-driven iterations
-----------------------------------

With ``-timing_driven_net_reweight_overflow {30 20}`` the first timing-driven iteration came at 30% overflow rather
than 63%. Its rebuffering pass was just as slow (9.4 minutes, with the same slowdown over the last 24,000 pins), so
the slow pass follows from removing the synthesis buffers, not from the overflow at which it runs. Global placement
took 16.8 minutes at 7 threads and ended at -1.6 ps, but the gain did not last:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of c34f27a
     - Iterations at 30% and 20%
   * - setup after global placement, WNS / TNS (ps)
     - -19.1 / -30.4
     - -1.6 / -1.6
   * - hold buffers after the tree
     - 3,574
     - 4,010
   * - setup at global route, WNS / TNS (ps)
     - -9.4 / -86.8
     - -9.5 / -154.3
   * - cells at global route
     - 91,665
     - 91,944

Neither change is taken, and CI stays above its aim.

The model's unit tests (50 s) ran ahead of both parts; they now run in the function part, beside the flow. With
that, ``.ci/run`` from a fresh clone of b746667 with an empty home folder passed on this machine in 1,415 s: the
function part ended after about 7 minutes, the flow part after 1,413 s.
