Workload power before routing
=============================

``make power-report POWER_DB=...`` gives the workload power of a flow database at the typical corner, so that a
change to the clock tree, the hold buffers or a power recovery step can be judged at the tree stage or at global
route. It reads the database with the TT libraries of ``corner_libs``, the functional constraints with the clock
propagated, and either ``POWER_SPEF`` or the stage's own estimate (``estimate_parasitics -global_routing`` where the
database has routes, ``-placement`` otherwise, after ``set_backend_rc``). The activity is that of the last sign-off
run (``POWER_ACTIVITY``, by default ``build/signoff/ubr/activity/activity.tcl``). The log
``build/backend/logs/power_TAG.log`` ends in these lines:

.. code-block:: text

   ANNOTATE final_spef flop_outputs 13404 of 13404 logic_outputs 58947 of 58947 gate_outputs 282 of 282 macro_pins 924 of 924 ports 184 of 184 gated_tree_pins 19053 free_tree_pins 1545
   POWER final_spef total_mw 83.45 macro_mw 43.08 clock_mw 9.15 sequential_mw 8.99 combinational_mw 22.22 non_macro_mw 40.37 macro_stated_mw 20.00 parasitics spef

followed by ``CLASS`` and ``VT`` lines, which split the power by cell class and threshold.

Method
------

The sign-off activity file names every pin of the netlist it was simulated on. Tree and repair cells get new names
in every run, so only these entries are applied:

- flip-flop outputs, named after their RTL register bits
- every output of a logic cell (neither buffer nor inverter) whose pins are all in the file
- clock gate outputs, SRAM macro pins and ports

Each net below a clock gate then takes the gate output's activity, carried through the tree's buffers and inverters
down to the clock pins, and the free-running tree takes the clock port's. OpenSTA propagates the rest, which is
only buffers and inverters, and for those its propagation is exact.

Logic cells keep their synthesis names (``_081392_``) through the backend, which adds only buffers and inverters:
in release 1.0 all 58,947 logic cells carry synthesis names, while 12,594 of its 19,367 buffers and inverters carry
names that the tree, repair and hold steps gave them (``clkbuf``, ``place``, ``load_slew``, ``hold`` and others). Logic outputs have to be taken from the file. With flip-flop, gate, macro and
port entries alone, OpenSTA's propagation gave 128.7 mW of non-macro power on release 1.0 with its extraction,
104.2 mW of it combinational against the sign-off's 22.24 mW, and 15.3 mW sequential against 9.01 mW. Its
transition density adds up the input densities through the datapath's XOR and majority chains, while the zero-delay
simulation behind the file toggles a net at most once a cycle.

The run fails on an unreadable input, on any line of the activity file that is neither an entry nor its closing
loop, or when fewer than ``POWER_MIN_PCT`` (99%) of either the flip-flop outputs or the logic outputs are found. A
file from another synthesis is caught by this rule. Such a file was simulated by shifting every synthesis number by
one, and only 21,338 of the 58,947 logic cells then still matched their pins, so the run stopped. A missing file,
a foreign line and a file without half of its flip-flop entries each stopped the run as well.

The groups are those of ``report_power`` (``sta::design_power``). The sign-off forms its clock, sequential and
combinational figures from its own lists (cells with a clocked output, registers), which on this netlist are the
same cells as these groups (3,738 clock cells, 13,404 flip-flops). Its macro figure is the libraries' SRAM power
plus the stated power of ``[power] macro_mw`` in ``signoff/ubr.limits.toml``, four staging SRAMs at 3 mW and four
table SRAMs at 2 mW. In release 1.0 the macro figure of 43.21 mW is 23.21 mW from the libraries and 20.00 mW
stated, and the total of 83.62 mW is 63.62 mW of internal, switching and leakage power plus the same 20.00 mW. The
script adds the stated power in the same way.

Calibration on release 1.0
--------------------------

All runs use release 1.0's activity file. The final database was read with the TT extraction of the sign-off run
(``parasitics/TT.spef``, which has the same content as its SS and FF extractions) and with the estimate. The tree
stage (``cts.odb``) has no routes, so it is estimated on placement. Figures are in mW, with the difference from the
sign-off in parentheses.

