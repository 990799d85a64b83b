Power recovery
==============

Release 1.0 takes 83.6 mW over the sign-off workload at TT. The macros take 43.2 mW of it (23.2 mW from the SRAM
views and the 20 mW stated for the eight SRAMs), and the rest of the block 40.4 mW: the clock network 9.15 mW, the
flip-flops 9.01 mW and the combinational cells 22.24 mW. The aim of release 1.1 is at most 36.4 mW outside the
macros, with at most 4,110 SLVT cells. These runs judged each lever at the tree stage with ``make power-report``
(``runs/power_estimate.rst``), which annotates release 1.0's workload activity on a flow database and reads the power
on placement parasitics; on release 1.0's own tree stage it reads 40.51 mW against the sign-off's 40.41.

Where the power goes
--------------------

On release 1.0's final database with the sign-off's TT parasitics, 2,131 BUFx12 clock buffers take 7.84 mW, 4.75 mW
of it internal, and the 429 BUFx2 delay buffers ahead of the clock gates 0.83 mW. The 13,404 flip-flops take 8.99 mW,
7.68 mW of it internal power of their clock pins, which only more gating would lower. The 4,217 hold buffers take
0.33 mW. Leakage of all standard cells is 0.17 mW at TT, so a threshold swap gains almost nothing at the sign-off's
corner, and RVT was not added to the flow.

Almost every register sits behind one of the 282 clock gates, and the tree builder gives each gate's net a tree of
its own, three or four levels deep. Counted on run 1's tree, 1,940 buffers sit below the gates for 13,401 registers,
about seven registers a buffer. A gate with one to four registers has three buffers on average.

Levers
------

.. list-table:: Workload power at the tree stage, before repair, placement parasitics (mW)
   :header-rows: 1

   * - Tree
     - Clock buffers
     - Clock network
     - Outside the macros
   * - run 1: the builder's tree with the SRAM advances
     - 2,131 BUFx12, 429 BUFx2
     - 9.37
     - 40.13
   * - the builder's leaf buffer (``-sink_clustering_buffer``) BUFx4
     - 1,930 BUFx12, 253 BUFx4, 472 BUFx2
     - 8.85
     - 39.62
   * - the same with BUFx6f
     - 1,924 BUFx12, 211 BUFx6f, 335 BUFx2
     - 8.78
     - 39.54
   * - each gate's registers regrouped, up to 20 within 30 um a buffer (run 2)
     - 1,566 BUFx12, 588 BUFx2
     - 8.05
     - 38.81
   * - regrouped, up to 32 within 50 um
     - 936 buffers below the gates
     - 6.93
     - 37.69
   * - the same with the gate move limited to nets of fewer than 8 loads
     - 936 buffers below the gates
     - 6.92
     - 37.69
   * - regrouped, up to 48 within 70 um, gate moves limited
     - 626 buffers below the gates
     - 6.47
     - 37.26

The builder takes its leaf buffer only for its lowest level, so it changed 211 to 253 of the buffers, and a smaller
buffer draws about as much internal power a cycle as a BUFx12 under the same load. Larger register clusters
(``CTS_CLUSTER_SIZE`` 24 and 32, diameter 40 and 60 um) left the builder's count at 1,971 and 1,947 buffers, so
those two trees were stopped after the builder. The count of buffers is what matters, and the builder's gated trees
set it.

The kept remedy regroups each gate's registers after the builder (``flow/cts.tcl``, gated branches): the builder's
buffers and balancing loads below the gate go, the registers are split at the median of the longer side until each
group holds at most 20 within a 30 um half perimeter, and each group gets one BUFx12 at its centre, below one BUFx12
under the gate (or below the gate itself for a single group). On run 2's tree that replaced 2,818 buffers and loads
with 1,376 buffers, and the clock network fell by 1.32 mW. The gates' alignment then needed 588 delay buffers
instead of 429, which take back about 0.2 mW.

``repair_timing -recover_power`` (``flow/power_recovery.tcl``, after the tree's repair, on paths with more than 20 ps
of setup slack) resized 2,132 cells of run 1, most of them from SLVT to LVT (SLVT 4.3% to 2.9%), and moved the
workload power from 40.47 to 40.55 mW: the 40 hold buffers that it then needed outweighed what it gave. It stays in
the flow for the SLVT count, which global route's repair raises again.

Clock slew and the gate moves
-----------------------------

The alignment moves a late gate one net up the tree. On the regrouped trees eight of the equalizer's tap gates moved
onto one delay buffer's net, which then drove nine gates and four tree buffers, and the gates' clock pin slew rose to
53.4 ps at TT and 62.3 ps at SS on placement parasitics (release 1.0: 38.0 ps at TT at the same stage, 40.8 ps routed,
limit 60 ps). Run 2 carries that tree. A limit on the net's loads (``CTS_GATE_MOVE_LOADS``, 8) took the worst clock
pin slew of the same tree to 36.5 ps at TT, and twelve tries instead of six for each hung sink brought table SRAM 1
to within 5.4 ps of its advance. Neither has run past the tree stage.

