Integration notes
=================

The block is hardened flat as ``ubr`` and is placed in the chip as one macro of 222.156 x 244.350 um, with its four
staging and four table SRAMs inside. These notes give what chip integration needs beyond the interface document.
Figures that come from a run name it, and the run is described in the project's run records.

Views
-----

Every view is built from the hand-off layout. The metal-only change list (``flow/metal_eco_changes.tsv``) is
empty, so the hand-off folder is the final stage's ``build/flow/final/``, which holds the hand-off database, DEF and
GDS, and the views are in ``build/flow/views/``. ``make signoff`` builds all of them, checks the SDC files and writes
the checksums of the hand-off files to ``build/flow/final/sha256.txt``. Release 1.4 (below), built at its tag, had
its hand-off in ``build/eco/final/`` and ``build/eco/views/``. The table names the files without their folder.

.. list-table::
   :header-rows: 1
   :widths: 14 18 38 30

   * - View
     - Make target
     - Built by
     - File
   * - GDS
     - ``final`` (release 1.4: ``eco-layout``)
     - KLayout with ``flow/stream.py``, from the hand-off DEF, without time stamps
     - ``ubr.gds``
   * - LEF
     - ``views-lef``
     - ``flow/view_abstract.tcl`` (OpenROAD ``write_abstract_lef``)
     - ``ubr.lef``
   * - netlist
     - ``views-netlist``
     - ``flow/view_abstract.tcl`` (OpenROAD ``write_verilog``), in the same session as the LEF
     - ``ubr.v``
   * - Liberty, SS and FF
     - ``views-liberty``
     - ``flow/view_liberty.tcl`` (OpenSTA ``write_timing_model``), one session for each corner
     - ``ubr_SS.lib``, ``ubr_FF.lib``
   * - SPEF, SS and FF
     - ``views-spef``
     - ``flow/view_spef.tcl`` (OpenROAD ``extract_parasitics``)
     - ``ubr_SS.spef``, ``ubr_FF.spef``
   * - SDC, ``func`` and ``shift`` at SS and FF
     - ``views-sdc``
     - ``flow/view_sdc.tcl`` (OpenROAD), one session for each mode and corner, on the hand-off database and the SPEF
       of the corner
     - ``ubr_func_SS.sdc``, ``ubr_func_FF.sdc``, ``ubr_shift_SS.sdc``, ``ubr_shift_FF.sdc``

The GDS holds the standard cells as instances of the kit's cell layouts. The kit ships no layout of the SRAM macros,
so the GDS holds them as empty cells under their macro names, and sign-off took them as black boxes by their LEF
pins. The chip must supply the SRAM layouts.

The LEF gives the outline, the signal pins on M4 (west and east edges) and M5 (south edge), the supply pins as the
M7 straps, and obstructions over M1 to M7.

The netlist is the hand-off Verilog netlist without fill and tap cells. It holds the sixteen scan chains from
``scan_in`` to ``scan_out``. Each chain visits the flip-flops behind one clock gate in a row, leaf by leaf, and
enters and leaves each gate's flip-flops by clock arrival, so the chip must not reorder them without the block's
clock tree.

The Liberty views are timing models of the ``func`` mode only, at SS and FF. Each is written in a session with one
corner loaded, because with several loaded the fast view takes the slow clock-to-output. They are timed on the
hand-off SPEF of their corner, with the functional constraints less the input driving cell, which would otherwise count
into every arc. There is no Liberty view of the ``shift`` mode, whose port budgets are given in its SDC.

The SPEF files hold the parasitics of the hand-off layout. The kit has one set of extraction rules, so the script
extracts once, writes the SS file and copies it to the FF file. Both files therefore hold the same extraction.

