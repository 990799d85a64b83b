Sign-off 1 and 2: the complete sign-off run on the routed block
================================================================

How the results were made
-------------------------

The build folder started empty. The stages were made with 8 threads, one ``make`` target at a time, each from the
scripts that are committed at efb098e (RTL as at 754c5b0): ``make scan-stitch`` (synthesis to placement), ``make cts``
(twice, see ``cts_2.rst``), ``make groute``, ``make droute`` (twice, see ``droute.rst``), ``make final views``, then
``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` at efb098e, which ran the sign-off command (sign-off 1), the views,
the picture of the routed block and the project's own checks. Every stage reruns when the content of its inputs
changes, so each database comes from the committed scripts; a single uninterrupted ``make signoff`` from a fresh
clone has not been run.

Stage times (wall clock, 8 threads): synthesis to detailed placement 20 minutes, clock tree 19, scan stitching 1,
repair after the tree 7, global route 17, detailed route 41, ECO 34, fill with database and DEF 3, GDS 1, sign-off
run 33, views 6, own checks 4. Peak memory was 19.5 GB, in the ECO's routing.

Sign-off 1: the verdict
-----------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 48 s
   FAIL  structure    5 of 6 items passed, 60 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  bench        15 of 15 items passed, 86 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  placement    4 of 4 items passed, 322 s
   PASS  lvs          7 of 7 items passed, 589 s
   PASS  grid         7 of 7 items passed, 671 s
   PASS  electrical   13 of 13 items passed, 741 s
   PASS  parasitics   3 of 3 items passed, 743 s
   PASS  slack        36 of 36 items passed, 745 s
   PASS  corners      11 of 11 items passed, 745 s
   PASS  gatesim      24 of 24 items passed, 749 s
   PASS  power        3 of 3 items passed, 818 s
   PASS  macros       11 of 11 items passed, 1109 s
   PASS  exceptions   3 of 3 items passed, 1154 s
   PASS  constrained  19 of 19 items passed, 1155 s
   PASS  clocks       10 of 10 items passed, 1155 s
   PASS  sdc          20 of 20 items passed, 1155 s
   PASS  mutants      2 of 2 items passed, 1386 s
   PASS  ir           2 of 2 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 1504 s
   FAIL  rtl          5 of 6 items passed, 1557 s
   FAIL  routing      5 of 6 items passed, 1931 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 45 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ubr (not signed off): 26 passed; failed: rtl, structure, routing; not applicable: frozen, antenna, rebuilt, levels, record

Failures, their causes and what was done:

- ``structure``: ``fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output":
  e_rpt_data[0], e_rpt_data[63]``. Both bits are constant by the interface document (East words, Report): bit 0 is
  reserved as 0, and bit 63 is the top bit of the code, whose values are 0 to 5. They are now listed under
  ``[[allow]]`` in ``signoff/ubr.toml``; ``signoff run --only structure`` then passed 7 of 7 items.
- ``routing``: ``fail rules/Metal_Spacing/M4: 2 ... inst:u_staging.u_sram.g_sram[0].u_sram and u_staging.rd[64] at
  17.788 62.424 um, inst:u_staging.u_sram.g_sram[2].u_sram and u_staging.rd[192] at 17.788 181.464 um``. These are
  the router's two markers (``droute.rst``): where the SRAMs of each staging pair abut, the wire to the upper SRAM's
  bottom read-data pin lies within M4 spacing of the lower SRAM. The other five items (opens, shorts, wires inside
  the die, layers) pass. Pending; the floorplan needs a gap between the SRAMs of each pair.
- ``rtl``: ``fail registers: 220 of 13372 registers' next states differ from the RTL: u_farrow.a0_h2_q[0][10], ...``
  with ``26 registers of the RTL have no partner`` (``u_timing_loop.g_ctx[*].prev[28]``, ``prev[24]``, ...) and
  ``22 registers of the final netlist have no partner`` (``u_ingress.tag_q[0][10]`` to ``[14]``, ...). The points
  that differ are the interpolator's ``a0_q``, ``a0_h2_q``, ``h0_sum_q`` and ``h0_carry_q``, the timing loop's
  ``early_*`` and ``late_*`` products, ingress tag and check registers and some carrier and preamble outputs. Traced
  after the run on ``u_farrow.a0_q``: the RTL register holds 6 times a sample (``13'(y1 * 14'sd6)``), so its bit 0
  is always 0. Synthesis drops that flip-flop and names the remaining twelve by their new position: the netlist's
  ``a0_q[0][0]`` has ``fetch_samples[20]``, bit 0 of the sample, on its D input, which is the RTL's ``a0_q[0][1]``.
  The command pairs registers by name, so every bit of such a register reads as different. The other registers were
  not each traced. ``equiv`` (the final netlist against the synthesized one) and ``gatesim`` (every bench
  run on both netlists, from three random starts and from all ones) pass. Pending; synthesis should keep register
  names on their RTL bits, or the RTL should keep constant bits out of its registers.

Main figures (``runs/signoff.csv`` and the run's report):

.. code-block:: text

   setup_slack_func_SS_ns 0.00519     hold_slack_func_FF_ns 0.004444
   setup_slack_shift_SS_ns 5.019966   hold_slack_shift_FF_ns 0.004444
   timed_endpoints 54978              port_skew_ns 0.0253    clock_skew_ns 0.1006
   clock_latency_ns 0.3964            clock_slew_ps 43.245
   power_mw 82.87 (internal 45.75, switching 15.92, leakage 1.20; clock 8.50, macros 43.22)
   workload_ns 8645.771               workload_energy_nj 716.48
   ir_drop_pct 1.077                  ir_drop_mv 7.54
   placed_cells 92397                 synth_cells 85123      cell_area_um2 13454
   core_area_um2 53083.7              utilisation_pct 56.51
   wire_length_um 518194              vias 926282            router_violations 2
   drc_violations 0                   drc_stock_markers 37566

The command's notes that bear on these figures: the DRC deck ran on 115 of the die's 575 windows, and 37,566 markers
in 15 rules that stock blocks break too were not judged; the SRAMs have no layout in the GDS and were taken as their
LEF pins in LVS, and ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins without extracting
devices; SRAM timing and power are estimates from typical-only views and the stated macro power; the IR drop is
static, with ideal supplies at the 180 VDD and 190 VSS feed points of ``signoff/ubr.power.toml``; ``equiv`` compared
the netlists with ``scan_en`` at 0.

The project's own checks, run by ``make signoff`` after the command on the final database:

.. code-block:: text

   check_scan: PASS         16 chains of 832 to 833 flops, 13315 flops, 1667 shift cycles at 100 MHz
   check_reset_x: PASS      4000 cycles after release with e_ready held at 0, 0 with an unknown control output
   check_utilization: PASS  utilization 56.16% without taps, 56.51% with them (limit 58.0%)
   check_slvt: PASS         92397 cells, SLVT 3635, SLVT share 3.93% (limit 32%)
   check_latency: PASS      staging read to east port 19 to 19 cycles over 8048 symbols; carrier loop 8 to 8 cycles
   check_floorplan: PASS    on the placed database
   check_floorplan: FAIL, 2 violations, on the stitched database after the clock tree:
   FAIL u_modem_table.u_hold_gate.u_icg (ICGx1_ASAP7_75t_L) sits in a table channel
   FAIL u_modem_table.u_skid_gate.u_icg (ICGx1_ASAP7_75t_L) sits in a table channel

The floorplan check's failure is a listed miss: the tree builder moved two clock gates into the channel between
the table SRAMs, which the specification keeps free of cells other than buffers. The channel's soft blockage stops
only global placement. ``make signoff`` ended with exit status 1, from the command's verdict and this check.

Sign-off 2
----------

``make signoff NUM_THREADS=8`` at fdcd797, with the two constant outputs listed and the ``rtl`` and ``routing``
failures in ``signoff/pending``. Every stage was up to date by its content stamps, so the command ran on the same
databases as sign-off 1.

The checks that failed in sign-off 1 now read:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 52 s
   OPEN  rtl          5 of 6 items passed, 1480 s
   OPEN  routing      5 of 6 items passed, 1956 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN ubr (not signed off): 28 passed; open: rtl, routing; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in sign-off 1, and the record check found the main figures within 2% of sign-off 1's.
The run took 35 minutes. The block is not signed off: ``rtl`` and ``routing`` stay open.
