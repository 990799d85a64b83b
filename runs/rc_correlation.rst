RC correlation: estimates before routing against extraction
===========================================================

In release 1.0 the repair at global route worked on estimated parasitics and left the routed block short of hold, so
the ECO, on the extraction of the same netlist, found 222 endpoints under the 10 ps hold margin and inserted 329
hold buffers. The same estimate also put setup 12 ps worse than the extraction did.

.. code-block:: text

   STAGE groute slow setup_wns -9.4 setup_tns -86.8 hold_wns 0.0 hold_tns 0.0
   STAGE groute fast worst_setup 176.7 worst_hold 4.3
   STAGE eco_before slow setup_wns 0.0 setup_tns 0.0 hold_wns -20.1 hold_tns -20.1
   STAGE eco_before fast setup_wns 0.0 setup_tns 0.0 hold_wns -18.7 hold_tns -276.1
   [INFO RSZ-0046] Found 222 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 329 hold buffers.

Cause
-----

The kit's ``setRC.tcl`` is a correlation made on other designs. On this block the global route estimate with it
gives signal nets 28% more capacitance and 25% more resistance in total than the extraction, and a median net 73%
more capacitance. The kit's M2 resistance is 56% above the extracted value and its M6 capacitance 53% above. The
estimate's own lengths add to this, since it counts the stubs from pins to the route as M2 wire (266,000 um of M2
against 146,000 um routed, about 0.47 um a pin) and places two V1 on each pin. The clock tree's placement estimate
used M5 (19.3 ohm/um), although 64% of the routed clock wire lies on M2 and M3 (1,137 of the 2,845 clock nets lie on
them only) despite the clock layer range of M4 to M7.

Method
------

The data are release 1.0's databases: ``droute.odb`` with ``eco.spef``, its extraction by the ECO's first step, and
``groute.odb``, which keeps the global route guides. The two databases hold the same instances, masters, locations
and connections (one hash over all of them), so nets and endpoints compare by name.

``make rc-layers`` reads the routed length on each layer and the vias of every net from the router's wire paths
(``scripts/rc_wires.py``), and the global route and placement estimates' own lengths through unit passes, in which
one layer carries 1 fF/um and one cut layer 1 kohm a via (``scripts/rc_lengths.tcl``). The estimate from the guides
reproduces the global route log (-9.4 ps, -86.8 ps, +4.3 ps), and the unit lengths reproduce its per-net values to
0.01 ohm and 0.0001 fF. Extracted resistance and capacitance per net were then regressed on the routed lengths and
via counts (91,215 nets, 2,845 of them clock nets). Resistance fits to R² 0.99999 and capacitance to R² 0.98. The
placement estimate also joins every pin by the mean resistance of V2 to V6, and the fit allows for that.

Correlated values
-----------------

``scripts/rc_layers.py`` writes ``flow/rc_layers.tcl``, which ``make rc-gap`` sources after the kit's file. The
global route capacitance of each layer is the extracted value times the routed length over the estimate's length on
that layer, so the totals match layer by layer. Resistance is fitted on the estimate's lengths by least squares,
each net weighted by its extracted capacitance, since that is the load its resistance delays. Vias take their
extracted values, except V1, which is scaled by the routed count over the estimate's (0.47) for the estimate's two
vias a pin. The placement capacitance matches the total over the Steiner length, and its resistance is weighted in
the same way. The clock's M5 setting is replaced by its own fitted value. M1, which no routed wire uses, and V6 to
V8 keep the kit's values.

Per-layer values, in ohm/um and fF/um (extracted resistance is the same for signal and clock nets to within 0.3% on
M2 to M5):

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit R
     - Extracted R
     - Correlated R
     - Kit C
     - Extracted C, signal
     - Extracted C, clock
     - Correlated C
     - Routed (um)
     - Estimate (um)
   * - M2
     - 46.2
     - 29.7
     - 49.0
     - 0.185
     - 0.167
     - 0.174
     - 0.092
     - 145,989
     - 265,936
   * - M3
     - 36.3
     - 31.3
     - 36.8
     - 0.154
     - 0.157
     - 0.157
     - 0.163
     - 240,571
     - 232,264
   * - M4
     - 20.3
     - 18.0
     - 17.7
     - 0.189
     - 0.163
     - 0.158
     - 0.203
     - 90,252
     - 71,282
   * - M5
     - 19.3
     - 19.0
     - 19.2
     - 0.172
     - 0.152
     - 0.118
     - 0.145
     - 39,203
     - 39,763
   * - M6
     - 11.9
     - 11.9
     - 11.5
     - 0.176
     - 0.115
     - no data
     - 0.116
     - 14,028
     - 14,027
   * - M7
     - 12.5
     - 12.5
     - 12.2
     - 0.147
     - 0.194
     - no data
     - 0.196
     - 1,542
     - 1,538

