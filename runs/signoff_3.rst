Sign-off 3 and 4: make signoff from a fresh clone
==================================================

How the results were made
-------------------------

Sign-off 3 is one uninterrupted ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
c0326f1, whose build folder started empty: synthesis, scan swap, floorplan, grid, placement, clock tree, scan
stitching, repair after the tree, global route, detailed route, ECO, fill, GDS, the complete sign-off run in both
modes at SS, TT and FF, the hand-off views, the picture of the routed block and the project's own checks. It took
2 h 36 min of wall clock with a peak of 19.1 GB. Against sign-off 1 the commit changes three things:

- synthesis names each flip-flop after its own RTL register bit and maps it before the generic passes, so that
  register arrays keep their bit positions, flattening no longer renames a register after a top-level wire, and
  registers whose next state is constant stay (13,404 flip-flops, 85,346 cells);
- the staging SRAMs of each pair stand 0.48 um apart, and every legalization after placement moves cells other than
  buffers and inverters out of the table channels;
- the ECO's hold margin is 10 ps.

Sign-off 4 ran ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in the same checkout after it was brought to
commit dd5e113, which adds slew repair and port buffers to the ECO stage and drops the constant-output allowance (see
below). By the content stamps, the ECO stage and everything after it ran again on the routed database of sign-off 3.

Stage times of sign-off 3 (wall clock, 8 threads): synthesis 2 minutes, global placement 15, grid 2, detailed
placement 3, clock tree 18, repair after the tree 6, global route 14, detailed route 29 (16.3 GB), ECO 18 (19.1 GB),
fill with database and DEF 3, GDS under 1, sign-off run 25, views and final timing 6, own checks 4.

Sign-off 3: the verdict
-----------------------

.. code-block:: text

   PASS  lock, size, design, bench, crossings, coverage, equiv, lvs, gatesim, placement, power, parasitics,
         slack, corners, grid, macros, rtl, exceptions, constrained, clocks, sdc, ir, mutants, drc, routing,
         goals, faults
   FAIL  structure    6 of 7 items passed, 42 s
         fail listed: 2 [[allow]] names that match no finding: constant_output e_rpt_data[0], constant_output e_rpt_data[63]
   FAIL  electrical   6 of 13 items passed, 668 s
         fail slew/func/SS: 55 pins over; worst _119205_/A 0.3467 ns (at most 0.32), _119206_/A1 0.3467 ns (at most 0.32)
         fail slew/func/FF: 64 pins over; worst _119205_/A 0.363 ns (at most 0.32), _119206_/A1 0.3629 ns (at most 0.32)
         (the same at TT and in shift)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
   PASS  rtl          7 of 7 items passed, 899 s
         note: not a full proof: 312 of 40807 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 1482 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ubr (not signed off): 27 passed; failed: structure, electrical; not applicable: frozen, antenna, rebuilt, levels, record

The two rows that sign-off 1 left pending now pass: ``rtl`` proves 7 of 7 items (registers that differed: 220 of
13,372 before) and ``routing`` finds no marker (the router ended detailed route and the ECO with 0 markers). Causes
of the new failures, read after the run:

- ``structure``: the reserved bit 0 and the top code bit 63 of the report word now come from their RTL registers,
  which synthesis keeps although their next state is constant, so no output is constant any more and the two
  allowances name nothing. They were removed from ``signoff/ubr.toml``.
- ``electrical``, slew: all the pins are loads of one net, ``net6518``, which the placement repair's ``BUFx10``
  (``place6518``) drives into 99 loads; the project's own extraction of the final database reads the same 346.7 ps
  at ``_119205_/A`` at SS. No stage after global route repaired slew on routed wires. The ECO stage now runs
  ``repair_design`` with a 10% slew margin on the extracted parasitics.
- ``electrical``, port buffers: scan chains are stitched after the port buffers were placed, so ``scan_in[5]``
  reached its first flip-flop's SI directly; in sign-off 1 hold repair had happened to put a buffer on every scan
  input. The ECO stage now buffers every input port whose net reaches a cell other than a buffer (before the ECO of
  sign-off 4: ``scan_en``, ``scan_in[5]`` and ``scan_in[7]``).

