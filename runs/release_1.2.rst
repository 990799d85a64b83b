Release 1.2
===========

Release 1.2 is a metal-only change on release 1.1. It takes the two clock tree buffers that drive no load,
``clkbuf_leaf_43_clk`` and ``delaybuf_55_clk`` (BUFx12), off the clock. Release 1.1's base layers, placement, ports,
pins and outline stay as they are, and only metal and via shapes change. Release 1.2 is commit ea0e586 (tag
``v1.2``).

From a fresh clone of that commit with an empty ``build/``, ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` ran
as one command from 14:11 to 16:48 on 2026-12-22 (2 h 36 min 48 s wall time, peak 19.7 GB resident, exit 0). The
sign-off command gave ``SIGNOFF PASS`` with the release bars: 31 checks passed, 3 not applicable (antenna, rebuilt,
levels), nothing pending, and the record check found all 16 recorded figures within 2% of ``signoff.csv``, the
record run of 84de1dc. The frozen check passed where it stood not applicable in releases 1.0 and 1.1. Every project
check passed on the hand-off database: ``check-clock-loads``, scan shift, four-state reset, utilization, SLVT share,
latencies, floorplan, the IR feed points and the SDC views against the constraints (182 of 183 ports with timed
paths in each view, largest difference 0.0009 ps). The routed picture is ``routed_1.2.png``, drawn from the
hand-off GDS by ``make final-image``.

The change
----------

The stage ``metal_eco`` (``make metal-eco``) runs after the final stage and reads the final stage's database, whose
inputs are as at release 1.1 (4da1e39). ``flow/metal_eco_edit.tcl`` walks the clock network from ``clk`` through
buffers, inverters and clock gates (``flow/clock_loads.tcl``) and stops unless the cells whose outputs drive no load
are exactly the two named in ``METAL_ECO_CELLS``. For each, it takes the input off its clock net, ties it to the
output net of the nearest TIELO cell, and removes the dead output net with its wires. No cell is added, removed,
moved or resized. The changed nets and the nets that the ECO stage's crossing rule names are then routed in a fresh
session (``flow/metal_eco_route.tcl``); a DRT-1231 stop ends that session and make starts another from the edited
database, up to three. A router marker that remains fails the stage.

In the release run the stage found ``clkbuf_leaf_43_clk`` on ``delaynet_62_clk`` (its output
``clknet_leaf_43_clk`` without a load) and ``delaybuf_55_clk`` on ``clknet_leaf_44_clk`` (its output
``delaynet_55_clk`` without a load). Both inputs went to ``net6730``, the output of the TIELO cell
``u_farrow.u_sum_q[1][15]$_DFF_P__6731``, 30.69 um and 27.56 um away. 241 nets were routed: the 3 changed nets and
238 that the crossing rule named, among them the clock net ``clk_gate_delayed_120``. The edit session took 44 s and
the one routing session 11 min 37 s (17.1 GB), with 0 markers; no session stopped on DRT-1231.

After the change ``make check-clock-loads`` finds 1,728 repeaters and 282 clock gates driving 13,404 register and 8
macro clock pins, every one with a load. It lists the two buffers, now off the clock, as cells outside the network
whose outputs are open, and six dummy loads that the tree builder placed to balance branches (``clkload0`` to
``clkload5``, with no output net); these are named in the integration notes.``make check-clock-loads-fails``, which runs the check on the
final database with the two buffers still on the clock and expects it to fail, was not run on the release build.

The start is release 1.1 as released
-------------------------------------

Release 1.1's own release build is no longer on the machine: it was lost with the machine before release 1.2's
release run, and release 1.1's record holds no checksum. The full checksums were therefore not compared. Only the
first eight hexadecimal digits of release 1.1's final checksums were kept from its build, outside the repository:
``ec9f4588`` for the DEF, ``3ae2bb97`` for the GDS and ``e6bc06e2`` for the database. The start of release 1.2's
release run (its final stage, built from an empty build) gave these:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 of the start
     - Release 1.1, first digits
   * - ``final/ubr.def``
     - ``ec9f45882d9bfa041f0e0fbecb8a17790cc4ba76e2d944fe86eddc427e7ac1e1``
     - ``ec9f4588``, equal
   * - ``final/ubr.gds``
     - ``20c714da956913b132ee6328aae1505279d72fa6d35f03b054af7786875c53e8``
     - ``3ae2bb97``, differs
   * - ``final/ubr.odb``
     - ``b0cdaedc6221e0ea6777e7c7c1a2d74c2426eb5c91e7de134750daba6a8f621b``
     - ``e6bc06e2``, differs

The GDS and the database differ in their checksums; whether only by time stamps in their headers was not read, and
no mask XOR against release 1.1's GDS could be run. A frozen run against release 1.1's DEF could not be run either.
In the working build, before the machine was lost, the frozen check of a hand-off database against release 1.1's
released DEF passed.

In their place, the layout and timing checks of the sign-off command were run on the start itself (``signoff run
signoff/ubr.toml -j 4 -D handoff=build/flow/final --only size,placement,routing,power,slack,clocks,electrical,exceptions``,
own ``--out``, beside the release run): all 8 passed. Its figures against release 1.1's record (``signoff.csv`` as at
4da1e39), figure by figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's record
     - Start of release 1.2
   * - synthesized cells
     - 85,346
     - 85,346
   * - die, core, cell area (um2)
     - 54,283.8, 53,280.8, 13,011.9
     - 54,284, 53,281, 13,012
   * - wire (um)
     - 551,926
     - 5.5193e+05, as the partial run prints it
   * - power (mW)
     - 81.324
     - 81.324
   * - period (ns)
     - 0.976562
     - 0.97656
   * - setup, hold slack (ns)
     - 0.008385, 0.006954
     - 0.008385, 0.006954
   * - exceptions, excepted endpoints
     - 2, 0
     - 2, 0

The bench figures of the record come from the RTL, which is the same, and were not run on the start.

Frozen check
------------

The frozen check of the release run compares the hand-off database with the start and keeps base layers,
placement, ports, pins, pin order and outline. It passed 6 of 6 items with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` all 0 and ``nets_rerouted`` 38: of the 241 nets that the stage routed, 38 came
out with other wires.

