Hold buffers by class
=====================

Release 1.0 ends with 4,217 hold buffers against an aim of at most 2,500 for release 1.1. These runs count them by
the endpoints that they serve, trace each class to its cause and judge a remedy for each at the tree stage and at
global route. Figures at the tree stage are on placement parasitics, at global route on the global route estimate,
both at FF for hold unless they name another corner. The margin is the 10 ps of the hold repair.

Counting
--------

``scripts/hold_classes.py`` walks forward from each buffer named ``holdN`` through buffers and logic, up to twelve
levels, to the register, SRAM and port pins that it reaches. A buffer whose endpoints are all of one class takes that
class. Scan inputs are split into crossings between clock gates (the hop's two flip-flops sit behind different
gates, or on different leaves of the ungated tree), hops inside one gate's branch, and the first flip-flop of a chain
behind its ``scan_in`` port. A buffer whose endpoints fall in several classes is counted as mixed. The stage is the
first of the earlier databases (the tree's repair, the power recovery, global route, the ECO's first round) that holds
the buffer. ``make hold-reports`` runs it on the final database with those stages, and ``flow/hold_report.tcl`` on
the stitched database before any repair, which gives each class's endpoints under the margin and their summed
shortfall, the pairs of clock gates between which the logic endpoints lie, and each SRAM's worst input hold at FF
and worst input setup at SS.

Counting by the first pin after the buffer instead puts a buffer that sits before a gate of the SRAM write path into
the logic class. That count gave release 1.0's tree stage 583 SRAM and 2,223 logic buffers, close to the plan
review's 581 and 1,807. Counted by the endpoints reached, the SRAM inputs take most of them.

.. list-table:: Release 1.0, hold buffers by stage and by the endpoints they reach
   :header-rows: 1

   * - Stage
     - SRAM
     - Scan crossing
     - Scan port
     - Logic
     - Mixed
     - Total
   * - tree
     - 1,978
     - 639
     - 47
     - 606
     - 304
     - 3,574
   * - global route
     - 130
     - 42
     - 4
     - 53
     - 85
     - 314
   * - ECO
     - 119
     - 79
     - 8
     - 66
     - 57
     - 329
   * - all
     - 2,227
     - 760
     - 59
     - 725
     - 446
     - 4,217

Three of the ECO's buffers reach past twelve levels and are counted with the mixed ones. Before repair the stitched
database of release 1.0 had 1,491 endpoints under the margin, the count that the repair's own report gives
(``RSZ-0046``):

.. code-block:: text

   HOLD_REPORT rel1.0 scan_crossing   endpoints   446 worst   -22.9 ps deficit   3701.1 ps
   HOLD_REPORT rel1.0 scan_inside     endpoints    87 worst    -8.2 ps deficit    155.2 ps
   HOLD_REPORT rel1.0 scan_port       endpoints    14 worst   -42.0 ps deficit    355.7 ps
   HOLD_REPORT rel1.0 sram            endpoints   410 worst   -42.3 ps deficit  11044.0 ps
   HOLD_REPORT rel1.0 logic_crossing  endpoints   534 worst   -28.0 ps deficit   4224.9 ps

Every logic endpoint under the margin lies between two clock gates. None lies inside one gate's branch.

SRAM inputs
-----------

The SRAM views require 50 ps of input hold at every corner, and release 1.0 hung each SRAM clock within 8 ps of the
register mean at SS. At FF the SRAM clocks then arrived 2 to 26 ps after the mean, since the wire from the tree
buffer to the SRAM pin does not scale with the corner, and the 410 endpoints fell short by 11,044 ps in all. The
clocking section of the specification derives each SRAM's advance from its own inputs, and ``CTS_SRAM_ADVANCE_PS``
sets it. Run 1 built the tree with the advances on release 1.0's placement.