The SDC files hold the constraints of one mode at one corner and read without any other file. They carry the clock,
its uncertainty, the case analysis of ``scan_en``, the derates, the port driving cell and the port loads as the
constraints set them, with the clock propagated, and every port delay as a number against ``-clock clk``. The
constraints set each port budget against the register nearest the mean clock arrival, which the sign-off command's
procedure picks when the constraints are read. OpenSTA counts such a delay from the propagated clock arrival at that
register's clock pin, the late arrival for ``-max`` and the early one for ``-min``, at outputs as at inputs, and
gives it no reconvergence credit. ``flow/view_sdc.tcl`` reads the hand-off database, the SPEF of the corner and then
the constraints, in the order in which sign-off reads them, and writes each input delay as the budget plus that
arrival and each output delay as the budget less it. The first lines of each file name its sources, the register
and both arrivals. The project's timing of the hand-off database (``flow/handoff_timing.tcl``) reads the constraints
before the SPEF and so can pick another register. In release 1.0 it picked ``u_ingress.cfg_buffer_q[10]$_DFF_P_``,
whose arrivals at SS were 0.51 ps (late) and 1.00 ps (early) later.

Both modes count from the same register at each corner, with the same arrivals. Release 1.5's hand-off database gave
these (the release run of e90ab3f). Release 1.4's gave ``u_fetch.g_ctx[6].win_tail_q[7]$_DFF_P_`` at SS, 476.0161 ps
late and 413.1088 ps early, and ``u_ingress.g_config[15].gains_set_q[7]$_DFF_P_`` at FF, 278.2225 and 242.8959 ps
(the release run of 45af0d6).

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Corner
     - Register
     - Late arrival
     - Early arrival
   * - SS
     - ``u_fetch.g_ctx[3].win_mid_q[5]$_DFF_P_``
     - 457.6841 ps
     - 396.7461 ps
   * - FF
     - ``u_equalizer.g_ctx[1].history[17]$_DFF_P_``
     - 269.5137 ps
     - 235.3346 ps

At SS in functional mode, for example, the west inputs carry 897.6841 ps (``-max``) and 396.7461 ps (``-min``),
``e_ready`` carries 947.6841 ps, and the outputs carry -67.6841 ps and -396.7461 ps.

The kit's clock gate gives its falling clock arc the condition ``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1,
OpenSTA then disables the other clock arcs of every ICG cell, and the clock reaches only the two reset registers,
the registered ready of the east port and the SRAMs (11 of 13,412 clock pins in release 1.0; the later releases have
the same 13,412 clock pins, and the count of 11 was not taken again). Sign-off times the clock gates without that
condition. The sessions that write and check the SDC views do the same, because they read a copy of the kit's
sequential Liberty (LVT and SLVT, SS and FF) from which ``flow/icg_liberty.awk`` removes the condition. Make writes
the copy under ``build/flow/views_sdc/lib/``. A chip session that times the shift views must also read the ICG cells
with that arc unconditional. With the kit's Liberty as shipped, shift mode has timed paths only from ``rst_n``,
``e_ready`` and ``w_valid``, and the reference register of the constraints moves to ``u_reset.reset_q$_DFF_P_``,
which was 16.07 ps (late) and 25.04 ps (early) later at SS in release 1.0. The functional views are the same with
either Liberty.

``make check-views-sdc`` (``flow/view_sdc_check.tcl``), which ``make signoff`` runs after the views, compares each
SDC file with the constraints. For each mode and corner it times the constraints in OpenROAD on the hand-off database
and the SPEF of the corner, and the SDC file in a plain OpenSTA session that reads the same Liberty files, the
netlist view, the same SPEF and the SDC file. It takes the worst setup and the worst hold slack of the paths from
every input and to every output. It fails if a port is missing on either side, if a slack differs by more than
0.01 ps, or if a port that no case analysis holds has no timed path on either side. ``make check-fails`` gives it
two bad inputs, which it must reject:

* the functional SS view with the ``e_ready`` input delay 1 ps later,
* the shift SS view written and checked with the kit's sequential Liberty as shipped, where 179 ports have no timed
  path.

On release 1.5's hand-off database (the release run of e90ab3f) it gave the figures below. Release 1.4's largest
differences were 0.0002, 0.0001, 0.0009 and 0.0009 ps in the same order (the release run of 45af0d6), and release
1.0's 0.0001, 0.0001, 0.0009 and 0.0001 ps. The one port without a timed path in each view is ``scan_en``, which the
case analysis holds.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - View
     - Ports compared
     - Ports with timed paths
     - Largest difference
   * - ``func``, SS
     - 183
     - 182
     - 0.0002 ps
   * - ``func``, FF
     - 183
     - 182
     - 0.0001 ps
   * - ``shift``, SS
     - 183
     - 182
     - 0.0009 ps
   * - ``shift``, FF
     - 183
     - 182
     - 0.0009 ps