Mask layers
-----------

``make mask-diff`` (``scripts/mask_diff.py``) XORs the hand-off GDS with the final stage's GDS layer by layer, in
KLayout, and names each layer from the kit's layer properties.

Of the 39 layers of the GDS, 11 differ, all of them metal or via drawing layers from M1 to M6 (release run). The
release run's ``mask_diff.txt`` was not kept. ``scripts/mask_diff.py`` counts 39 layers in release 1.3's final GDS,
which the same flow draws on the same layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area (um2)
     - XOR polygons
   * - M1
     - 0.0025
     - 14
   * - V1
     - 0.0123
     - 38
   * - M2
     - 1.3404
     - 735
   * - V2
     - 0.1413
     - 436
   * - M3
     - 3.3148
     - 812
   * - V3
     - 0.0488
     - 113
   * - M4
     - 3.0051
     - 171
   * - V4
     - 0.0063
     - 11
   * - M5
     - 0.0166
     - 16
   * - V5
     - 0.0015
     - 2
   * - M6
     - 0.5928
     - 3

Every base layer, V6, M7 and the pin and label layers are equal.

Gate
----

A metal-only release cannot add a hold buffer, so ``make metal-eco-gate`` judges the change before any record or
release run. It extracts the start and the hand-off database, times both modes at SS and FF and the clocks at SS, TT
and FF, one session each, compares every endpoint and fails unless every margin holds: worst setup at SS and worst
hold at FF at least +5 ps in ``func``, shift hold not negative, clock pin slew at most 60 ps at TT, and port registers
within 48.8 ps of the mean. ``make metal-eco-gate-fails`` puts one ``func`` hold endpoint at FF under the margin, and
the gate must fail on it.

The gate ran in a working build: the hand-off database that ``make metal-eco`` built at 958534e, judged by the
gate scripts of 84de1dc. It passed, and the record and release runs came after it.

.. list-table::
   :header-rows: 1

   * - Margin
     - Start
     - Hand-off
     - Limit
   * - ``func`` setup at SS
     - +8.38 ps
     - +8.38 ps
     - at least +5 ps
   * - ``func`` hold at FF
     - +6.95 ps
     - +6.95 ps
     - at least +5 ps
   * - ``shift`` hold
     - +6.95 ps
     - +6.95 ps
     - not negative
   * - clock pin slew at TT
     - 55.2 ps
     - 55.2 ps
     - at most 60 ps
   * - port registers from the mean, SS / FF
     - 31.9 / 24.6 ps
     - 31.9 / 24.5 ps
     - within 48.8 ps

Of the 55,222 endpoints, 692 at SS and 446 at FF moved by more than 1 ps; the largest move is -8.23 ps, setup at the
equalizer's history gate ``u_equalizer.g_ctx[2].u_history_gate.u_icg/ENA`` (84.58 to 76.36 ps in ``func`` at SS).
Every endpoint that moved is listed in ``release_1.2_gate_moved.tsv``, which the gate wrote. The gate also reported
the clock arrival at every sink of ``delaynet_62_clk`` and ``clknet_leaf_44_clk`` before and after; that table was
not kept from the working build, and a gate run on a copy of the release build was stopped because the copy's
stamps did not match and it began to route again. The arrival table is therefore not in this record (an open
item). The sign-off figures of the release run below show the clocks that result.

Record run
----------