.. list-table:: SRAM inputs before repair, release 1.0 against run 1
   :header-rows: 1

   * - SRAM
     - Under margin, 1.0
     - Under margin, run 1
     - Worst hold at FF, 1.0 (ps)
     - Worst hold at FF, run 1 (ps)
     - Worst setup at SS, 1.0 (ps)
     - Worst setup at SS, run 1 (ps)
   * - staging 0
     - 68
     - 0
     - -17.2
     - +29.1
     - 281.0
     - 263.6
   * - staging 1
     - 68
     - 0
     - -24.1
     - +20.6
     - 296.6
     - 245.1
   * - staging 2
     - 69
     - 0
     - -23.1
     - +14.1
     - 315.4
     - 288.7
   * - staging 3
     - 68
     - 0
     - -33.3
     - +32.2
     - 217.7
     - 162.2
   * - table 0
     - 39
     - 37
     - -21.4
     - -8.7
     - 57.6
     - 23.8
   * - table 1
     - 39
     - 39
     - -42.3
     - -7.8
     - 36.7
     - 44.1
   * - table 2
     - 38
     - 30
     - -13.3
     - +4.4
     - 41.1
     - 16.6
   * - table 3
     - 21
     - 29
     - -4.6
     - -14.9
     - 130.5
     - 105.5

The staging SRAMs need no hold buffer. The table SRAMs keep some, because the chip enable setup limits their
advance and because table SRAM 3's tree buffer sits at the end of a long wire whose delay is the same at FF as at
SS, so its advance at FF came to about 2 ps. The SS setup of every SRAM input, the chip enables included, stays
positive before repair. The tree stage's repair then put 123 buffers on SRAM inputs where release 1.0 put 1,978.

Scan crossings
--------------

Release 1.0 stitched each band leaf by leaf along a serpentine path, branch after branch, so a crossing between two
gated branches left a flip-flop anywhere in the first branch and entered one anywhere in the next. Almost every
crossing lies between two gated branches (799 of 803), and the gates are aligned to within a few ps, but each
crossing still pays the 5% derates on both unshared subtrees below the gates. The stitch (``flow/scan_stitch.tcl``)
now times the tree at FF, orders the leaves of each branch by clock arrival, leaves each branch by its latest
flip-flop and enters the next by its earliest. The order of the branches within a band was judged in five variants
on run 1's tree, by the stitch's own count of hops under the margin before repair:

.. list-table:: Scan hops under the margin at FF before repair, run 1's tree
   :header-rows: 1

   * - Branch order within a band
     - Crossings under margin
     - Crossing shortfall (ps)
     - Inside hops under margin
     - Scan wire (mm)
   * - release 1.0 (path order, any flip-flop)
     - 446
     - 3,701
     - 87
     - 68.4
   * - path order, latest out and earliest in
     - 414
     - 3,277
     - 51
     - 80.5
   * - latest to earliest within groups of 4 along the path
     - 397
     - 2,928
     - 51
     - 82.0
   * - the same, groups of 8
     - 382
     - 2,481
     - 51
     - 83.4
   * - the same, groups of 16
     - 362
     - 2,188
     - 51
     - 84.8
   * - latest to earliest over the whole band
     - 212
     - 1,161
     - 51
     - 99.5

The release 1.0 row was measured on release 1.0's own stitched database. Only the last order brings the crossings
near the aim of 300 buffers, so the flow takes it. It costs 31 mm of scan wire (about 6% of the routed wire) on nets
that are also functional flip-flop outputs.

Logic between gates
-------------------

The logic endpoints under the margin all lie between two clock gates, and a few gate pairs hold most of them. In
run 1 the pair from ``u_preamble.u_snapshot_gate`` to ``u_preamble.u_hand_gate`` held 109, the farrow's first and
second control stages 61 and its second and third 53, of 91 pairs in all. On the worst such path of release 1.0 the
launch and capture clocks part at the first tree buffer, so the derates act on about 150 ps of unshared tree at FF,
and the reconvergence credit gives back 9.5 ps of it. Aligning the gates cannot remove that, and the flow keeps these
buffers. Giving the gate pairs that exchange the most short paths a common tree net was not tried.

Run 1
-----

Run 1 built the tree with the SRAM advances and the path-order stitch, on release 1.0's placement, and went on to
global route (overflow 0, setup -7.8 ps and TNS -29.4 ps at SS, against -9.4 and -86.8 in release 1.0).

