How the stall closed
====================

``e_ready`` is captured in one flip-flop of the egress unit, ``u_egress.ready_q``, the registered ready. As the
specification requires (section Stall), it enables every pipeline, context and loop register of the block in the
next cycle, from the input registers at the far west edge to the output formatting at the east edge, and it does so
through clock gates rather than through each flip-flop. Figures are from sign-off 5 (commit 887fc4c, flow of
125b9d1) unless a row names another run. The sign-off 5 paths were read by ``make path-reports`` on the final
database of sign-off 5 with its extraction, setup at SS and setup and hold at FF, in ``func``.

The path
--------

``e_ready`` enters on the east edge and reaches the D input of ``u_egress.ready_q`` through the port buffer and two
hold buffers. The register's output is the ``advance`` input of every unit, and it reaches the enable (ENA) of 281
of the block's 282 clock gates through each unit's enable logic. Gates of valid bits, tags, slot counters and other
control state take the registered ready alone (or reset), and gates of payload registers take it with the stage's
valid. The one gate that it does not reach, ``u_egress.u_lasts_gate``, counts the last symbols sent whose done
reports have not left. It belongs to the east output queues, which keep running in a stall and take ``e_ready``
directly.

At the far west edge the registered ready reaches the gate of the west skid (``u_ingress.u_skid_gate``), which keeps
accepting beats in a stall and takes the registered ready through the take decision of the head beat. It also
reaches the sixteen gates of the staging write buffers (``u_ingress.g_wbuf[*].g_entry[*].u_wbuf_gate``), the four
staging skid gates (``u_staging.g_skid[*].u_skid_gate``, which load when a read is outstanding and the pipeline does
not advance) and the staging hold gate. Besides the gate enables it reaches 4,839 data endpoints, among them the chip
enables and addresses of the SRAMs, since a read is issued only in a cycle in which the pipeline advances.

The structure
-------------

Three choices set the timing of the path.

The registered ready is a single register at the east edge (specification, section Stall). It is a port register,
and its clock must arrive within 5% of the period (48.8 ps) of the mean register arrival (specification, section
Sizes and margins). In sign-off 5 it arrives 37.6 ps after the mean at SS. In the final layout it stands at x = 73.5
um, y = 108.3 um, among the gates that it drives and 148 um west of the ``e_ready`` pin, so it is at the east edge
in the logic but not in the layout. The long wire lies on the port's own path, which arrives 490 ps into the cycle
and still meets setup at the register by 209.7 ps at SS.

The register drives 281 gate enables and 4,839 data endpoints rather than the hold multiplexers of all 13,404
flip-flops.

A gate's clock arrives ahead of its registers' clock by the depth of its branch, 50 to 120 ps in the trial clock
tree. Sign-off 5's clock report gives a largest lead of 122.2 ps at SS, and 99.2 ps for
``u_fetch.g_ctx[4].u_win_gate``. The stall path is therefore launched on the late clock of a port register and
captured on the early clock of a gate, and the gate's setup time (56.5 ps at SS) is about twice a flip-flop's. On
the worst path of sign-off 5 the register's clock arrives at 469.5 ps and the gate's at 250.9 ps, so 218.6 ps of the
period are gone before any logic, of which clock reconvergence pessimism gives back 10.7 ps.