.. list-table:: Regrouped trees at the tree stage, before repair, placement parasitics
   :header-rows: 1

   * - Tree
     - Register spread SS / FF (ps)
     - Port registers from the mean, SS (ps)
     - Clock pin slew, TT (ps)
   * - run 2 (20 within 30 um)
     - 62.7 / 44.8
     - 16.7
     - 53.4
   * - 20 within 30 um, moves limited
     - 62.1 / 40.2
     - 16.6
     - 36.5
   * - 32 within 50 um, moves limited
     - 58.0 / 39.5
     - 14.4
     - 37.8
   * - 48 within 70 um, moves limited
     - 62.7 / 43.5
     - 11.5
     - 37.8

The first tree of the 32 within 50 um variant, made before the 40 um move limit, stopped after its hang passes with
``can't read "current": no such variable`` (reported at the pass loop's line). The second, with that limit, completed.
The cause was not found.

Run 2
-----

Run 2 (commit f9931a4, the 20 within 30 um regrouping and the recovery step, ``make signoff`` in a working build)
gave, in the sign-off command's power check on the same workload at TT:

.. list-table:: Workload power at sign-off (mW)
   :header-rows: 1

   * - Part
     - Release 1.0
     - Run 2
   * - macros (23.2 from the SRAM views and 20 stated)
     - 43.21
     - 43.21
   * - clock network
     - 9.15
     - 7.82
   * - flip-flops
     - 9.01
     - 9.11
   * - combinational
     - 22.24
     - 22.23
   * - outside the macros
     - 40.41
     - 39.15
   * - all
     - 83.62
     - 82.36

The clock's share of the saving is 1.33 mW. The recovery step's share was under 0.1 mW at every stage where it was
measured (run 1: 40.47 to 40.55 mW, run 2: 39.21 to 39.28 mW, on placement parasitics), and global route's repair
raised the SLVT share from 2.5% to 2.8% again (2.9% after the ECO). The flow's own estimate read 39.21 mW after the tree's repair and
40.64 mW at global route, whose estimate reads about 3.7% high.

The aim of 36.4 mW is not met. Of the 39.15 mW, 9.11 mW is the flip-flops, most of it the internal power of their
clock pins behind enabled gates, and 22.23 mW is combinational logic that synthesis and repair already built from
the smallest cells that the flow allows (its dont-use list bars the kit's ``xp`` and ``x1p`` sizes), of which
downsizing found almost nothing to take. The regrouped tree with up to 48 registers a buffer read a further 1.6 mW
lower than run 2's after the tree's repair (37.59 against 39.21 mW) and at global route (38.99 against 40.64 mW), on
the flow's estimate, and has not been routed.

Record runs
-----------

The sign-off command's power check on the same workload at TT, with its own split:

.. list-table:: Workload power at sign-off (mW)
   :header-rows: 1

   * - Part
     - Release 1.0
     - Run 2
     - Record, 2a77980
     - Record, 96566bc
   * - macros
     - 43.21
     - 43.21
     - 43.21
     - 43.21
   * - clock network
     - 9.15
     - 7.82
     - 6.34
     - 6.71
   * - flip-flops
     - 9.01
     - 9.11
     - 9.15
     - 9.10
   * - combinational
     - 22.24
     - 22.23
     - 22.13
     - 22.30
   * - outside the macros
     - 40.41
     - 39.15
     - 37.62
     - 38.11
   * - all
     - 83.62
     - 82.36
     - 80.83
     - 81.32

The record of 2a77980 carries the tree of up to 48 registers within 70 um a buffer, and its clock network took
1.48 mW less than run 2's; it failed the clock pin slew limit at TT. The leaf splits that mended that in 96566bc
(81 more leaf buffers and 343 more hold buffers) took back 0.37 mW of the clock and 0.17 mW of the logic. The levers
with their shares against release 1.0, in the record of 96566bc: the regrouped gated tree 2.44 mW of the clock
network; the recovery step gave under 0.1 mW where it was measured (runs 1 and 2, not in the record runs); and nothing in the flip-flops or the combinational logic, which moved by
+0.09 and +0.06 mW. The workload flow's own power report (``make power-report`` with the sign-off's TT parasitics and
activity) read 37.58 mW outside the macros on the record of 2a77980, against the command's 37.62.

The aim of 36.4 mW is missed by 1.7 mW. Three levers were tried: the recovery step (downsizing and threshold swaps),
regrouping the gates' registers under fewer buffers, and larger groups. What remains is the flip-flops' clock pins
behind enabled gates and combinational logic already at the smallest allowed sizes, which only a change of the RTL
(more or finer gating, fewer registers) could move; none was made.