.. list-table:: Run 1, hold buffers by stage and by the endpoints they reach
   :header-rows: 1

   * - Stage
     - SRAM
     - Scan crossing
     - Scan inside
     - Scan port
     - Logic
     - Mixed
     - Total
   * - tree
     - 123
     - 555
     - 1
     - 40
     - 678
     - 189
     - 1,586
   * - power recovery
     - 1
     - 22
     - 0
     - 0
     - 14
     - 3
     - 40
   * - global route
     - 25
     - 19
     - 0
     - 2
     - 47
     - 54
     - 147
   * - to global route
     - 149
     - 596
     - 1
     - 42
     - 739
     - 246
     - 1,773

Run 2
-----

Run 2 is ``make signoff`` of commit f9931a4 in a working build, from release 1.0's placement (synthesis to placement
unchanged, their content stamps current). Its tree regroups each clock gate's registers (``runs/power_recovery.rst``),
which moved the branches, so its SRAM advances and scan crossings differ from run 1's.

.. code-block:: text

   SCAN_HOPS crossing 803 hops, 208 below the 10 ps hold margin at FF by 1104 ps in all, worst -12.0 ps
   SCAN_HOPS inside 12585 hops, 85 below the 10 ps hold margin at FF by 140 ps in all, worst 4.2 ps
   HOLD_REPORT run2 sram            endpoints   131 worst   -34.8 ps deficit   2675.9 ps
   HOLD_REPORT run2 logic_crossing  endpoints   499 worst   -22.6 ps deficit   5698.5 ps

Table SRAM 1 reached no advance in run 2: the tree buffer's six tries at a source net ended 19.4 ps after its
target, so its inputs kept a 34.8 ps shortfall at FF.

.. list-table:: Run 2, hold buffers by stage and by the endpoints they reach
   :header-rows: 1

   * - Stage
     - SRAM
     - Scan crossing
     - Scan port
     - Logic
     - Mixed
     - Total
   * - tree
     - 159
     - 287
     - 41
     - 754
     - 238
     - 1,479
   * - power recovery
     - 0
     - 14
     - 0
     - 60
     - 5
     - 79
   * - global route
     - 0
     - 33
     - 3
     - 39
     - 39
     - 114
   * - ECO, first round
     - 23
     - 60
     - 2
     - 22
     - 9
     - 116
   * - ECO, second round
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 182
     - 394
     - 46
     - 875
     - 291
     - 1,788

Before the ECO the extraction put 135 endpoints under the margin at FF, with the worst at -0.4 ps, against 222 and
-18.7 ps in release 1.0. Against the class aims, counting the power recovery's buffers with the tree's and the mixed
ones with the logic:

.. list-table:: Hold buffers against their aims
   :header-rows: 1

   * - Class
     - Release 1.0
     - Run 2
     - Aim
   * - scan inputs, tree and recovery
     - 686
     - 342
     - 300
   * - SRAM inputs, tree and recovery
     - 1,978
     - 159
     - 150
   * - ECO rounds
     - 329
     - 116
     - 100
   * - logic and mixed, tree and recovery, and global route's repair
     - 1,224
     - 1,171
     - 1,950
   * - all
     - 4,217
     - 1,788
     - 2,500

Sign-off of run 2 gave +12.1 ps of setup at SS and +9.8 ps of hold at FF in ``func``. Three classes stay above their
aims. The scan crossings keep the derates of two unshared subtrees (three orders tried, above). The SRAM class keeps
what the table SRAMs' advances leave: their chip-enable setup at SS limits the advance, the tree buffer's wire does
not scale to FF, and table SRAM 1 found no source net near its target in six tries. The ECO's class keeps what the
global route estimate does not see (``rc_correlation.rst``).

After run 2
-----------

With a gate's move up the tree limited to nets of fewer than 8 loads, twelve tries for each hung sink and up to 48
registers within 70 um under one buffer (the settings after f9931a4), release 1.0's placement gave at the tree stage:

.. code-block:: text

   SCAN_HOPS crossing 803 hops, 189 below the 10 ps hold margin at FF by 1002 ps in all, worst -8.7 ps
   SCAN_HOPS inside 12585 hops, 34 below the 10 ps hold margin at FF by 63 ps in all, worst 4.1 ps
   HOLD next all logic=418 mixed=216 scan_crossing=237 scan_port=31 sram=264 total=1166