What failed and what followed
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 32 12 36

   * - Run
     - Path
     - Slack (ps)
     - What followed
   * - placement 1 (11487c8), SS, ideal clock
     - ``e_ready``, 490 ps into the cycle, into the shift selects of 320 report queue registers
     - -42.7 (129 egress endpoints failing)
     - Commit 754c5b0 replaced the shift queue by a head register and a three-entry ring, so that ``e_ready``
       reaches only the head's gate and the pointers. Placement 2 (3acdd0e) had no failing egress endpoint.
   * - trial clock tree, intermediate RTL
     - Enables of ``u_preamble.u_acc_gate``, ``u_modem_table.u_queue_gate`` and the fetch state gates
     - -205 after the tree, -30 after repair
     - On placement 2 the same repair left -0.8 ps for the whole block. The record of that run recommended driving
       these enables from registers. The RTL has not changed since 754c5b0, so they are still decoded from the
       registered ready.
   * - clock tree 2 (956fe89)
     - ``e_ready`` into ``u_egress.u_rpt_head_gate``, whose clock leads its registers by 104 ps
     - -8.0
     - No change was made for it. Global route 2 repaired setup on the same tree, and its record names other
       paths as the worst, 7 to 14 ps short.
   * - clock tree 3 (c0326f1)
     - Into the enable of ``u_egress.u_rpt_head_gate``, from ``e_ready`` after repair
     - -87.7 at the start of repair, -3.6 after
     - Global route 3 repaired setup again, and the path left its ten worst endpoints.
   * - global route 3 (c0326f1)
     - ``u_egress.ready_q`` into ``u_fetch.g_ctx[1].u_win_gate``
     - -13.6
     - No change was made for it. On the extracted wires of detailed route 3 the block met setup by 10.9 ps.
   * - sign-off 5
     - ``u_egress.ready_q`` into ``u_fetch.g_ctx[4].u_win_gate``
     - +12.3
     - The port path into ``u_egress.u_rpt_head_gate`` has +50.2 ps.

Clock tree 3 and global route 3 are stages of sign-off 3, whose routed database sign-offs 4 and 5 carried forward.
Their own lines, from the repair after the tree and from global route:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -87.686 |    -2064.4 |    -1473.9 |     94 | u_egress.u_rpt_head_gate.u_icg/ENA
   STAGE cts slow setup_wns -3.6 setup_tns -4.3 hold_wns 0.0 hold_tns 0.0
   u_egress.u_rpt_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1184.0 1187.6   -3.6 (VIOLATED)
   u_fetch.g_ctx[1].u_win_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1215.0 1228.6  -13.6 (VIOLATED)

Worst paths in sign-off 5
-------------------------

Worst slack into the gate enables of each unit, from the registered ready, in ``func``. The gate named is the worst
at SS.