Main figures of sign-off 3 (the run's report):

.. code-block:: text

   setup_slack_func_SS_ns 0.010131    hold_slack_func_FF_ns 0.001825   hold_slack_func_SS_ns 0.021928
   setup_slack_shift_SS_ns 5.04395    hold_slack_shift_FF_ns 0.001825
   timed_endpoints 55222              port_skew_ns 0.0435    clock_skew_ns 0.0953
   clock_latency_ns 0.4056            clock_slew_ps 40.6
   power_mw 82.99 (internal 45.85, switching 15.93, leakage 1.20; clock 8.51, macros 43.21)
   ir_drop_pct 1.062                  ir_drop_mv 7.43
   placed_cells 92664                 synth_cells 85346      registers 13404     cell_area_um2 13530
   core_area_um2 53280.8              utilisation_pct 56.44
   wire_length_um 521866              vias 922910            router_violations 0
   drc_violations 0                   drc_stock_markers 37715

The project's own checks in sign-off 3, on the final database:

.. code-block:: text

   check_scan: PASS         16 chains of 837 to 838 flops, 13404 flops, 1677 shift cycles at 100 MHz
   check_reset_x: PASS      4000 cycles after release with e_ready at 1 and at 0, 0 with an unknown control output
   check_utilization: PASS  56.09% without taps, 56.44% with them (limit 58.0%)
   check_slvt: PASS         92664 cells, SLVT 4129, SLVT share 4.46% (limit 32%)
   check_latency: PASS      staging read to east port 19 to 19 cycles over 8048 symbols; carrier loop 8 to 8 cycles
   check_floorplan: PASS    on the placed database and on the stitched database after the clock tree

``make signoff`` ended with exit status 2, from the command's verdict.

Timing through the stages of sign-off 3 (the flow's own reports; setup at SS, hold the worse corner):

.. code-block:: text

   detailed placement   setup -17.2 ps, TNS -31.4 ps
   clock tree           setup -107.1 ps before repair, -3.6 ps after; hold 0 after repair in both modes
   global route         setup -13.6 ps, TNS -165.2 ps; hold -9.7 ps at FF; overflow 0
   detailed route       0 markers; on extraction: setup +10.9 ps, hold -30.4 ps at FF (TNS -1,286.6 ps)
   ECO                  0 markers; hold repaired with the 10 ps margin (new wires estimated)
   sign-off             setup +10.1 ps (SS), hold +1.8 ps (FF)

The hold misses at FF grew from global route to detailed route (-9.7 to -30.4 ps) and the ECO repaired them. The
sign-off command read +1.8 ps where the ECO's estimate for the new wires read +10.0 ps.

ECO 3, stopped
--------------

The first ``make signoff`` at dd5e113 (ECO with slew repair and port buffers) stopped in the ECO's detailed route
after 19 minutes:

.. code-block:: text

   ECO before: 64 pins over their slew limit, 3 input ports without a buffer
   ECO before: setup 10.9 ps, hold -30.4 ps (func), 34.6 ps (shift)
   ECO: scan_en buffered by eco_port_buffer_0
   ECO: scan_in[5] buffered by eco_port_buffer_1
   ECO: scan_in[7] buffered by eco_port_buffer_2
   ECO: 1943 nets touched, 1074 wires removed
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_staging.g_skid\[3\].skid_entry_q\[44\]$_DFF_P_/D does not have access point

The pin's nets had not been touched. Commit a90e6e9 makes the ECO remove the wires of every net on such a pin's
instance and route again (at most three times in all).

Sign-off 4
----------

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` at a90e6e9 in the same checkout: the ECO and every stage after it
ran again on the routed database of sign-off 3. The ECO's route stopped once more on the same pin, removed the
wires of the five nets on that flip-flop and routed again to the end, with 60 markers left (44
shorts, 9 end-of-line keep-outs, 5 cut spacing, 1 cut short, 1 metal spacing), mostly where new wires met old ones
at M2. The sign-off command's routing check read none of them (``rules: 0 violations``, ``shorts: 0 shorts``,
``router_violations`` 0); the project takes the router's own report as the count, so this database is not clean.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 59 s
   PASS  electrical   13 of 13 items passed, 860 s
   FAIL  slack        34 of 36 items passed, 880 s
         fail hold/func/FF: -0.003901 ns (at least 0), u_egress.wb_t_new[6]$_DFF_P_/QN to
         u_modem_table.u_sram.g_sram[3].u_sram/wd_in[9]; 1 of 27512 endpoints miss, by 0.003901 ns in all
         fail hold/shift/FF: the same path
   PASS  rtl          7 of 7 items passed, 937 s
   PASS  routing      6 of 6 items passed, 1784 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ubr (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

``structure`` and ``electrical`` now pass. The one hold miss is at a table SRAM's data input, whose clock comes
100 ps after its hang buffer over a long wire (25 fF); the ECO repaired hold with 10 ps of margin on estimates for
its new wires, and the routed wires took that margin and 3.9 ps more. Main figures: setup +10.3 ps (SS), hold
-3.9 ps (FF) and +26.5 ps (SS), shift setup +5.05 ns, power 82.99 mW, IR drop 1.06%, 92,827 placed cells, port skew
43.5 ps, clock skew 95.3 ps, insertion 405.6 ps at SS, clock slew 40.6 ps.

One round of the marker cleanup that commit 125b9d1 adds (the wires of the 80 nets that the markers name removed,
then a detailed route with 6 threads) ran on a copy of this ECO's database and left 0 markers, in 20 minutes. That
commit also runs the ECO twice, the second time on its own extraction of the first round's routed result, for
misses such as this one.

Sign-off 5: SIGNOFF PASS
------------------------

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in the same checkout at 887fc4c, whose flow is that of commit
125b9d1: the ECO stage runs twice, and the stages after it follow. The ECO's first round went as in sign-off 4 (the
DRT-1231 stop and a second route, then 60 markers). Its two marker rounds in the same session removed the wires of
the 80 nets the markers name and routed again, and both ended with the same 60 markers, so inside one session the
round does nothing; on a copy of the database in a fresh session it had left 0. The second ECO round, in a session
of its own on its own extraction of the first round's result, read the hold miss as sign-off 4 had and repaired it:

.. code-block:: text

   STAGE eco_2_before fast setup_wns 0.0 setup_tns 0.0 hold_wns -3.9 hold_tns -3.9
   ECO before: 0 pins over their slew limit, 0 input ports without a buffer
   ECO before: setup 10.3 ps, hold -3.9 ps (func), 34.6 ps (shift)
   ECO: 27 nets touched, 8 wires removed
   STAGE eco_2 drc_markers 0

Its detailed route checked the whole block again and ended with 0 markers, the first round's 60 included. The first
round took 65 minutes (about 30 of them in the two marker rounds that changed nothing), the second 18, at up to
19.2 GB.

.. code-block:: text

   PASS  lock, size, structure, design, bench, crossings, equiv, coverage, placement, lvs, grid, power, macros,
         electrical, parasitics, corners, gatesim, rtl, exceptions, constrained, clocks, sdc, ir, mutants, drc,
         routing, goals, faults
   PASS  slack        36 of 36 items passed, 808 s
   PASS  rtl          7 of 7 items passed, 988 s
   PASS  routing      6 of 6 items passed, 1717 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ubr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Main figures (the run's report; ``runs/signoff.csv`` holds the recorded ones):

.. code-block:: text

   setup_slack_func_SS_ns 0.010308    hold_slack_func_FF_ns 0.010007   hold_slack_func_SS_ns 0.026481
   setup_slack_shift_SS_ns 5.045547   hold_slack_shift_FF_ns 0.010007
   timed_endpoints 55222              port_skew_ns 0.0435    clock_skew_ns 0.0953
   clock_latency_ns 0.4056            clock_slew_ps 40.6
   power_mw 82.99 (internal 45.85, switching 15.93, leakage 1.20; clock 8.51, macros 43.21)
   workload_energy_nj 717.48          ir_drop_pct 1.062      ir_drop_mv 7.43
   placed_cells 92837                 synth_cells 85346      registers 13404     cell_area_um2 13543
   core_area_um2 53280.8              utilisation_pct 56.47
   wire_length_um 521998              vias 923754            router_violations 0
   drc_violations 0                   drc_stock_markers 37716
   lines 99.6%  branches 97.7%  mutants 93.3% (control 90.0%)

The command's notes that bear on these figures: the DRC deck ran on 115 of the die's 575 windows, and 37,716
markers in 16 rules that stock blocks break too were not judged; the SRAMs have no layout in the GDS and were taken
as their LEF pins; SRAM timing and power are estimates from typical-only views and the stated macro power; the IR
drop is static, with ideal supplies at the 190 VDD and 190 VSS feed points of ``signoff/ubr.power.toml``; ``rtl``
and ``equiv`` compare with ``scan_en`` at 0, and 312 of the 40,807 compare points of ``rtl`` rest on random runs.
The run wrote the record file, so its record check compared nothing; a later run compares against it.

The project's own checks in sign-off 5, on the final database, all passed: ``check_scan`` (16 chains of 837 to 838
flip-flops, 13,404 in all, shifted at 100 MHz), ``check_reset_x``, ``check_utilization`` (56.47% with taps),
``check_slvt``, ``check_latency`` (19 cycles from staging read to east port for all 8,048 symbols; carrier loop 8
cycles) and ``check_floorplan`` on the placed and on the stitched database. ``make signoff`` ended with exit status
0 after 2 hours 12 minutes in this checkout (ECO, fill, GDS, sign-off run, views, picture and checks).