Scan inputs fell to 268 and logic with mixed to 634, but the SRAM inputs rose to 264: table SRAMs 1 to 3 reached
their advance at SS and arrived 8 to 27 ps after the register mean at FF. Choosing the SRAM's source net by its
arrival at FF, where the hold binds, was not tried. Its global route (commit after f9931a4, working build) had no overflow and -2.7 ps of setup at SS, with 38 hold
buffers from the power recovery and 170 from global route's repair, 1,374 in all, against run 2's 1,672 at the same
point. It has not been routed.

Run 3: repeaters on the SRAM hangs
----------------------------------

On the tree after f9931a4 the hung buffers of table SRAMs 1 to 3 were fed from tree nets 150 to 260 um away, and
the wire to each took about 89 ps at SS and at FF alike (on placement parasitics, table SRAM 3: 180 ps ahead of the
register mean at its source's driver, 90 ps ahead at the hung buffer's input, at both corners less 88 to 90 ps). The
registers' tree is mostly cell delay and runs 0.58 times as fast at FF as at SS, so an advance set at SS through such
a wire turns into a delay at FF. Commit 2a77980 feeds a hung buffer whose source's driver lies farther than
``CTS_HANG_SEGMENT_UM`` (60 um) through BUFx12 repeaters spaced evenly from that driver, moved out of the macros'
halos. Run 3 is that tree on release 1.0's placement, to global route, at 4 threads (working build), against the
tree of the run before at the same thread count. Clock arrival against the register mean, midway between early and
late, at global route:

.. list-table:: Table SRAM clock advance at global route (ps ahead of the register mean)
   :header-rows: 1

   * - SRAM
     - Repeaters
     - SS, before
     - SS, run 3
     - FF, before
     - FF, run 3
   * - table 0
     - 2
     - 47.8
     - 35.3
     - 15.3
     - 12.2
   * - table 1
     - 2
     - 14.8
     - 27.5
     - -9.2
     - 6.4
   * - table 2
     - 3
     - 27.5
     - 29.0
     - -12.2
     - 4.7
   * - table 3
     - 3
     - 21.8
     - 29.7
     - -27.1
     - 4.9