.. list-table::
   :header-rows: 1

   * - Run
     - Non-macro
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Total
   * - sign-off, release 1.0
     - 40.41
     - 9.15
     - 9.01
     - 22.24
     - 43.21
     - 83.62
   * - final, TT extraction
     - 40.37 (-0.1%)
     - 9.15 (0.0%)
     - 8.99 (-0.3%)
     - 22.22 (-0.1%)
     - 43.08 (-0.3%)
     - 83.45 (-0.2%)
   * - final, global route estimate
     - 41.93 (+3.8%)
     - 9.62 (+5.1%)
     - 9.10 (+1.0%)
     - 23.20 (+4.3%)
     - 43.08 (-0.3%)
     - 85.01 (+1.7%)
   * - tree stage, placement estimate
     - 40.51 (+0.2%)
     - 9.35 (+2.1%)
     - 9.05 (+0.4%)
     - 22.11 (-0.6%)
     - 43.08 (-0.3%)
     - 83.59 (0.0%)
   * - global route, global route estimate
     - 41.91 (+3.7%)
     - 9.62 (+5.1%)
     - 9.11 (+1.1%)
     - 23.19 (+4.3%)
     - 43.08 (-0.3%)
     - 84.99 (+1.6%)

The macro shortfall of 0.13 mW is the switching power of the SRAM outputs. The kit's SRAM model has clock-to-output
arcs, which OpenSTA's activity propagation does not cross, so the outputs keep no activity. The sign-off reads a
copy of the model in which those arcs are combinational.

The global route estimate reads 1.5 mW higher than the extraction on the same final database, mostly in the clock
tree and the combinational nets. A copy of the script forced to the placement estimate gave 40.70 mW on the final
database (clock 9.38 mW), so the global route estimate carries most of that bias. A change should therefore be
judged against a figure of the same stage and the same estimate, and not against the sign-off figure.

Power by cell class
-------------------

Release 1.0's final database with the TT extraction, in mW. The clock tree buffers are the buffers and inverters
reached from the clock port and the gate outputs. Dummy loads are the tree's cells whose outputs drive nothing.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Total
     - Internal
     - Switching
     - Leakage
   * - clock tree buffers, BUFx12
     - 2,131
     - 7.841
     - 4.751
     - 3.078
     - 0.012
   * - clock tree buffers, BUFx2 (gate branch delay)
     - 429
     - 0.829
     - 0.463
     - 0.365
     - 0.000
   * - clock tree buffers, BUFx12f and BUFx6f
     - 2
     - 0.020
     - 0.012
     - 0.008
     - 0.000
   * - clock tree dummy loads
     - 894
     - 0.209
     - 0.202
     - 0.000
     - 0.006
   * - clock gates
     - 282
     - 0.255
     - 0.189
     - 0.065
     - 0.001
   * - flip-flops
     - 13,404
     - 8.987
     - 7.683
     - 1.266
     - 0.038
   * - hold buffers (``holdN``)
     - 4,217
     - 0.332
     - 0.195
     - 0.133
     - 0.004
   * - other buffers and inverters
     - 11,694
     - 5.877
     - 1.033
     - 4.826
     - 0.018
   * - other logic
     - 58,947
     - 16.016
     - 9.666
     - 6.262
     - 0.088
   * - SRAM macros, libraries only
     - 8
     - 23.081
     - 22.050
     - 0.000
     - 1.031

By threshold, the 87,890 LVT cells take 38.358 mW (0.127 mW leakage) and the 4,110 SLVT cells 2.009 mW (0.041 mW
leakage). Leakage of all standard cells is 0.17 mW at TT, so a threshold swap gains little power at this corner.
The clock tree's BUFx12 cells take 19% of the non-macro power, 4.75 mW of it internal, and are the largest single
lever. The flip-flops' 7.68 mW of internal power is mostly clock pin power and changes only with more gating. The
4,217 hold buffers take 0.33 mW. The switching power of a buffer's output net stays with the net when the buffer
is resized or removed.

Runs
----

Each run took 1.9 to 2.2 minutes at 2 threads on an estimate and 2.7 minutes on the extraction, with 1.6 to 3.0 GB
of memory.

Not checked
-----------

No database of a later run has been measured. The tree stage and global route databases of release 1.0 come from
the run that the activity was simulated on, so every name matched. Stability of the synthesis names under the
coming tree, hold and power recovery changes is argued from the flow, not measured. The script covers the
functional mode at TT only. Glitch power is left out, as in the sign-off, whose activity comes from a zero-delay
simulation. A buffer that a later run puts on an SRAM output would keep no activity. In release 1.0 the 412
connected SRAM outputs drive only logic pins.