Release 1.5
~~~~~~~~~~~

Release 1.5 is laid out anew from synthesis, so the chip must take every mask layer of its GDS anew. Its RTL holds
the mended start estimate (specification, Start state), which changes what the block decides and reports for some
bursts but no port or format, and release 1.4's reset gating of ``w_ready``, ``e_sym_valid`` and ``e_rpt_valid``,
now synthesized and placed with the rest of the logic. The outline, the pin sides and layers, the formats of the
timing views and the list of hand-off files are those of release 1.4. The pin placer sets each pin's position along
its side after the first placement, so the positions can differ from release 1.4's and must be read from the LEF.
The metal-only change list is empty, so the hand-off files are in ``build/flow/final/`` and ``build/flow/views/`` as
the table above gives them.

On release 1.5's hand-off database (the release run of e90ab3f) ``make check-clock-loads`` found a load on each of
the 1,468 clock repeaters and 282 clock gates, which drive 13,441 register and 8 macro clock pins. The only cells on
the clock nets without an output net are six dummy loads that the tree builder placed to balance their branches:
``clkload0`` (INVx6, on ``clknet_3_0__leaf_clk``), ``clkload1`` (BUFx12, ``clknet_3_2__leaf_clk``), ``clkload2``
(INVx4, ``clknet_3_5__leaf_clk``), ``clkload3`` (BUFx12, ``clknet_3_6__leaf_clk``), ``clkload4`` (CKINVDCx6p67,
``clknet_leaf_70_clk``) and ``clkload5`` (INVx1, ``clknet_1_1__leaf_clk_regs``). They are part of the tree's timing
and must stay.

Release 1.4
~~~~~~~~~~~

Release 1.4 is a functional change made on release 1.3's routed database. It changes what the three handshake
outputs do in reset (Reset, below) and nothing else that the chip sees. The pins, their layers and positions, the
outline, the formats of the timing views and the list of hand-off files are those of release 1.3.

The layout adds an AND2 gate beside the port buffer of each of ``w_ready``, ``e_sym_valid`` and ``e_rpt_valid``, and
one inverter of the west reset register on each die side. The new cells stand where fillers stood. No flip-flop is
added, every other cell keeps its place, the clock tree is release 1.3's, and only the nets that the change touches
are routed again. The mask layers that differ from release 1.3's GDS are
17 of the 39 (``make mask-diff``, the release run of 45af0d6): GCut, Active, LIG, LISD, SDT and V0 under the new
cells, and M1 to M6 with V1 to V5. V6, M7, the pins and labels, the gate, well, select and threshold-voltage layers
are unchanged,
and the chip must take those layers anew.

Built at tag ``v1.4``, the hand-off files are in ``build/eco/final/`` (``ubr.odb``, ``ubr.def``, ``ubr.gds`` and
``sha256.txt``) and ``build/eco/views/``, and release 1.4's RTL is the copy of ``rtl/`` with ``eco/rtl.patch``
applied that ``make eco-sources`` writes to ``build/eco/source/rtl/``.

Release 1.3
~~~~~~~~~~~

Release 1.3 changes every mask layer, as it rebuilds placement and routing from the tree step on, so the chip must
take every layer of its GDS anew. Release 1.2 was a metal-only change on release 1.1, and its files are built from
tag ``v1.2``.

The clock tree buffers ``clkbuf_leaf_43_clk`` and ``delaybuf_55_clk``, which release 1.2 left placed with their
inputs tied off, are no longer in the layout. The tree step now removes every clock repeater that its own edits
leave without a load. ``make check-clock-loads`` reads the clock network of the hand-off database and fails on a
repeater or clock gate that drives nothing. On release 1.3's hand-off database (the release run of e7518bf) each of
the 1,728 repeaters and 282 clock gates had a load, and they drove 13,404 register and 8 macro clock pins.

The metal-only change list (``flow/metal_eco_changes.tsv``) is empty in release 1.3, so there is no metal-only stage.
The hand-off folder, which make names ``HANDOFF_DIR``, is the final stage's ``build/flow/final/``. It holds the
database, DEF and GDS (``ubr.odb``, ``ubr.def`` and ``ubr.gds``) and the checksum list ``sha256.txt``, and the views
are in ``build/flow/views/``.