Before repair, on the stitched database (the reports' lines, with their tags set to the two runs):

.. code-block:: text

   HOLD_REPORT before scan_crossing   endpoints   188 worst    -8.7 ps deficit   1002.0 ps
   HOLD_REPORT before sram            endpoints   153 worst   -31.6 ps deficit   3285.6 ps
   HOLD_REPORT before logic_crossing  endpoints   471 worst   -16.4 ps deficit   3177.7 ps
   HOLD_REPORT run3   scan_crossing   endpoints   191 worst    -8.7 ps deficit   1011.9 ps
   HOLD_REPORT run3   sram            endpoints   126 worst   -16.0 ps deficit   1712.4 ps
   HOLD_REPORT run3   logic_crossing  endpoints   386 worst    -9.0 ps deficit   2235.0 ps

The logic crossings fell as well: the long hang wires had loaded the leaf nets that fed them, and delayed those
leaves' registers against the rest. Hold buffers by stage (tags set likewise):

.. code-block:: text

   HOLD before tree       logic=418 mixed=216 scan_crossing=237 scan_port=31 sram=264 total=1166
   HOLD before all        logic=476 mixed=272 scan_crossing=309 scan_port=33 sram=284 total=1374
   HOLD run3   tree       logic=372 mixed=137 scan_crossing=240 scan_port=16 sram=143 total=908
   HOLD run3   recovery   logic=13 mixed=6 scan_crossing=17 scan_port=1 sram=0 total=37
   HOLD run3   groute     logic=50 mixed=19 scan_crossing=48 scan_port=4 sram=9 total=130
   HOLD run3   all        logic=435 mixed=162 scan_crossing=305 scan_port=21 sram=152 total=1075

Global route had no overflow, setup -4.8 ps at SS (-2.7 before) and 87,183 cells, and the workload power outside the
macros read 39.08 mW on the global route estimate (38.99 before; the repeaters draw about 0.1 mW). The flow takes the
repeaters. Run 3 was not routed; the record run (``release_1.1.rst``) routes the same flow at 8 threads.

Record runs
-----------

Two fresh clones ran ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``, each with its build seeded with the
synthesis-to-placement outputs of release 1.0's placement, whose content stamps matched (``release_1.1.rst``). The
first, of commit 2a77980, built the same tree as run 3 to the last buffer (908 hold buffers at the tree stage at 8
threads as at 4) and failed only the clock pin slew limit at TT. The second, of commit 96566bc, splits leaf nets
above 40 ps of estimated slew rather than 45, and passed. With its 81 further leaf splits the gated branches' mean
arrivals at FF after the tree's repair spread over 37.2 ps against 25.4 (all registers over 48.8 against 33.5 ps),
while the spread inside a branch stayed as it was (3.5 ps on average against 3.4); the gates are aligned at SS. The
logic endpoints under the margin before repair rose from 386 to 581, the scan crossings from 191 to 232. Why the
splits moved the branch means apart at FF was not traced.

.. code-block:: text

   SCAN_HOPS crossing 803 hops, 232 below the 10 ps hold margin at FF by 1221 ps in all, worst -9.5 ps
   SCAN_HOPS inside 12585 hops, 44 below the 10 ps hold margin at FF by 100 ps in all, worst 2.8 ps
   HOLD_REPORT stitched scan_crossing   endpoints   232 worst    -9.5 ps deficit   1221.4 ps
   HOLD_REPORT stitched sram            endpoints    82 worst   -29.6 ps deficit   1522.8 ps
   HOLD_REPORT stitched logic_crossing  endpoints   581 worst   -23.2 ps deficit   5520.4 ps
   HOLD final tree logic=755 mixed=140 scan_crossing=285 scan_inside=0 scan_port=28 sram=95 total=1303
   HOLD final recovery logic=19 mixed=7 scan_crossing=19 scan_inside=0 scan_port=0 sram=1 total=46
   HOLD final groute logic=48 mixed=5 scan_crossing=51 scan_inside=0 scan_port=1 sram=6 total=111
   HOLD final eco_1 logic=58 mixed=45 scan_crossing=54 scan_inside=1 scan_port=0 sram=17 total=175
   HOLD final last logic=0 mixed=0 scan_crossing=0 scan_inside=0 scan_port=0 sram=0 total=0
   HOLD final all logic=880 mixed=197 scan_crossing=409 scan_inside=1 scan_port=29 sram=119 total=1635

Table SRAM 1 keeps 39 inputs under the margin before repair (worst -29.6 ps at FF): its chip-enable setup at SS
(28.0 ps before repair) bounds its advance. Against the class aims, counted as for run 2:

.. list-table:: Hold buffers against their aims, record runs
   :header-rows: 1

   * - Class
     - Release 1.0
     - Run 2
     - Record, 2a77980 (clock slew failed)
     - Record, 96566bc
     - Aim
   * - scan inputs, tree and recovery
     - 686
     - 342
     - 274
     - 332
     - 300
   * - SRAM inputs, tree and recovery
     - 1,978
     - 159
     - 143
     - 96
     - 150
   * - ECO rounds
     - 329
     - 116
     - 217
     - 175
     - 100
   * - logic and mixed, tree and recovery, and global route's repair
     - 1,224
     - 1,171
     - 658
     - 1,032
     - 1,950
   * - all
     - 4,217
     - 1,788
     - 1,292
     - 1,635
     - 2,500

In the record of 96566bc the SRAM, logic and total aims are met; the scan class misses by 32 and the ECO class by 75.
The ECO rounds mend what extraction finds under the margin and the global route estimate did not. One difference
seen between the two: the gated leaf nets, which the placement estimate takes on M5, are routed mostly on M2 and M3
(29 mm of their 39 mm in the record of 2a77980), where the resistance per um is about twice M5's; on that record the
extracted clock pin slew at TT reached up to 1.17 times the global route estimate's on the same leaf. How much of the
ECO's 175 buffers that explains was not measured.

Release 1.1
-----------

The release run of 4da1e39 (fresh clone, empty build, ``--release``, 03:15 to 05:15 on 2026-12-22) printed the same
``HOLD final`` lines as the record run of 96566bc above, 1,635 hold buffers in all: scan 332 at the tree stage and
recovery, SRAM 96, ECO 175, logic and mixed with global route 1,032.