Vias, in ohm: V1 is 17.2 in the kit, 17.5 extracted and 8.2 correlated (604,771 in the estimate against 284,465
routed). V2 and V3 are 17.2 in the kit and 17.7 and 17.8 extracted and correlated (the estimate has 257,218 V2
against 551,563 routed). V4 and V5 are 11.8 in the kit and 12.0 and 12.3 extracted and correlated. Placement, in
ohm/um and fF/um: signal 32.3 and 0.173 in the kit, 39.3 and 0.162 correlated; clock 19.3 and 0.172 (M5), 25.8 and
0.157.

Per-net ratio of estimate to extraction, signal nets:

.. list-table::
   :header-rows: 1

   * - Estimate
     - C total
     - C median (10% to 90%)
     - R total
     - R median (10% to 90%)
   * - global route, flow (kit)
     - 1.28
     - 1.73 (1.07 to 4.06)
     - 1.25
     - 1.42 (1.07 to 2.12)
   * - global route, correlated
     - 1.00
     - 1.18 (0.72 to 2.61)
     - 1.10
     - 1.17 (0.86 to 1.71)
   * - placement, flow (kit)
     - 1.07
     - 1.11 (0.85 to 1.65)
     - 0.68
     - 0.57 (0.46 to 0.81)
   * - placement, correlated
     - 1.00
     - 1.04 (0.79 to 1.54)
     - 0.81
     - 0.65 (0.51 to 0.92)

On clock nets the global route estimate moves from 1.24 to 1.01 in capacitance and from 1.24 to 1.12 in resistance.
The spread stays wide on small nets, whose estimate is dominated by the pin stubs.

Timing gap
----------

``make rc-gap`` times the same netlist on the extraction and on both estimates, with the flow's values (the kit's, with the clock as M5) and with the
correlated ones, both corners in one session as ``read_both_corners`` loads them and the constraints as after the tree. The
shift is the mean slack difference from the extraction over the endpoints that the extraction puts within 30 ps of a
miss. Missed and invented endpoints are those under the 10 ps hold margin at FF in the extraction and not in the
estimate, and the reverse.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - SS setup WNS
     - SS setup TNS
     - SS setup shift
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
     - FF hold shift
     - FF hold < 10 ps
     - Missed (by > 5 ps)
     - Invented (by > 5 ps)
   * - extraction
     - +2.5
     - 0
     - 0
     - -20.1
     - +187.6
     - -18.7
     - 0
     - 222
     - 0
     - 0
   * - global route, flow (kit)
     - -9.4
     - -86.8
     - -20.3
     - +20.5
     - +176.7
     - +4.3
     - +0.8
     - 61
     - 184 (63)
     - 23 (3)
   * - global route, correlated
     - +13.4
     - 0
     - +4.5
     - +17.9
     - +185.1
     - +2.7
     - -0.2
     - 231
     - 142 (45)
     - 151 (42)
   * - placement, flow (kit)
     - +1.0
     - 0
     - +5.7
     - +27.5
     - +167.4
     - +9.6
     - +0.5
     - 2
     - 220 (81)
     - 0
   * - placement, correlated
     - -5.4
     - -5.4
     - +9.1
     - +27.0
     - +158.0
     - -5.2
     - +0.2
     - 183
     - 197 (74)
     - 158 (97)

At global route the correlated values remove the 20 ps setup pessimism and raise the count of hold endpoints under the
margin from 61 to 231 against 222 in the extraction. The two sets still agree only in part: 80 of the 222 are found,
and 45 are missed by more than 5 ps. Of those, 29 are write-data pins of table SRAM 3
(``u_modem_table.u_sram.g_sram[3].u_sram/wd_in``). On the worst of its paths (``wd_in[35]``, -18.7 ps extracted,
+8.8 ps estimated, from ``report_checks`` on both) the launch clock through the egress gated branch arrives 21 ps
later in the estimate than in the extraction and the data 9 ps later, while the capture clock arrives 4 ps later.
Most of the clock trunk nets on that path, on M4 and M5, extract at 0.08 to 0.12 fF/um against layer means of 0.15
to 0.17 (``net7948``, 73 um, 7.8 fF extracted and 11.2 fF estimated). The worst SS hold endpoint, a scan input fed
straight from its port (``u_fetch.g_ctx[6].win_mid_q[9]/SI`` from ``scan_in[7]``), is at least 38 ps better in every
estimate, and its port net, 140 um on M2 and M3 at the west edge, extracts at 11.8 fF against 21.4 fF estimated.
Both cases are long wires that extract well under their layer's mean, which points to few neighbours. No value per
layer reaches them, so they stay with the ECO. The placement estimate now finds nearly as many hold endpoints as the extraction (183), but
mostly different ones. Its one clock wire value serves both the M4 and M5 trunks and the M2 and M3 leaves.

