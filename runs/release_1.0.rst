Release 1.0
===========

Release 1.0 is commit c34f27a. ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` ran from a fresh clone of
that commit with an empty ``build/``, as one command from 08:53 to 12:17 on 2026-12-21
(3 h 23 min with the views, the picture, the path reports and the project's own checks), and exited 0. It is the
first fresh run with each port buffer set at its pin before detailed placement.

Verdict
-------

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_symbols_per_kcycle=1000 bench_cycles=8852 synth_cells=85346 die_area_um2=54284 core_area_um2=53281 cell_area_um2=13483 wire_length_um=5.3177e+05 power_mw=83.617 period_ns=0.97656 setup_slack_ns=0.008527 hold_slack_ns=0.008341 timed_endpoints=55222 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ubr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With ``--release`` the command compares the record of sign-off 7 (``runs/signoff.csv``) rather than writing it, and
every recorded figure lay within its 2%: setup 8.5 ps against 0.2 (within 19.5), hold 8.3 ps against 10.0, wire
531.8 mm against 530.8, power 83.62 mW against 83.59, cell area 13,483 um2 against 13,468. ``signoff/pending`` is
empty. The checks not applicable are ``frozen`` (no ECO configuration), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view) and ``levels`` (no hardened block inside).

The command's notes stand as in sign-off 7: ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave the scan
outputs out, 315 of ``rtl``'s 40,807 compare points rest on 20,000 random cycles, paths through the SRAMs and their
power rest on typical-only views, one set of RC rules serves both corners, and the DRC deck ran on 115 of the die's
575 windows.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 7 (65ce3b1)
     - Release 1.0 (c34f27a)
   * - setup, ``func`` at SS (ps)
     - +0.2
     - +8.5
   * - hold, ``func`` at FF / SS (ps)
     - +10.0 / +26.4
     - +8.3 / +26.6
   * - setup, ``shift`` at SS (ns)
     - +5.01
     - +5.04
   * - clock skew, the command's figure (ps)
     - 52.6
     - 49.3
   * - port registers from the mean at SS / TT / FF (ps)
     - 20.4 at SS
     - 20.7 / 15.9 / 15.5
   * - clock latency, SS (ps)
     - 436.1
     - 435.6
   * - clock pin slew, TT (ps)
     - 42.2
     - 40.8
   * - placed cells
     - 91,789
     - 92,000
   * - hold buffers in the final database (cells named ``holdN``)
     - 3,991
     - 4,217
   * - cell area (um2), utilization with taps (%)
     - 13,468, 56.33
     - 13,483, 56.36
   * - SLVT share (%)
     - 4.49
     - 4.47
   * - wire (mm), vias, router markers
     - 531, not read, 0
     - 532, 923,628, 0
   * - power over the workload (mW): total, clock, macros
     - 83.6, 9.1, 43.2
     - 83.6, 9.2, 43.2
   * - static drop, worst rail
     - 1.06% (7.4 mV)
     - 1.06% (7.43 mV, VDD at a staging SRAM)
   * - coverage, lines / branches (%)
     - 99.6 / 97.7
     - 99.6 / 97.7
   * - mutants caught, all / control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The worst setup path at SS is now inside the block, from ``u_carrier.g_ctl[2].stage_ctx[2]`` to
``u_timing_loop.late_q_q[14]`` (+8.5 ps). The ``e_ready`` port paths into the gates of the east output queues,
which set sign-off 7's +0.2 ps, have 23.8 ps to spare in the project's path report: the port buffer stands at the
pin and the port wire takes 20.1 ps rather than 129 (``runs/stall.rst``). The worst hold path is a modem table
queue register into an SRAM's write data at FF (+8.3 ps); the SRAM views ask for 50 ps of hold. The ECO's hold repair
added 329 buffers, 226 more hold buffers than in sign-off 7 overall.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis, scan, constraints, floorplan, power grid
     - 4.6 min
     - 1.5 GB
   * - global placement
     - 16.1 min
     - 1.1 GB
   * - detailed placement (port buffers at their pins)
     - 3.4 min
     - 2.4 GB
   * - clock tree with branch alignment, and stitching
     - 28.4 min
     - 1.5 GB
   * - clock tree repair (3,574 hold buffers, setup -1.2 ps)
     - 8.0 min
     - 3.3 GB
   * - global route (overflow 0, setup -9.4 ps, TNS -86.8 ps)
     - 19.5 min
     - 3.4 GB
   * - detailed route (0 markers)
     - 33.6 min
     - 16.5 GB
   * - ECO round 1 (0 markers, no DRT-1231, fallback not used)
     - 20.3 min
     - 19.6 GB
   * - ECO round 2 (nothing to repair)
     - 2.8 min
     - 2.7 GB
   * - fill, database, DEF, GDS
     - 3.3 min
     - 3.9 GB
   * - sign-off command
     - 33 min
     -

On its own extraction the ECO's first round read setup +2.5 ps and hold -20.1 ps at SS (-18.7 ps at FF, 222
endpoints), added 329 hold buffers, touched 908 nets (244 of them kept nets crossing a gcell line over a pin) and
ended with 0 markers at setup +8.5 ps and FF hold +10.0 ps. The second round read no violation and changed nothing,
so its 2.8 minutes are the whole cost of keeping it. Global placement to the first ECO round ran beside
experiments of up to 7 threads and two short bench runs of up to 3 jobs.

Views
-----

``make views`` built every hand-off view from the clean checkout after the sign-off command: LEF and the netlist,
Liberty at SS and FF each in a session of its own from the constraints without the driving cell, SPEF at SS and FF
and the SDC of both modes, under ``build/flow/views/``.

The project's own checks
------------------------

All passed in the run:

.. code-block:: text

         16 chains of 837 to 838 flops, 13404 flops, 1677 shift cycles at 100 MHz, every flop compared at 839 cycles
   check_scan: PASS
         e_ready held at 1: 4000 cycles after release, 0 with an unknown control output, 0 unknown gate enables; 3407 beats accepted, 3604 symbols, 0 reports
         e_ready held at 0: 4000 cycles after release, 0 with an unknown control output, 0 unknown gate enables; 2 beats accepted, 0 symbols, 0 reports
   check_reset_x: PASS
         build/flow/final/ubr.odb: cells 13483 um2, taps 187 um2, utilization 56.00% without taps, 56.36% with them (limit 58.0%)
   check_utilization: PASS
         build/flow/final/ubr.odb: 92000 cells, LVT 87890, SLVT 4110, RVT 0; SLVT share 4.47% (limit 32%)
   check_slvt: PASS
         staging read to east port: 19 to 19 cycles over 8048 symbols (limit 20, the same for every symbol)
         carrier loop: 8 to 8 cycles from derotator input to the next symbol's derotator input over 8040 pairs (limit 8); symbols of one context 8 or more cycles apart, 0 read the phase too early
   check_latency: PASS
         pins: 83 west in the staging gap, 99 east below the table, 2 south
   check_floorplan: PASS   (placed and stitched databases)

Not in this run
---------------

The commits after c34f27a change records, the README, the test command's order (the model's unit tests beside the
flow) and nothing that the flow or the bench reads. The faulted copy of ``runs/reset_checks.rst`` was run on
c34f27a's bench, outside this run.
