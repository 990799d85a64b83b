Register clock spread
=====================

In sign-off 5 the registers spread over 95.3 ps of clock arrival at SS (106.6 ps right after the tree), and the port
registers sat up to 43.5 ps from the mean against the specification's 48.8 ps. These runs traced the spread to the
tree builder's handling of the gated branches, tried three remedies and kept the third. Every figure here is at SS
on placement parasitics unless it names another corner or stage. The builder runs were made on the placed database
of sign-off 3 (commit c0326f1, whose placement the fixed outline of 6ee5868 reproduces exactly), with the committed
tree script up to the builder and a scratch script for the variants. The kept remedy ran as the clock tree and
global route stages of commit a357929 (run "clock tree 4").

How the builder treats the gates
--------------------------------

All but three of the 13,404 registers sit behind one of the 282 clock gates. The builder takes the gates' clock pins
as the sinks of a macro tree on ``clk`` and builds one register tree under each gate:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 282 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 341.8 um.
   [INFO CTS-0101]  Average sink wire length 266.37 um
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 95 delay buffers

The gates' own subtrees differ in depth, so a gate's clock leads its registers by 25 ps (one register) to 136 ps (99
registers of the equalizer). The builder's latency balancer then evens out the branches with delay buffers placed on
tree nets that several gates share, sized from its own lumped wire model. Its result is coarse. Behind the shared
chain ``delaybuf_46``, ``delaybuf_45``, ``delaybuf_44`` eleven gates of the carrier, gain and egress units come out
33 to 37 ps late, while large branches whose gates were reached early (the modem table skid, 119 registers at 300 ps)
come out 37 ps early.

.. list-table:: Builder variants, measured right after the builder
   :header-rows: 1

   * - Variant
     - Register spread (ps)
     - Spread of branch means (ps)
   * - committed settings
     - 101.5
     - 77.4
   * - without the latency balancer (``-no_insertion_delay``)
     - 223.9
     - 197.7
   * - gate clusters as small as register clusters (16 sinks, 20 um)
     - 156.2
     - 140.8
   * - the same with ``-balance_levels``
     - 156.2
     - 140.8

The balancer halves the spread, and the builder's other settings make it worse, so the remedy has to follow the
builder.

Attempts after the builder
--------------------------

1. Each gate whose branch mean lay more than 4 ps from the register mean moved to the free tree net whose arrival
   would bring it there, over four passes. The moves put long wires on upstream nets and slowed everything behind
   them, and the passes diverged: the mean rose from 468.5 to 518.8 ps and the spread grew to 199.4 ps.
2. The branches were aligned on the 80th percentile of their means, with a BUFx2 delay buffer beside each early gate
   in each pass and the late gates moved ahead of one tree buffer. Gates oscillated between the two moves (66.3 ps
   after six passes), and with a rule that a gate never undoes its last step, gates stayed stranded at 103.9 ps.
3. As in 2, aligned on the 95th percentile, so that only three gates move up the tree and the rest take delay
   buffers, whose effect is local. After five passes the register spread was 54.7 ps with 1% to 99% within 24.9 ps,
   and the branch means lay within 29.3 ps, for 431 delay buffers. The tree's SRAM hang then had to be kept off the
   short nets between a delay buffer and its gate, where a BUFx12 hang buffer's load moved the gate by up to 37 ps.

The third is in ``flow/cts.tcl`` (settings ``CTS_GATE_QUANTILE`` and ``CTS_GATE_TOLERANCE``).

Before and after
----------------

.. list-table:: Clock report after the tree and its repair (``cts``) and after global route
   :header-rows: 1

   * - Figure
     - Sign-off 3 and 5 flow
     - Clock tree 4
   * - register spread at SS, after the tree (ps)
     - 106.6
     - 57.9
   * - register spread at FF, after the tree (ps)
     - 67.9
     - 42.9
   * - spread of branch means at SS (ps)
     - 78.1
     - 40.0
   * - port registers from the mean, SS / FF (ps)
     - 42.2 / 27.4
     - 16.7 / 13.3
   * - mean insertion at SS, midway between early and late (ps)
     - 439.4
     - 468.6
   * - register spread at SS / FF after global route (ps)
     - 109.1 / 69.7
     - 60.0 / 50.1
   * - port registers from the mean after global route, SS / FF (ps)
     - 45.1 / 26.6
     - 17.3 / 15.6
   * - hold buffers of the tree stage's repair
     - 4,330
     - 4,498
   * - setup after the tree's repair, SS (ps)
     - -3.6
     - -26.8
   * - setup and FF hold after global route (ps)
     - -13.6 / -9.7
     - -26.9 / -0.8
   * - hold buffers of global route's repair
     - 263
     - 278

