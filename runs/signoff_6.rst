Sign-off 6
==========

Sign-off 6 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone of commit 301f93c with an empty
``build/``, started at 22:49 and run as one command. It is the first run from a fresh clone with the fixed outline,
the aligned clock tree (``runs/clock_spread.rst``) and the ECO that routes in one pass (``runs/eco_route.rst``).

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL ubr (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics; not applicable: frozen, antenna, rebuilt, levels, record

Every failure has one cause. The clock tree script gave each delay buffer that aligns a gated branch and the net
that it drives the same name, ``clk_gate_delay_N``. OpenROAD accepts that, but a Verilog netlist cannot hold a cell
and a signal of one name, so every check that reads the final netlist stopped, and the parasitics check found no
parasitics on 417 of those nets:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 665 s
           error final/build: yosys exited with 1: .../layout/final.v:324654: ERROR: Cannot add cell `\clk_gate_delay_0' because a signal with the same name was already created at .../layout/final.v:86575.7-86575.23!
   FAIL  parasitics   0 of 3 items passed, 653 s
           fail SS: 417 of 92917 loaded nets have no or partial parasitics (unrouted or open?): clk_gate_delay_0, clk_gate_delay_1, clk_gate_delay_2, clk_gate_delay_3, clk_gate_delay_4 and 412 more

The nets are now named ``clk_gate_delayed_N`` (commit 1175d31). A fresh clone with that change has not run.

What passed
-----------

The checks that read the database, the GDS and the timing passed: slack in both modes at SS, TT and FF (36 items),
clocks, electrical, routing, DRC, LVS, placement, macros, grid, the constraint checks, and the function checks
(bench, coverage, mutants, faults) on the RTL. The layout meets its timing with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 5 (887fc4c, flow of 125b9d1)
     - Sign-off 6 (301f93c)
   * - setup, ``func`` at SS (ps)
     - +10.3
     - +7.6
   * - hold, ``func`` at FF / SS (ps)
     - +10.0 / +26.5
     - +9.7 / +23.9
   * - setup, ``shift`` at SS (ns)
     - +5.05
     - +5.04
   * - clock skew, the command's figure (ps)
     - 95.3
     - 52.5
   * - port registers from the mean, the command's figure (ps)
     - 43.5
     - 21.8
   * - clock latency, SS (ps)
     - 405.6
     - 432.1
   * - clock pin slew, TT (ps)
     - 40.6
     - 40.5
   * - placed cells
     - 92,837
     - 93,367
   * - hold buffers in the final database (cells named ``hold``)
     - 5,467
     - 5,587
   * - branch delay buffers
     - 0
     - 429
   * - utilization with taps (%)
     - 56.47
     - 56.54
   * - wire (mm), router markers, DRC deck violations
     - 522, 0, 0
     - 522, 0, 0
   * - die (um2)
     - 54,284
     - 54,284

In sign-off 6 itself power and IR were not measured, since their workload simulation reads the final netlist.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis, scan, constraints, floorplan, power grid
     - 5 min
     - 1.5 GB
   * - global placement (beside other runs)
     - 20.5 min
     - 1.1 GB
   * - detailed placement
     - 2.5 min
     - 0.5 GB
   * - clock tree with branch alignment, and stitching
     - 28 min
     - 1.5 GB
   * - clock tree repair
     - 7.5 min
     - 3.3 GB
   * - global route
     - 19.8 min
     - 3.4 GB
   * - detailed route (0 markers)
     - 33.6 min
     - 16.6 GB
   * - ECO round 1 (0 markers, no DRT-1231, fallback not used)
     - 22.7 min
     - 19.4 GB
   * - ECO round 2 (nothing to repair)
     - 2.3 min
     - 2.8 GB
   * - fill, database, DEF, GDS
     - 4.8 min
     - 3.9 GB
   * - sign-off command
     - 32 min
     -

The ECO took 27 minutes in all, against 83 in sign-off 5. Its first round started from setup +7.4 ps and FF hold
-21.6 ps on its own extraction, added 146 hold buffers on 560 touched nets and 268 crossing nets, and ended with 0
markers; the second round found nothing to repair (setup +7.6 ps, FF hold +8.3 ps).

Views
-----

``make views`` built every hand-off view from the clean checkout after the sign-off command: LEF, the netlist,
Liberty at SS and FF, SPEF at SS and FF and the SDC of both modes, under ``build/flow/views/``. The netlist view holds
the same name clash, so these views are not for hand-off.

The project's own checks
------------------------

``make signoff`` stopped its own checks at the first, the scan shift simulation, on the same name clash
(``netlist.v: error: 'clk_gate_delay_96' has already been declared in this scope``), so the others did not run in
it. ``make -k checks`` in the same checkout afterwards, with the scan simulation on the renamed copy described below
and every other check on sign-off 6's own databases, passed all of them:

.. code-block:: text

         16 chains of 837 to 838 flops, 13404 flops, 1677 shift cycles at 100 MHz, every flop compared at 839 cycles
   check_scan: PASS
         e_ready held at 0: 4000 cycles after release, 0 with an unknown control output, 0 unknown gate enables; 2 beats accepted, 0 symbols, 0 reports
   check_reset_x: PASS
         build/flow/final/ubr.odb: cells 13583 um2, taps 187 um2, utilization 56.19% without taps, 56.54% with them (limit 58.0%)
   check_utilization: PASS
         build/flow/final/ubr.odb: 93367 cells, LVT 89275, SLVT 4092, RVT 0; SLVT share 4.38% (limit 32%)
   check_slvt: PASS
         staging read to east port: 19 to 19 cycles over 8048 symbols (limit 20, the same for every symbol)
         carrier loop: 8 to 8 cycles from derotator input to the next symbol's derotator input over 8040 pairs (limit 8); symbols of one context 8 or more cycles apart, 0 read the phase too early
   check_latency: PASS
   check_floorplan: PASS   (placed and stitched databases)

Check-only run on a renamed copy
--------------------------------

To see whether the name clash was the only fault, the 429 nets were renamed to ``clk_gate_delayed_N`` in a copy of
sign-off 6's final database (an OpenROAD Python script, ``dbNet.rename``, outside the flow; no wire or cell
changed), and ``signoff run --only gatesim,equiv,rtl,structure,crossings,power,ir,parasitics`` ran on it with the
checkout of 301f93c. This is not a sign-off run: the flow did not build that database.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 58 s
   PASS  crossings    2 of 2 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 794 s
   PASS  gatesim      24 of 24 items passed, 796 s
   PASS  power        3 of 3 items passed, 799 s
   PASS  rtl          7 of 7 items passed, 988 s
   PASS  ir           2 of 2 items passed, 1532 s

On the renamed copy the workload power is 83.6 mW (sign-off 5: 83.0 mW), of which the clock takes 9.1 mW (8.5) and
the macros 43.2 mW, and the static drop is 1.06% (7.4 mV) on the worst rail, as in sign-off 5. The 0.6 mW more of
clock power is the branch delay buffers'. These figures are from the check-only run and estimates as far as they
rest on the stated macro power.

