Sign-off 7
==========

Sign-off 7 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone of commit 65ce3b1 with an empty
``build/``, started at 03:25 and run as one command (4 h 11 min with the views, pictures, path reports and the
project's own checks). It is the first fresh run with the delay buffers' nets named apart from the buffers
(``clk_gate_delayed_N``) and with the scan stitched by gated branch.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL ubr (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics; not applicable: frozen, antenna, rebuilt, levels, record

Every failed check failed on one item only, the same in each: the pending row that the name clash of sign-off 6 had
left, under which nothing failed any more.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 62 s
           fail pending/run: nothing fails under the pending row ubr:structure:run: remove the row
   FAIL  parasitics   3 of 6 items passed, 888 s
           fail pending/SS: nothing fails under the pending row ubr:parasitics:SS: remove the row
   FAIL  gatesim      24 of 25 items passed, 976 s
           fail pending/final/build: nothing fails under the pending row ubr:gatesim:final/build: remove the row

So every item of every check passed on the design, and the ten rows are removed (f957b90). The verdict itself is
not a pass: a run of the command from a fresh clone without the rows has yet to give ``SIGNOFF PASS``. The run wrote
the record (``runs/signoff.csv``), so the record check did not compare.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 6 (301f93c)
     - Sign-off 7 (65ce3b1)
   * - setup, ``func`` at SS (ps)
     - +7.6
     - +0.2
   * - hold, ``func`` at FF / SS (ps)
     - +9.7 / +23.9
     - +10.0 / +26.4
   * - setup, ``shift`` at SS (ns)
     - +5.04
     - +5.01
   * - clock skew, the command's figure (ps)
     - 52.5
     - 52.6
   * - port registers from the mean, the command's figure (ps)
     - 21.8
     - 20.4
   * - clock latency, SS (ps)
     - 432.1
     - 436.1
   * - clock pin slew, TT (ps)
     - 40.5
     - 42.2
   * - placed cells
     - 93,367
     - 91,789
   * - hold buffers in the final database (cells named ``hold``)
     - 5,587
     - 3,991
   * - cell area (um2), utilization with taps (%)
     - 13,583, 56.54
     - 13,468, 56.33
   * - SLVT share (%)
     - 4.38
     - 4.49
   * - wire (mm), router markers, DRC deck violations
     - 522, 0, 0
     - 531, 0, 0
   * - power over the workload (mW): total, clock, macros
     - 83.6, 9.1, 43.2 (check-only run on a renamed copy)
     - 83.6, 9.1, 43.2
   * - static drop, worst rail
     - 1.06% (check-only run on a renamed copy)
     - 1.06% (7.4 mV)

The scan stitch took the hold buffers from 5,587 to 3,991 and the cells from 93,367 to 91,789, for 9 mm more wire.
Setup fell from +7.6 to +0.2 ps. The worst path is the ``e_ready`` port into the gates of the east output queues,
whose port buffer global placement left 123 um from the pin (``runs/stall.rst``, sign-off 7); the ECO's setup repair
could not shorten it and stopped on ``RSZ-0062`` in both rounds. Power is 46.3 mW internal, 16.1 switching and 1.2
leakage; macro power rests on the stated figures, so it is an estimate. The DRC deck ran on 115 of the die's 575
windows, as the command draws them; the others were not checked.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis, scan, constraints, floorplan, power grid
     - 5.1 min
     - 1.5 GB
   * - global placement
     - 19.9 min
     - 1.1 GB
   * - detailed placement
     - 3.7 min
     - 2.4 GB
   * - clock tree with branch alignment, and stitching
     - 30.1 min
     - 1.5 GB
   * - clock tree repair (3,582 hold buffers)
     - 9.4 min
     - 3.3 GB
   * - global route (overflow 0, setup -32.2 ps)
     - 21.5 min
     - 3.4 GB
   * - detailed route (0 markers)
     - 40.0 min
     - 16.3 GB
   * - ECO round 1 (0 markers, no DRT-1231, fallback not used)
     - 25.0 min
     - 19.4 GB
   * - ECO round 2 (setup repair, 3 hold buffers, 0 markers)
     - 23.8 min
     - 19.4 GB
   * - fill, database, DEF, GDS
     - 4.6 min
     - 3.9 GB
   * - sign-off command
     - about 36 min
     -

The ECO's first round started from setup -10.9 ps and hold -24.9 ps at SS (-12.6 ps at FF) on its own extraction,
buffered two input ports that had lost their buffer, added 141 hold buffers, touched 566 nets (271 of them kept
nets crossing a gcell line over a pin) and ended with 0 markers at setup +1.3 ps. The second round read setup -1.3
ps on its own extraction, so unlike sign-off 6 it had work to do: a pin swap on the ``e_ready`` path, 3 hold
buffers and 245 touched nets, ending at +0.1 ps with 0 markers. Synthesis to the clock tree ran beside other jobs of up to
four threads, and the sign-off command beside a gate-level run of four jobs.

Views
-----

``make views`` built every hand-off view from the clean checkout after the sign-off command: LEF, the netlist
(429 branch delay buffers driving ``clk_gate_delayed_N``, no clash), Liberty at SS and FF each in a session of its
own, SPEF at SS and FF and the SDC of both modes, under ``build/flow/views/``.

The project's own checks
------------------------

All passed in the run:

.. code-block:: text

         16 chains of 837 to 838 flops, 13404 flops, 1677 shift cycles at 100 MHz, every flop compared at 839 cycles
   check_scan: PASS
         e_ready held at 1: 4000 cycles after release, 0 with an unknown control output, 0 unknown gate enables; 3407 beats accepted, 3604 symbols, 0 reports
         e_ready held at 0: 4000 cycles after release, 0 with an unknown control output, 0 unknown gate enables; 2 beats accepted, 0 symbols, 0 reports
   check_reset_x: PASS
         build/flow/final/ubr.odb: cells 13468 um2, taps 187 um2, utilization 55.98% without taps, 56.33% with them (limit 58.0%)
   check_utilization: PASS
         build/flow/final/ubr.odb: 91789 cells, LVT 87672, SLVT 4117, RVT 0; SLVT share 4.49% (limit 32%)
   check_slvt: PASS
         staging read to east port: 19 to 19 cycles over 8048 symbols (limit 20, the same for every symbol)
         carrier loop: 8 to 8 cycles from derotator input to the next symbol's derotator input over 8040 pairs (limit 8); symbols of one context 8 or more cycles apart, 0 read the phase too early
   check_latency: PASS
         pins: 83 west in the staging gap, 99 east below the table, 2 south
   check_floorplan: PASS   (placed and stitched databases)

The bench of a later commit
---------------------------

The reset checks added after this run (7835d86) ran through the command's bench on the RTL and, with
``signoff run --only design,bench,gatesim`` in a checkout of db253b1, on sign-off 7's synthesized and final netlists:
24 gate-level items passed, the one failing item being the same stale pending row as above.