The spread and the port registers meet their aims at the tree stage. The hold buffers do not follow the spread. In
the tree stage's repair, 2,110 of the 4,498 hold buffers lie directly in front of scan inputs (SI) and 581 in front
of SRAM inputs, whose views ask for 50 ps of hold at every corner, and most of the rest lie in front of logic on
short paths at FF. Among the 400 worst hold endpoints at FF before repair, 298 are SRAM inputs and 75 are scan
inputs. The spread is therefore not what limits the hold buffers, and fewer than 2,000 would need those two kinds of
path to change. Setup after global route is 13 ps worse than before, which detailed route and the ECO stage have to
recover.

A scan hop shows how little a flip-flop gives at FF. Its clock-to-output is 29.8 ps, so a hop between two branches
whose arrivals differ by more than about 15 ps at FF needs a buffer. The delay buffers of the third attempt are
BUFx2 cells, whose delay shrinks less from SS to FF than the tree's BUFx12 cells and wires, so branches aligned at SS
still differ at FF (clock tree 4, stitched database before repair, FF):

.. code-block:: text

   Startpoint: u_ingress.check_code_q[1]$_DFF_P_
   Endpoint: u_ingress.err_data_q[61]$_DFF_P_
   ...
    1.9  254.7 ^ u_ingress.check_code_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   29.8  284.5 v u_ingress.check_code_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.1  284.6 v u_ingress.err_data_q[61]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   ...
    2.2  301.8 ^ u_ingress.err_data_q[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   10.0  311.8   clock uncertainty
   -9.5  302.3   clock reconvergence pessimism
    5.3  307.6   library hold time
        -23.0   slack (VIOLATED)

575 scan hops from registers miss hold at FF before repair. Aligning the branches at FF as well as at SS, or
stitching the chains so that a hop stays inside one branch wherever it can, are the next steps for the hold
buffers. Neither has been run.

In sign-off 6 (commit 301f93c, fresh clone) the sign-off command read a clock skew of 52.5 ps (95.3 ps in sign-off
5) and the port registers within 21.8 ps of the mean (43.5 ps), with clock pin slew 40.5 ps at TT. The final
database holds 5,587 cells named ``hold`` (5,467 in sign-off 5) and 429 branch delay buffers, and the clock takes
9.1 mW of the workload's power (8.5 mW). Setup after the ECO is +7.6 ps at SS and hold +9.7 ps at FF.

Scan hops inside a branch
-------------------------

The scan stitch already let the flops of one leaf net follow each other. It now also lets the leaves of one gated
branch follow each other within a chain's band, so that a chain crosses from one branch to another about once a
branch (23 to 68 branches a band) instead of once a leaf (95 to 197 leaves a band). The change was judged on sign-off
6's tree database (commit 301f93c), with a scratch copy of the stitch whose chains equal, flop for flop, those of
the stitch committed in 42d14ad, through the tree's repair and global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 6
     - Stitched by branch
   * - hold endpoints at the tree's repair, before it
     - 2,681
     - 1,497
   * - hold buffers of the tree's repair
     - 4,498
     - 3,582
   * - scan wire, Manhattan (mm)
     - 58.2
     - 68.4
   * - setup after the tree's repair, SS (ps)
     - -26.8
     - -33.5
   * - global route overflow, routing demand
     - 0, 14.23%
     - 0, 14.48%
   * - setup and FF hold after global route (ps)
     - -26.9 / -0.8
     - -32.2 / +7.0
   * - hold buffers of global route's repair
     - 278
     - 265
   * - cells after global route
     - 93,218
     - 91,637

It is in ``flow/scan_stitch.tcl``. It has not run through detailed route, the ECO or sign-off, and the hold buffers
stay above the aim of 2,000.