``make rc-layers`` took 2 min 11 s (routed wires 14 s, unit passes 1 min 45 s, fit 19 s) and ``make rc-gap`` 4 min
58 s, three OpenROAD sessions of 4 threads, of which the one on the extraction peaked at 2.4 GB resident.

Decision
--------

The flow keeps the kit's values. With the correlated ones, repair at global route would see setup 11 ps better than
the extraction (+13.4 against +2.5 ps) and so leave the routed block short of setup, and of the 222 hold endpoints
that the extraction puts under the margin it would find 80 and invent 151. Hold buffers at global route would then
rise by about the invented endpoints, while the ECO would still repair the 142 that the estimate misses. The
placement estimate with the correlated values invents 158 endpoints by more than 5 ps, which the tree's repair
would buffer. The ECO's class therefore stays above its aim of 100 buffers, with the two long-wire cases above as
its cause.

Not checked
-----------

The flow was not run with the correlated values, so their effect on the tree (built on the clock wire value), on
``repair_design``'s buffering and on the ECO's hold buffers is not known. The values were fitted and judged on the
same database, with no second design state to test them on. Global placement and placement still source the kit's
``setRC.tcl`` directly. Only ``func`` was compared, not ``shift``. Why 64% of the clock wire lies below M4 was not
examined.

Record run of 96566bc
---------------------

``make rc-gap`` on the record run's own databases (its global route, its detailed route and the ECO's extraction of
it), with the correlated values fitted on release 1.0 and never fitted on this run:

.. code-block:: text

   parasitics                SS WNS  SS TNS  shift  FF hold WNS  shift  < margin  missed  by 5 ps  invented  by 5 ps
   extracted                    1.3     0.0   +0.0         -3.7   +0.0       195       0        0         0        0
   global_routing_platform     -5.9   -20.1  -15.8          6.9   +1.2        12     188      118         5        2
   global_routing_flow          9.0     0.0   +8.8          2.7   +0.0       131     147       73        83       31
   placement_platform           0.4     0.0   +8.7         10.1   +0.8         0     195      132         0        0
   placement_flow              -4.3    -4.3  +12.0          4.2   +0.5        51     184      133        40       27

The flow's global route estimate leaves 12 hold endpoints under the margin after its own repair; the extraction of
the routed block puts 195 there, 188 of them missed by the estimate and 118 by more than 5 ps, for which the ECO
added 175 buffers. The mean shift of FF hold slack is only +1.2 ps, so the gap is a scatter of single endpoints, not
a bias that one correction removes; the correlated values find 131 of the 195 and invent 83, as on release 1.0. The
class stays above its aim with this cause. At this point only one remedy (a layer-by-layer correlation) had been tried
for it; the two below followed.

Hold repair on both estimates
-----------------------------

A second remedy for the ECO's class, judged on the record run of 96566bc: global route's repair, after its hold
repair on the kit's values, sourced the correlated values, estimated again, repaired hold in both modes with the
same 10 ps margin, and went back to the kit's values before legalizing:

.. code-block:: tcl

   source $::env(FLOW_HOME_DIR)/rc_layers.tcl
   estimate_parasitics -global_routing
   repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
   set_case_analysis 1 [get_ports scan_en]
   repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
   set_case_analysis 0 [get_ports scan_en]
   set_backend_rc
   estimate_parasitics -global_routing

It ran from the record run's power recovery database through global route, detailed route and both ECO rounds
(working build, 8 threads, 01:56 to 02:43 on 2026-12-22), and was not signed off. Hold buffers by stage against the
record run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Record run
     - Both estimates
   * - global route
     - 111
     - 222
   * - ECO, first round
     - 175
     - 123
   * - ECO, second round
     - 0
     - 0
   * - all
     - 1,635
     - 1,694

The worst FF hold on the extraction before the ECO was -0.1 ps against -3.7, and on the flow's extraction after the
second round the worst SS setup was +6.0 ps against +8.4 and the worst FF hold +6.9 ps against +7.0. The ECO class fell by 52 buffers and stays above its aim
of 100, while global route added 111 and the total rose by 59, so the flow does not take it.

Clock nets routed first
-----------------------