Record run of 84de1dc (fresh clone, build seeded with release 1.1's stage outputs, whose content stamps matched
up to the final stage; ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``, 06:33 to 07:30 on 2026-12-22, 56 min
42 s, peak 18.4 GB, exit 0): ``SIGNOFF PASS``, 30 passed, with the frozen check passing; every project check passed,
``check-clock-loads`` included. It wrote ``signoff.csv``. Its figures equal the release run's below.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are from its release run (4da1e39), release 1.2's from the release run of ea0e586.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - verdict
     - SIGNOFF PASS (30 passed, 4 not applicable)
     - SIGNOFF PASS (31 passed, 3 not applicable)
   * - placed cells, hold buffers
     - 88,151, 1,635
     - 88,151, 1,635
   * - frozen check
     - not applicable
     - passed; 0 cells added, removed, resized or moved; 38 nets rerouted
   * - mask layers that differ
     - (none compared)
     - 11 of 39, metal and via from M1 to M6
   * - setup, ``func`` at SS (ps)
     - +8.385
     - +8.385
   * - hold, ``func`` at FF / SS (ps)
     - +6.954 / +25.282
     - +6.953 / +25.277
   * - setup, ``shift`` at SS (ns)
     - +5.039255
     - +5.039803
   * - clock skew, port skew, latency at SS (ps)
     - 64.884, 31.92, 443.90
     - 64.993, 31.89, 443.84
   * - clock pin slew at TT (ps)
     - 55.158
     - 55.158
   * - power (mW): all, clock network, outside the macros
     - 81.324, 6.709, 38.114
     - 81.309, 6.694, 38.099
   * - wire (um), vias, wire on M6 (um)
     - 551,926, 910,464, 15,294
     - 551,953, 910,470, 15,313
   * - static drop, worst rail
     - 1.06%
     - 1.06%

The clock network takes 0.015 mW less, the share of the two buffers. The frozen check, the one new item, accounts for
31 passed against 30.

Hand-off files
--------------

``make handoff-checksums``, which ``make signoff`` runs, writes the SHA-256 of each hand-off file to
``build/flow/metal_eco/sha256.txt``. The release run gave these.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``metal_eco/ubr.gds``
     - ``6b7619808a654e94fd0386d30f62277c907dbcc7dfd58f6ccf590b518305b88a``
   * - ``metal_eco/ubr.def``
     - ``d71664f11e5680cfb88b0d9f08b8484ee52a5bf23797960f6edc7a736ad6c54a``
   * - ``views/ubr.lef``
     - ``435c16785149984ae652b2cce65f26e048b9b018845ef3d6a9e85a5e39140ae1``
   * - ``views/ubr.v``
     - ``6c31883bd5587d411c9923f08f1250c4cc719d0ade4abb0dbb806f8ee58f14e2``
   * - ``views/ubr_SS.spef``, ``views/ubr_FF.spef`` (one extraction)
     - ``e19e13638246eaf44f0f9830c4082665e260b2537b6394d291b5d0673cc954c7``
   * - ``views/ubr_SS.lib``
     - ``6d74793aa40714988b86b70c94e83744443c65504cbb2e7939891f745d517f05``
   * - ``views/ubr_FF.lib``
     - ``f85be00c0949dd8eb044af89b9a2fdebcb54cd73db2c43a1b1bd0e8896cd0273``
   * - ``views/ubr_func_SS.sdc``
     - ``18e2abb180441c1ca20251a8a6f5ff1e13d483f78347aed3c24e37b2f23addd5``
   * - ``views/ubr_func_FF.sdc``
     - ``1996053062f814de433c75051f9e1932eb652017b839bc94f4c40cfb2bbc69a3``
   * - ``views/ubr_shift_SS.sdc``
     - ``04ab134fc5a31691420b77c7799b4c760413c3f41c164b9e298bd4a43f51c2eb``
   * - ``views/ubr_shift_FF.sdc``
     - ``f4ae81f1fde99855fdbdb68815f0040ea575329ff7829775d12795830e1fa192``

Paths are under ``build/flow/``.

Run times
---------

The release run took 2 h 36 min 48 s at 8 threads from an empty build, against release 1.1's 2 h 0 min. The
sign-off run of the start ran beside it at 4 threads for part of that time. The metal-only stage took 44 s to edit
and 11 min 37 s to route.

Not exercised
-------------

- The new-session path on DRT-1231 was never taken: no routing session stopped on it, in the working build, the
  record run or the release run.
- The stage's stop on a set of unloaded cells other than the two named was not run on a bad input.
- The clock arrival table at the sinks of the two changed clock nets is not kept (Gate, above).
- Release 1.1's full checksums and a frozen run against its released DEF were not available to the release run
  (The start is release 1.1 as released, above).
- The tree step's own fix (remove any driver that a gate move leaves without a load) changes the base layers and is
  not made; it is listed for the next base-layer release.