``flow/stream.py`` writes the GDS without time stamps, so the same DEF gives the same GDS. Of the hand-off files only
the two SPEF files hold the time at which they were written, in their ``*DATE`` line. ``make handoff-checksums``
writes ``build/flow/final/sha256.txt`` with four columns: the file, its SHA-256, the SHA-256 of its content without
the header field, and the field left out. Only the two SPEF files have a content checksum, taken without their
``*DATE`` line. ``make handoff-compare HANDOFF_REFERENCE=FILE`` compares another build's list with this one file by
file and takes two SPEF files that differ only in their ``*DATE`` line as the same.

Timing
------

The block holds no hardened block of its own. It is one flat netlist with eight SRAM macros. Its flat timing, which
the sign-off command reads on the hand-off layout in each mode and at each corner, is therefore the timing of this
level, and the Liberty views serve only the chip's timing.

Clock
-----

``clk`` enters on the south edge and is the only clock. The port budgets of the constraints count from the mean
clock arrival of all registers of the block, and the port registers are clocked within 5% of the period (48.8 ps) of
that mean.

The Liberty views are written after the clock tree with propagated clocks and a clock source latency of 0. Every
arc of a port therefore counts from the ``clk`` pin and includes the block's own insertion delay, and the views
carry that insertion as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``. The chip's clock
tree must deliver ``clk`` to the pin earlier than to its own registers by the block's insertion, so that the block's
registers are clocked with the chip's. Otherwise the hold checks at the block's inputs grow by the insertion.

Release 1.5's hand-off database gave these clock figures (the release run of e90ab3f). The register insertion runs
from 396.2 to 452.9 ps at SS and from 230.9 to 269.4 ps at FF, with a mean of 252.4 ps at FF. Release 1.4 kept
release 1.3's tree and gave 444.6 ps, 61.0 ps, 24.9 ps at SS (21.2 ps at FF) and 55.3 ps (the release run of
45af0d6).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Value
   * - Clock latency of the registers at SS, as the sign-off command reports it
     - 427.2 ps
   * - Spread of register clock arrival at SS, as the sign-off command reports it
     - 56.7 ps
   * - Largest offset of a port register from the mean
     - 24.2 ps at SS, 18.2 ps at FF
   * - Largest clock pin slew at TT
     - 58.9 ps

The clock tree aligns its gated branches on delay buffers after the tree builder (``runs/clock_spread.rst``); in
sign-off 5, before that step, the spread was 95.3 ps and the port registers lay up to 43.5 ps from the mean. Release
1.0 had 435.6 ps, 49.3 ps, 20.7 ps at SS (15.5 at FF) and 40.8 ps. Release 1.1 clocks each gate's registers in
larger groups under fewer buffers, hangs the SRAM clocks with their advances and splits leaf nets above 40 ps of
estimated slew. Release 1.3 builds its tree with the same step, which now also removes the repeaters that its own
edits leave without a load. Release 1.1's clock network took 6.71 mW against release 1.0's 9.15 mW, release 1.3's
6.70 mW (the release run of e7518bf) and release 1.5's 6.27 mW (the release run of e90ab3f). The spread is wider than
release 1.0's, and the port registers stay within the 48.8 ps limit.

Ports
-----

The west inputs are budgeted at 440 ps and ``e_ready`` at 490 ps of the 976.5625 ps period outside the block, the
outputs at 390 ps. In shift mode every input has 45% and every output 40% of the 10 ns period. The budgets assume a
BUFx2 driver and a 5 fF load at each port. Every port but ``clk`` has a buffer of its own, which the flow sets at the
pin before detailed placement (in release 1.0 the ``e_ready`` buffer stands 1.9 um from its pin,
``runs/port_buffers.rst``), so that the chip's driver sees a short stub. ``scan_en`` is held at 0 in functional mode and at 1 in shift mode, and
is not timed as data in either mode.