The third remedy for the ECO's class, judged at global route on the record run of 96566bc and not carried into the
flow. ``scripts/clock_first_gap.sh``, given the record run's flow build folder, made the figures of this section: the
timing sets at ``NUM_THREADS=3`` (04:17 to 04:31 on 2026-12-22, beside the release run's 8 threads), the path split
(``scripts/hold_gap_paths.tcl`` and ``scripts/hold_gap_paths.py``) at 4 threads, 04:31 to 04:35, with the commands
of the script's last step, which was added after the timing sets had run.

Cause. On the 196 FF hold paths that the extraction of the routed block puts under the 10 ps margin, the global
route estimate of the same netlist is 7.1 ps optimistic on average (standard deviation 4.2 ps). Split along each
path, estimate minus extraction:

.. code-block:: text

                                      pairs    mean     sd     min     max
   all pairs (196 pairs)
     slack                              196   +7.05   4.15    -0.0   +16.8
     launch clock                       194  +32.71   2.81   +24.8   +39.0
     data path                          194   +2.08   3.41    -1.7   +16.5
     required (capture side)            196  +27.68   3.29   +19.5   +42.7
   SRAM input (44 pairs)
     slack                               44  +11.39   4.26    +2.6   +16.7
     data path                           44   +6.91   3.40    -0.3   +16.5
   scan input (58 pairs)
     slack                               58   +5.36   4.11    -0.0   +16.8
     data path                           58   +0.80   2.11    -1.7    +6.4
   logic (92 pairs)
     slack                               92   +6.12   2.32    +0.5   +13.0
     launch clock                        92  +33.95   1.51   +31.0   +39.0
     data path                           92   +0.58   1.30    -1.1    +5.9
     required (capture side)             92  +28.41   2.37   +24.7   +35.8

The estimate puts the whole clock about 30 ps late at FF, which moves launch and capture together. On these paths
it puts the launch clock about 5 ps later than the capture side, while the data path of the logic paths is within
0.6 ps on average: the hold endpoints that the estimate misses are those where its clock arrivals at the two
registers are wrong in opposite directions. The SRAM inputs add a data path error of 6.9 ps. The clock tree is fixed
once it is built, so its nets can be routed before the repair that needs their delays.

Method. ``scripts/clock_first_route.tcl`` finds the clock nets from the ``clk`` port through buffers, inverters and
clock gates (2,007 nets, of which 2 have no load and no parasitics and are left out), destroys every other signal
net in its session, and routes the clock nets in detail alone on the global route database (683 s at 3 threads,
0 markers), then extracts them. ``scripts/spef_merge.py`` puts their parasitics into the global route estimate of
every other net, written by ``estimate_parasitics -global_routing -spef_file``, and ``scripts/clock_first_timing.tcl``
times each set. The estimate is read back from its SPEF, so its row differs from the ``make rc-gap`` row above (its
own session reads SS setup -5.9 ps; the SPEF read back reads +5.6 ps). As a bound, the clock nets of the routed
block's own extraction were put into the estimate in the same way.

.. code-block:: text

   parasitics                    SS WNS   SS TNS  FF hold  <margin  found  missed  by 5 ps  invented  by 5 ps
   extracted                        1.3      0.0     -3.7      195    195       0        0         0        0
   estimate                         5.6      0.0      6.7       35     15     180      106        20        4
   clock_routed_first             -20.9   -598.0      2.4      100     69     126       74        31        9
   clock_from_routed_block         -7.2    -71.6      3.6      108    105      90       33         3        0

Result. With the clock routed first, global route would find 69 of the extraction's 195 hold endpoints under the
margin (15 with the estimate), invent 31 and still miss 126, 74 of them by more than 5 ps. At the record run's ratio
of ECO buffers to missed endpoints (175 to 188) that leaves about 117 buffers for the ECO, above the aim of 100; this
is an estimate, not a routed run. The clock routed alone also extracts without the signal wires beside it, and global
route would then read setup at SS 22 ps worse than the extraction (-20.9 against +1.3 ps, TNS -598 ps), which its
setup repair would pay for. Even the clock nets of the finished layout, with their neighbours, find only 105 of the
195: the rest lies in the signal nets' estimate and in coupling that only the routed neighbours give.

Decision. Not taken into the flow, and not routed. Three remedies were tried for this class (the layer correlation,
hold repair on both estimates, the clock routed first), and the ECO's class stays above its aim of 100 buffers: the
best routed figure is 116 (run 2), the record run's is 175.

The remedy's scripts were seen to fail once on a bad input: the first run listed the 2 clock nets without a load,
which have no parasitics, and ``scripts/spef_merge.py`` stopped with "2 listed nets are not in clock_first.spef".