.. list-table::
   :header-rows: 1
   :widths: 16 8 34 14 14 14

   * - Unit
     - Gates
     - Worst gate at SS
     - SS setup (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - fetch
     - 42
     - ``g_ctx[4].u_win_gate``
     - 12.3
     - 421.7
     - 144.3
   * - timing loop
     - 62
     - ``g_ctx[0].u_queue_gate``
     - 32.8
     - 468.2
     - 142.7
   * - carrier loop
     - 38
     - ``g_ctx[6].u_theta_gate``
     - 44.6
     - 459.5
     - 191.0
   * - equalizer
     - 23
     - ``g_ctx[7].u_taps_gate``
     - 45.3
     - 424.5
     - 222.6
   * - gain
     - 21
     - ``g_ctx[0].u_accum_gate``
     - 63.7
     - 482.2
     - 182.2
   * - modem table
     - 4
     - ``u_queue_gate``
     - 65.4
     - 462.3
     - 188.2
   * - preamble
     - 7
     - ``u_acc_gate``
     - 65.6
     - 446.2
     - 164.9
   * - ingress
     - 54
     - ``u_err_data_gate``
     - 115.5
     - 484.1
     - 160.4
   * - interpolator
     - 12
     - ``g_ctl[2].u_ctl_gate``
     - 247.6
     - 562.5
     - 200.2
   * - egress
     - 9
     - ``u_rpt_head_gate``
     - 275.0
     - 567.6
     - 162.9
   * - staging
     - 6
     - ``u_hold_gate``
     - 323.3
     - 601.0
     - 171.1
   * - context
     - 3
     - ``u_control_gate``
     - 330.0
     - 624.4
     - 160.1

The gates at the far west edge have room to spare. At SS the west skid gate has +290.7 ps, the write buffer gates
+178.6 ps or more and the staging skid gates +455.6 ps or more, and at FF the staging skid gates have the least hold
slack of them, +171.1 ps. Of the data endpoints, the worst at SS is ``u_ingress.room_q[0]`` with +30.1 ps, and the
worst hold at FF is a staging SRAM's chip enable with +64.6 ps. ``e_ready`` itself reaches five gates of the east
output queues. Their worst setup at SS is ``u_egress.u_left_gate`` with +48.1 ps, and their worst hold at FF
``u_egress.u_sym_gate`` with +87.5 ps.

The summary lines and the worst setup path at SS, from ``make path-reports`` in sign-off 5:

.. code-block:: text

   STALL SS registered ready u_egress.ready_q$_DFF_P_ at 73.5 108.3 um, e_ready pin at 222.1 63.2 um, 282 clock gates
   STALL SS max ready clock 469.5
   STALL SS max ready input slack 209.7
   STALL SS max gates reached 281 of 282
   STALL SS max gates unit u_fetch        endpoints    42 worst_slack    12.3 at u_fetch.g_ctx[4].u_win_gate.u_icg/ENA clock 250.9
   STALL FF max gates unit u_fetch        endpoints    42 worst_slack   421.7 at u_fetch.g_ctx[4].u_win_gate.u_icg/ENA clock 150.6
   STALL FF min gates unit u_timing_loop  endpoints    62 worst_slack   142.7 at u_timing_loop.g_issue[0].u_data_gate.u_icg/ENA clock 222.7

   Startpoint: u_egress.ready_q$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_fetch.g_ctx[4].u_win_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
   ...
                         469.5  469.5   clock network delay (propagated)
                   14.7    0.0  469.5 ^ u_egress.ready_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    3.2   47.1   76.0  545.5 v u_egress.ready_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
       32   46.1  109.2   54.0 1005.0 ^ place3945/Y (BUFx6f_ASAP7_75t_L)
                  170.2   47.7 1052.7 ^ _143482_/B (AO21x1_ASAP7_75t_L)
        1    9.8  126.3   79.2 1131.9 ^ _143482_/Y (AO21x1_ASAP7_75t_L)
                  127.5    7.5 1139.4 ^ u_fetch.g_ctx[4].u_win_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                               1139.4   data arrival time

                         976.6  976.6   clock clk (rise edge)
                         250.9 1227.5   clock network delay (propagated)
                         -30.0 1197.5   clock uncertainty
                          10.7 1208.2   clock reconvergence pessimism
                               1208.2 ^ u_fetch.g_ctx[4].u_win_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                         -56.5 1151.7   library setup time
   ...
                                 12.3   slack (MET)

Stall test
----------

The stall test compares the symbols and reports of runs with random ``e_ready`` patterns with those of an unstalled
run, and its results are given by the sign-off command's bench. The stall runs of sign-off 5 were compared with the
model's expected output rather than with an unstalled run. The bench ran the stall case twice (seeds 1 and 2), and
each passed with 4,360 of 4,360 symbols and 67 of 67 reports, after 2,363 and 2,383 falls of ``e_ready``.

Not checked here
----------------

The target reports no hold at SS, no TT corner and no ``shift`` mode, in which ``scan_en`` opens every gate. Its
figures are the project's reading of the views' extraction, which in sign-off 5 gave the same worst setup and hold
as the sign-off command (+10.3 ps setup at SS, +10.0 ps hold at FF).

Sign-off 6
----------

Sign-off 6 (commit 301f93c, fresh clone) has the aligned clock tree, which adds delay buffers ahead of the early
gates, so the gates' clocks come later and nearer their registers'. ``make path-reports`` on its final database read
the registered ready at 480.1 ps at SS, its input path from ``e_ready`` with 175.3 ps to spare, and 281 of 282 gates
reached. The worst gate enable per unit, in ``func``:

.. list-table::
   :header-rows: 1

   * - Unit
     - SS setup (ps)
     - Gate, SS
     - FF setup (ps)
     - FF hold (ps)
   * - ``u_carrier``
     - 40.4
     - ``u_carrier.g_ctx[0].u_freq_gate.u_icg``
     - 467.9
     - 171.3
   * - ``u_context``
     - 363.6
     - ``u_context.u_control_gate.u_icg``
     - 643.3
     - 154.6
   * - ``u_egress``
     - 309.7
     - ``u_egress.g_rpt_buffer[1].u_rpt_buffer_gate.u_icg``
     - 586.5
     - 151.6
   * - ``u_equalizer``
     - 34.9
     - ``u_equalizer.g_ctx[1].u_taps_gate.u_icg``
     - 414.2
     - 214.6
   * - ``u_farrow``
     - 252.6
     - ``u_farrow.g_ctl[5].u_ctl_gate.u_icg``
     - 559.4
     - 181.5
   * - ``u_fetch``
     - 19.3
     - ``u_fetch.g_ctx[4].u_win_gate.u_icg``
     - 417.9
     - 145.6
   * - ``u_gain``
     - 41.1
     - ``u_gain.g_ctx[0].u_accum_gate.u_icg``
     - 473.3
     - 172.0
   * - ``u_ingress``
     - 110.3
     - ``u_ingress.u_err_data_gate.u_icg``
     - 491.3
     - 142.4
   * - ``u_modem_table``
     - 75.6
     - ``u_modem_table.u_queue_gate.u_icg``
     - 474.2
     - 175.4
   * - ``u_preamble``
     - 51.0
     - ``u_preamble.u_snapshot_gate.u_icg``
     - 440.7
     - 160.0
   * - ``u_staging``
     - 361.6
     - ``u_staging.u_hold_gate.u_icg``
     - 620.4
     - 163.6
   * - ``u_timing_loop``
     - 56.8
     - ``u_timing_loop.g_ctx[0].u_queue_gate.u_icg``
     - 461.0
     - 127.2

The worst stall path is again ``u_fetch.g_ctx[4].u_win_gate`` at SS, now with 19.3 ps (12.3 ps in sign-off 5). The
comparison of stalled passes against an unstalled pass ran in sign-off 6's bench on the RTL and passed; on the
netlists it passed on the synthesized netlist there, and on the final netlist only in the check-only run on the
renamed copy of its database (``runs/signoff_6.rst``).

Sign-off 7
----------

Sign-off 7 (commit 65ce3b1, fresh clone) adds the scan stitch that keeps each gated branch's leaves together. ``make
path-reports`` on its final database read the registered ready at 481.7 ps at SS, its input path from ``e_ready``
with 146.2 ps to spare, and 281 of 282 gates reached. The worst gate enable per unit, in ``func``:

.. list-table::
   :header-rows: 1

   * - Unit
     - SS setup (ps)
     - Gate, SS
     - FF setup (ps)
     - FF hold (ps)
   * - ``u_carrier``
     - 38.4
     - ``u_carrier.g_ctx[0].u_freq_gate.u_icg``
     - 469.8
     - 172.5
   * - ``u_context``
     - 361.2
     - ``u_context.u_control_gate.u_icg``
     - 641.3
     - 156.1
   * - ``u_egress``
     - 297.3
     - ``u_egress.u_rpt_head_gate.u_icg``
     - 581.1
     - 153.5
   * - ``u_equalizer``
     - 43.3
     - ``u_equalizer.g_ctx[1].u_taps_gate.u_icg``
     - 423.7
     - 214.9
   * - ``u_farrow``
     - 258.2
     - ``u_farrow.g_ctl[5].u_ctl_gate.u_icg``
     - 564.2
     - 182.1
   * - ``u_fetch``
     - 37.4
     - ``u_fetch.g_ctx[4].u_win_gate.u_icg``
     - 432.7
     - 147.2
   * - ``u_gain``
     - 38.9
     - ``u_gain.g_ctx[0].u_accum_gate.u_icg``
     - 471.3
     - 174.0
   * - ``u_ingress``
     - 116.4
     - ``u_ingress.u_err_data_gate.u_icg``
     - 495.3
     - 145.5
   * - ``u_modem_table``
     - 72.4
     - ``u_modem_table.u_queue_gate.u_icg``
     - 472.3
     - 181.5
   * - ``u_preamble``
     - 57.6
     - ``u_preamble.u_snapshot_gate.u_icg``
     - 445.8
     - 158.8
   * - ``u_staging``
     - 385.0
     - ``u_staging.u_hold_gate.u_icg``
     - 638.0
     - 164.3
   * - ``u_timing_loop``
     - 51.1
     - ``u_timing_loop.g_ctx[0].u_queue_gate.u_icg``
     - 465.0
     - 128.7

The worst path from the registered ready is ``u_fetch.g_ctx[4].u_win_gate`` with 37.4 ps at SS (19.3 ps in sign-off
6). The worst setup path of the whole block is now a port path: ``e_ready`` itself into the gates of the east output
queues, which take it directly. The same report gives them at SS:

.. code-block:: text

   STALL SS max port gate u_egress.u_lasts_gate.u_icg              slack     0.6
   STALL SS max port gate u_egress.u_rpt_head_gate.u_icg           slack     1.2
   STALL SS max port gate u_egress.u_left_gate.u_icg               slack     7.1
   STALL SS max port gate u_egress.u_sym_gate.u_icg                slack    25.7
   STALL SS max port gate u_egress.u_rpt_control_gate.u_icg        slack    55.5

The sign-off command read this path at +0.2 ps, the block's setup slack. Its report shows why it is long: the port's
own buffer ``input1`` stands at (99.4, 65.3) um, 123 um west of the ``e_ready`` pin at (222.1, 63.2) um, where
global placement pulled it towards its loads, so the block's port wire is driven by the driving cell of the
constraints (a BUFx2) and takes 129 ps:

.. code-block:: text

                              0.4900    0.9563 ^ input external delay
        1   30.3511    0.2459    0.1289    1.0852 ^ e_ready (in)
        2    5.5565    0.0239    0.0297    1.1149 ^ input1/Y (BUFx12f_ASAP7_75t_SL)
        2    1.9798    0.0100    0.0069    1.1218 v _117385_/Y (INVx5_ASAP7_75t_SL)
        2    1.7672    0.0235    0.0306    1.1525 v _118293_/Y (OR3x1_ASAP7_75t_SL)
        2    2.1896    0.0719    0.0185    1.1710 ^ _118320_/Y (NOR2x1_ASAP7_75t_SL)
        2   15.2156    0.0262    0.0337    1.2046 ^ place4243/Y (BUFx10_ASAP7_75t_SL)
        4   18.4195    0.0170    0.0223    1.2269 ^ rebuffer7994/Y (BUFx12f_ASAP7_75t_SL)
        1    0.7654    0.0155    0.0163    1.2432 ^ _144215_/Y (OR3x1_ASAP7_75t_SL)
                       0.0155    0.0001    1.2433 ^ u_egress.u_lasts_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
   ...
                                           0.0002   slack (MET)

The ECO's setup repair stopped on these three gates in both rounds (``RSZ-0062``), since resizing cannot shorten the
port wire. 72 of the block's 184 ports had their buffer more than 20 um from the pin after global placement. Placing
each port buffer at its pin is the step that follows from this; it is not in the flow of sign-off 7, and the flow
does it since b36f52d (``runs/port_buffers.rst``, judged at global route).

The comparison of stalled passes against an unstalled pass passed in sign-off 7's bench on the RTL, the synthesized
and the final netlist.

Release 1.0
-----------

Release 1.0 (commit c34f27a, fresh clone, ``--release``) is the first run with each port buffer set at its pin
before detailed placement. ``make path-reports`` on its final database read the registered ready at 483.0 ps at SS,
its input path from ``e_ready`` with 241.4 ps to spare (146.2 in sign-off 7), and 281 of 282 gates reached. The
worst gate enable per unit, in ``func``:

.. list-table::
   :header-rows: 1

   * - Unit
     - SS setup (ps)
     - Gate, SS
     - FF setup (ps)
     - FF hold (ps)
   * - ``u_carrier``
     - 51.2
     - ``u_carrier.g_ctx[0].u_freq_gate.u_icg``
     - 477.8
     - 177.4
   * - ``u_context``
     - 350.8
     - ``u_context.u_control_gate.u_icg``
     - 637.3
     - 157.7
   * - ``u_egress``
     - 294.1
     - ``u_egress.u_rpt_head_gate.u_icg``
     - 578.1
     - 156.5
   * - ``u_equalizer``
     - 49.3
     - ``u_equalizer.g_ctx[7].u_taps_gate.u_icg``
     - 441.2
     - 218.0
   * - ``u_farrow``
     - 248.8
     - ``u_farrow.g_ctl[5].u_ctl_gate.u_icg``
     - 561.0
     - 183.6
   * - ``u_fetch``
     - 28.2
     - ``u_fetch.g_ctx[4].u_win_gate.u_icg``
     - 428.5
     - 143.9
   * - ``u_gain``
     - 51.6
     - ``u_gain.g_ctx[0].u_accum_gate.u_icg``
     - 481.1
     - 179.1
   * - ``u_ingress``
     - 123.1
     - ``u_ingress.u_err_data_gate.u_icg``
     - 500.1
     - 146.4
   * - ``u_modem_table``
     - 82.7
     - ``u_modem_table.u_queue_gate.u_icg``
     - 481.0
     - 184.9
   * - ``u_preamble``
     - 92.7
     - ``u_preamble.u_acc_gate.u_icg``
     - 473.4
     - 155.2
   * - ``u_staging``
     - 352.7
     - ``u_staging.u_hold_gate.u_icg``
     - 616.8
     - 166.2
   * - ``u_timing_loop``
     - 53.1
     - ``u_timing_loop.g_ctx[0].u_queue_gate.u_icg``
     - 466.6
     - 130.2

The worst path from the registered ready is ``u_fetch.g_ctx[4].u_win_gate`` with 28.2 ps at SS (37.4 in sign-off
7). The ``e_ready`` port paths into the east output queues' gates are no longer the block's worst:

.. code-block:: text

   STALL SS max port gate u_egress.u_lasts_gate.u_icg              slack    23.8
   STALL SS max port gate u_egress.u_left_gate.u_icg               slack    28.6
   STALL SS max port gate u_egress.u_rpt_head_gate.u_icg           slack    31.4
   STALL SS max port gate u_egress.u_sym_gate.u_icg                slack    66.3
   STALL SS max port gate u_egress.u_rpt_control_gate.u_icg        slack    70.8

The port buffer ``input1`` now stands at (220.2, 63.2) um, 1.9 um from the pin, and drives the wire towards the
gates itself. The port wire takes 20.1 ps where it took 129:

.. code-block:: text

                      490.0  957.5 v input external delay
     1    6.5   40.2   20.1  977.6 v e_ready (in)
                40.2    0.0  977.6 v input1/A (BUFx6f_ASAP7_75t_SL)
     2   24.7   33.1   26.7 1004.3 v input1/Y (BUFx6f_ASAP7_75t_SL)
               123.8   39.7 1044.0 v _117385_/A (INVx3_ASAP7_75t_SL)
   ...
                17.1    0.1 1223.0 v u_egress.u_lasts_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
   ...
                              23.8   slack (MET)

The sign-off command's worst setup path at SS is now inside the block (``u_carrier.g_ctl[2].stage_ctx[2]`` to
``u_timing_loop.late_q_q[14]``, +8.5 ps). The comparison of three stalled passes against an unstalled pass, the two
stall runs and the reset run passed in the release run's bench on the RTL, the synthesized and the final netlist
(24 gate-level items), and the planted fault in a carrier stage's gate was caught.