In release 1.5 the reset gating of ``w_ready``, ``e_sym_valid`` and ``e_rpt_valid`` is synthesized with the rest
of the logic, and the outputs are timed with the same 390 ps budget as every other output. In release 1.4 each of
them passed one AND2 gate ahead of its port buffer, and the worst slacks of the paths through the gates, from the
handshake's register and from the west reset register, were these (``make eco-port-paths``, the release run of
45af0d6).

.. list-table::
   :header-rows: 1

   * - Port
     - Setup at SS, from the register
     - Setup at SS, from ``rst_early``
     - Hold at FF, from the register
     - Hold at FF, from ``rst_early``
   * - ``w_ready``
     - +367.72 ps
     - +253.43 ps
     - +73.16 ps
     - +124.32 ps
   * - ``e_sym_valid``
     - +207.77 ps
     - +103.99 ps
     - +147.03 ps
     - +208.18 ps
   * - ``e_rpt_valid``
     - +100.87 ps
     - +104.05 ps
     - +146.40 ps
     - +208.19 ps

The decoder's ``e_ready`` must never wait for a valid before it is raised (interface document, Transfers). The
block advances only while its registered ready is high, so a decoder that waits hangs it. The top module carries
the assertion ``e_ready_not_waiting``, which fails when ``e_ready`` stays low for 1,024 consecutive cycles while
``e_sym_valid`` and ``e_rpt_valid`` are both low. The count holds at 0 in reset and starts again after it. Chip simulations should keep that assertion enabled.
The sign-off configuration plants a decoder model that raises ``e_ready`` only with a valid, and the bench must
fail on it.

Reset
-----

``rst_n`` is a synchronous input, active low, on the west edge. It is timed with the west budget, so the chip must
drive it from a register on ``clk``. It passes two registers inside the block, the first at the west edge, and no
flip-flop of the block has an asynchronous reset. Reset clears the control state (queues, parser, contexts, table
request queue and valid bits) and keeps the modem table, the profiles and the loop gains. The port behaviour is
given in the interface document (Reset). Edge L is the first edge at which ``rst_n`` is sampled low, and edge H the
first edge after it at which ``rst_n`` is sampled high. From release 1.4 on, the chip may hold ``rst_n`` low for any
number of edges, one included. ``w_ready``, ``e_sym_valid`` and ``e_rpt_valid`` are 0 from the cycle after edge L up
to edge H + 1, so no transfer takes place on any port from edge L + 1 to edge H + 1. A transfer at edge L belongs to
the traffic before the reset, which cuts its burst like any other burst in flight.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During reset
     - After reset
   * - ``w_ready``
     - 0 from the cycle after edge L
     - Rises at exactly edge H + 1 after every reset, with ``e_ready`` high or low. A beat offered from the first
       cycle after reset waits and is accepted at edge H + 2.
   * - ``e_sym_valid``, ``e_rpt_valid``
     - 0 from the cycle after edge L
     - 0 until new traffic gives a symbol or a report. Words offered and not taken when reset came are lost,
       because reset clears the output queues.
   * - ``e_ready``
     - High or low. A reset while it is low clears the frozen registers too, because the internal reset opens
       every clock gate.
     - As in normal operation.
   * - ``w_valid``, ``w_data``
     - No beat is accepted while ``w_ready`` is 0.
     - The parser discards beats until a packet start. A configuration packet that reset cut is lost.

Release 1.3 differs. Its three handshakes are 0 only from edge L + 1, so a beat offered in the cycle after edge L is
accepted at edge L + 1 and discarded, a word can leave at edge L + 1 from a queue that reset clears at that edge,
and after a reset of one edge a beat accepted at edge H is discarded. A chip that keeps release 1.3 must hold
``rst_n`` low for at least two clock edges. In release 1.3's simulations ``rst_n`` was held low for 6 to 16 cycles,
and one reset of one edge, simulated on a copy of the testbench, showed ``w_ready`` at 1 in the cycle before edge H.
Release 1.4's bench applies resets of one edge (a power-up reset in ``config``, and every reset of the
``reset_one_edge`` pass) besides the several-edge resets of the other runs, and every run passed on the patched RTL
and on both netlists in the release run of 45af0d6. Release 1.5's bench applies the same resets, and every run
passed on ``rtl/`` and on both netlists in the release run of e90ab3f.

Scan
----

