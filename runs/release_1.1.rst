Release 1.1
===========

Release 1.1 takes hold buffers and power out of the block without changing its function, outline, constraints or
margins. Release 1.1 is commit 4da1e39 (tag ``v1.1``). From a fresh clone of that commit with an empty ``build/``,
``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` ran as one command from 03:15 to 05:15 on 2026-12-22 (1 h 59 min
52 s wall time, peak 19.5 GB resident, exit 0). The sign-off command gave ``SIGNOFF PASS`` with the release bars:
30 checks passed, 4 not applicable (frozen, antenna, rebuilt, levels), nothing pending, and the record check found all
16 recorded figures within 2% of ``signoff.csv``, the record run of 96566bc. Every project check passed: scan shift
through 16 chains of 837 or 838 flip-flops (every flip-flop compared at 839 cycles), four-state reset with
``e_ready`` high and low (no unknown control output in 4,000 cycles), utilization 53.93% at the floorplan and 55.47%
routed with taps, SLVT 3.17%, staging read to east port 19 cycles for all 8,048 symbols and carrier loop 8 cycles,
pin sides and macro orientation on the placed and stitched databases, the SDC views against the constraints (182 of
183 ports with timed paths in each view, largest difference 0.0009 ps), and the IR feed points against the grid.

The commits between 96566bc and 4da1e39 change records and documents only, and the release run gave the same figures
as the record run: of the 86 figures in the sign-off command's report, all but the RTL simulation's run time (2.53 s
against 2.33 s) are equal to the last digit, although it rebuilt synthesis, floorplan,
power grid and placement from an empty build where the record run's build was seeded with release 1.0's. The
routed picture of both runs is the same file, ``routed_1.1.png``.

Aims
----

The figures of both releases are those of the final databases of their release runs. The aims count hold buffers by
the endpoints that they reach and by the stage that added them (``make hold-reports``, ``hold_classes.rst``), and
power over the sign-off workload at TT, split by the sign-off command into macros, clock network, flip-flops and
combinational logic (``power_recovery.rst``). Placed cells, cell area, clock skew and wire have no aim, and they are
set side by side under Release 1.0 against release 1.1.

.. list-table::
   :header-rows: 1

   * - Aim
     - Release 1.0
     - Release 1.1
     - Met
   * - hold buffers, all
     - 4,217
     - 1,635
     - at most 2,500: yes
   * - scan inputs, tree stage and recovery
     - 686
     - 332
     - at most 300: no
   * - SRAM inputs, tree stage and recovery
     - 1,978
     - 96
     - at most 150: yes
   * - ECO rounds
     - 329
     - 175
     - at most 100: no
   * - logic and mixed before routing, with global route's repair
     - 1,224
     - 1,032
     - at most 1,950: yes
   * - power outside the macros (mW)
     - 40.41
     - 38.11
     - at most 36.4: no
   * - SLVT cells
     - 4,110
     - 2,796
     - at most 4,110: yes
   * - worst setup at SS, worst hold at FF, ``func`` (ps)
     - +8.5, +8.3
     - +8.4, +7.0
     - at least +5: yes
   * - port registers from the mean at SS, clock pin slew at TT (ps)
     - 20.7, 40.8
     - 31.9, 55.2
     - port registers within 48.8, slew at most 60: yes
   * - static drop, worst rail
     - 1.06%
     - 1.06%
     - at most 3%: yes

Missed aims
-----------

Three aims stand missed. Each is given here with its best figure and its cause.

The scan class holds 332 buffers against the aim of 300. Its best figure, 274, came from the record run of 2a77980,
which failed the clock pin slew limit. The crossings between gated branches pay the 5% derates on both of the
separate subtrees below the gates, and no order of the chains removes them. Five band orders were judged. The kept
order leaves each branch by its latest flip-flop and enters the next by its earliest, orders the leaves by arrival,
and takes the branches of a band from the latest to the earliest. On run 2's tree it took the crossings under the
margin from 446 to 208, for 31 mm more scan wire.

The ECO class holds 175 buffers against the aim of 100, and its best figure is 116, from run 2. The ECO mends what the
extraction finds under the margin and the global route estimate does not. On the record run of 96566bc, whose
databases equal release 1.1's by every figure, the estimate missed 188 of the extraction's 195 endpoints under the
margin. Split along the 196 paths, the estimate's data paths are close (+0.6 ps on average on logic paths, +6.9 ps on
SRAM inputs), but it puts the launch clock about 5 ps later than the capture side. The missed endpoints are those
where its clock arrivals at the two registers err in opposite directions (``rc_correlation.rst``). Three remedies
were tried, and none was taken:

- A layer-by-layer correlation of the estimates with release 1.0's extraction found only 80 of that extraction's 222
  endpoints and read setup 11 ps optimistic.
- Repairing hold at global route on both the kit's and the correlated values took the ECO's buffers from 175 to 123,
  but it added 111 at global route.
- Routing the clock nets in detail before global route's repair was judged at global route (the third remedy under
  Judged runs). It reads setup pessimistic because the clock routed alone lacks its neighbours' coupling, and its
  count of remaining ECO buffers is an estimate, not a routed run.

Even the clock parasitics of the finished layout, put into the estimate, find only 105 of the 195.

Power outside the macros is 38.11 mW against the aim of 36.4 mW. Its best figure, 37.62 mW, came from the record run
of 2a77980. The recovery step (``repair_timing -recover_power``) moved it by under 0.1 mW. Regrouping each clock
gate's registers under fewer buffers, and then in larger groups, took the clock network from 9.15 to 6.71 mW. The rest
is in the flip-flops' clock pins behind enabled gates and in combinational logic that is already at the smallest sizes
the flow allows. Only an RTL change could move it, and none was made.

The SRAM class met its aim once the hung SRAM clocks took repeaters (run 3, ``hold_classes.rst``). A long unbuffered
wire has the same delay at FF as at SS, and it had left the table SRAMs behind the register mean at FF. After the
record run of 2a77980 failed the clock pin slew limit at TT (under Judged runs), 96566bc splits leaf nets above 40 ps
of estimated slew rather than 45. That passed at 55.2 ps but cost 343 hold buffers and 0.5 mW, and it moved the gated
branches' means at FF apart (37.2 ps against 25.4) for a cause that was not traced.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (c34f27a)
     - Release 1.1 (4da1e39)
   * - verdict
     - SIGNOFF PASS with ``--release`` (30 passed, 4 not applicable)
     - SIGNOFF PASS with ``--release`` (30 passed, 4 not applicable)
   * - setup, ``func`` at SS (ps)
     - +8.5
     - +8.4
   * - hold, ``func`` at FF / SS (ps)
     - +8.3 / +26.6
     - +7.0 / +25.3
   * - setup, ``shift`` at SS (ns)
     - +5.04
     - +5.04
   * - clock skew, the command's figure (ps)
     - 49.3
     - 64.9
   * - port registers from the mean, worst at SS / FF (ps)
     - 20.7 / 15.5
     - 31.9 / 24.6
   * - clock latency at SS, clock pin slew at TT (ps)
     - 435.6, 40.8
     - 443.9, 55.2
   * - placed cells, hold buffers
     - 92,000, 4,217
     - 88,151, 1,635
   * - hold buffers: scan, SRAM, ECO, logic and mixed with global route
     - 686, 1,978, 329, 1,224
     - 332, 96, 175, 1,032
   * - cell area (um2), utilization with taps (%)
     - 13,483, 56.36
     - 13,012, 55.47
   * - SLVT cells
     - 4,110 (4.47%)
     - 2,796 (3.17%)
   * - power (mW): all, macros, clock network, flip-flops, combinational
     - 83.62, 43.21, 9.15, 9.01, 22.24
     - 81.32, 43.21, 6.71, 9.10, 22.30
   * - power outside the macros (mW)
     - 40.41
     - 38.11
   * - wire (mm), vias, router markers
     - 532, 923,628, 0
     - 552, 910,464, 0
   * - static drop, worst rail
     - 1.06%
     - 1.06%
   * - run time of ``make signoff``, 8 threads, fresh clone, empty build
     - 3 h 23 min
     - 2 h 0 min (1 h 59 min 52 s)

Stage times of the two release runs, from the ``.time`` files of their builds (release 1.1 ran beside analysis
sessions of 3 and 4 threads for most of its run; what ran beside release 1.0 is not on record, so the
difference is not all the flow's):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Release 1.1
   * - synthesis
     - 130 s
     - 70 s
   * - global placement
     - 963 s
     - 480 s
   * - placement
     - 203 s
     - 118 s
   * - clock tree, then its repair
     - 28 min 23 s, 8 min 0 s
     - 9 min 23 s, 4 min 6 s
   * - power recovery
     - (no such stage)
     - 6 min 26 s
   * - global route
     - 19 min 33 s
     - 8 min 28 s
   * - detailed route
     - 33 min 35 s
     - 19 min 32 s
   * - ECO, first and second round
     - 19 min 35 s, 1 min 57 s
     - 12 min 21 s, 1 min 27 s

Synthesis and global placement read the same inputs in both runs, so their halving is the machine's, not the
flow's. Detailed route and the two ECO rounds took 33 minutes of release 1.1's run. The record run of 96566bc took
1 h 51 min from a build seeded to placement.

Judged runs
-----------

Each idea was judged at the tree stage and at global route on release 1.0's placement before a routed run. The
records of each are in ``hold_classes.rst`` and ``power_recovery.rst``; ``runs.rst`` has a row for each.

Run 1 (the SRAM clock advances, the path-order scan stitch and the power recovery step, to global route): 1,773 hold
buffers to global route against release 1.0's 3,888 there, setup -7.8 ps at SS, overflow 0. SRAM inputs took 123
buffers at the tree stage against 1,978.

Run 2 (commit f9931a4: run 1 with each gate's registers regrouped, up to 20 within 30 um a buffer, and the branches
of each scan band ordered from the latest to the earliest; ``make signoff`` in a working build, 18:13 to 21:04 on
2026-12-21): every check passed but the record comparison, against sign-off 7's record; setup +12.1 ps, hold
+9.8 ps; 1,788 hold buffers; 39.15 mW outside the macros.

Tree after run 2 (commit 5bf1b9d: up to 48 registers within 70 um a buffer, gate moves limited to nets of fewer
than 8 loads, twelve tries a hung sink; to global route at 4 threads): 1,374 hold buffers to global route, setup
-2.7 ps, 38.99 mW on the global route estimate; table SRAMs 9 to 27 ps behind the register mean at FF.

Run 3 (commit 2a77980: repeaters on the hung SRAM clocks; to global route at 4 threads): 1,075 hold buffers to global
route, SRAM class 152, setup -4.8 ps, 39.08 mW on the estimate; table SRAMs 5 to 12 ps ahead at FF.

Record run of 2a77980 (fresh clone, build seeded to placement, ``--record``, 22:30 to 00:17 on 2026-12-21/22):
SIGNOFF FAIL on the clock pin slew at TT alone, 61.3 ps against 60 at six registers of one leaf net of 34, routed on
M2 and M3; its tree-stage estimate was 46.2 ps at SS against the split threshold of 45. Setup +7.0 ps, hold +5.7 ps;
1,292 hold buffers (ECO 217); 37.62 mW outside the macros. Its record was not kept.

Record run of 96566bc (leaf nets split above 40 ps; fresh clone, build seeded to placement, ``--record``, 23:58 to
01:49): SIGNOFF PASS (29 passed, 5 not applicable), every project check passed, ``runs/signoff.csv`` written. Its
figures equal the release run's.

The build of each record run was seeded by copying release 1.0's synthesis, scan, floorplan, power grid and
placement outputs with their content stamps, which matched the commit's files; the flow then started at the clock
tree. The release run started from an empty build.

ECO class, third remedy (clock nets routed in detail before global route's repair, judged at global route on the
record run's databases, 2026-12-22, ``rc_correlation.rst``): global route would find 69 of the extraction's 195 FF
hold endpoints under the margin against 15, invent 31, and read SS setup 22 ps worse than the extraction; about 117
ECO buffers by the record run's ratio, an estimate. Not taken and not routed.