Sixteen chains run from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge and shift at 100 MHz,
with ``scan_en`` at 1 opening every clock gate. They are stitched on the database with the clock tree by
``flow/scan_stitch.tcl`` (make target ``scan-stitch``, also run on the way to ``make cts``), which writes the order
to ``build/flow/scan_chains.txt``. The file lists for each chain its index, its ports, its length and whether
``scan_out`` is inverted against ``scan_in``, and for each flip-flop its position from ``scan_in``, its inversion
and its instance name as in the netlist.

The flip-flops are sorted by height into sixteen bands of equal count, and the chain whose pins lie lowest takes
the lowest band. The stitch times the tree at FF, where shift hold binds. Inside a band the flip-flops of one gated
branch follow each other, so that a chain crosses between branches about once a branch; the branches go from the
latest to the earliest clock arrival, and within a branch its leaf nets go from the earliest to the latest, the
flip-flops of one leaf following each other. A chain leaves each branch by its latest flip-flop and enters the next
by its earliest. Each flip-flop shifts from the QN output of the one before, so the state inverts at every hop, and
``scan_out`` is inverted when the chain length is odd. In release 1.3 the chains hold 837 or 838 of the 13,404
flip-flops, and the project's scan check shifted through every chain on the hand-off database (the release run of
e7518bf). Release 1.0 ran each band west to east in columns, branch after branch, and entered and left a branch at
any flip-flop. Release 1.4 added no flip-flop and kept the chains, and on its hand-off database the scan check
shifted through every chain (the release run of 45af0d6). In release 1.5 the chains hold 840 or 841 of the 13,441
flip-flops, and the scan check shifted through every chain on the hand-off database (the release run of e90ab3f).

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide, one of each rail every 12 um. M8 and M9 are left to the
chip's grid. The chip is assumed to cross the M7 straps with M8 straps at a pitch of 24 um for each rail (VDD at
6 um plus multiples of 24 um from the block's lower edge, VSS at 18 um plus multiples of 24 um), and the static IR
drop of the block is analyzed with ideal sources at those crossings, counting 3 mW per staging SRAM and 2 mW per
table SRAM, to a limit of 3% per rail. The limit is the block's share, since the chip's own drop adds to it.

The feed points are written into the sign-off power configuration (``signoff/ubr.power.toml``) by
``scripts/power_sources.py`` (``make power-sources``) from the power grid database, and ``make signoff`` first
checks that the committed points still match the grid. Release 1.3's sign-off (the release run of e7518bf) used 190
VDD and 190 VSS feed points and read a worst drop of 1.06% (7.4 mV) on VDD, an estimate for the reason given below.
Release 1.4's sign-off read the same worst drop, 1.06% (7.4 mV) on VDD (the release run of 45af0d6), and release
1.5's read 1.06% (7.4 mV) on VDD and 0.94% (6.6 mV) on VSS with the same 190 and 190 points (the release run of
e90ab3f). A chip grid at other positions needs the analysis run again with its own crossings.

Routing
-------

Signal routing uses M1 to M7. M5 to M7 run over the SRAMs. The chip must keep its own signals off M1 to M7 over
the block.

Estimates
---------

The kit's SRAM macros have only typical timing views, which the constraints derate by 10% each way at every corner,
and the IR analysis counts each macro at a stated power. The figures below rest on those views or that power and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Rests on
   * - Slack of every path that starts or ends at an SRAM pin, at SS and FF
     - the typical SRAM views
   * - The Liberty views at SS and FF, which load the same typical SRAM view
     - the typical SRAM views
   * - Power, 80.8 mW over the workload run in release 1.5 (the release run of e90ab3f), 43.2 mW of it in the macros,
       81.3 mW in releases 1.4 and 1.3 (the release runs of 45af0d6 and e7518bf), 43.2 mW of it in the macros
       (83.6 mW in release 1.0)
     - the typical SRAM views and the stated macro power
   * - Static IR drop, 1.06% on the worst rail in release 1.5 (the release run of e90ab3f), as in releases 1.4,
       1.3 and 1.0 (the release runs of 45af0d6 and e7518bf)
     - the stated macro power of 3 mW per staging and 2 mW per table SRAM

Sign-off took the SRAMs as black boxes by their LEF pins, since the GDS holds no layout for them.
