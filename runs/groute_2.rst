Global route 2: the tree with chains along its leaves
=====================================================

``make groute`` with 8 threads on the database of clock tree 2 (``runs/cts_2.rst``): routing layers M2 to M7, 25%
of each layer's capacity held back, a first global route, repair of slew, setup and hold (``func``, then ``shift``)
on routed parasitics with the changed nets routed again, and a fresh route of the repaired netlist whose congestion
report is the stage's figure.

.. code-block:: text

   STAGE groute_initial slow setup_wns -44.8 setup_tns -6354.2 hold_wns 0.0 hold_tns 0.0
   STAGE groute_initial fast setup_wns 0.0 setup_tns 0.0 hold_wns -18.4 hold_tns -119.7
   [INFO RSZ-0051] Resized 526 instances: 109 up, 0 up match, 0 down, 417 VT
   [INFO RSZ-0032] Inserted 289 hold buffers.
   Total          6173543        890535           14.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 678874 um
   STAGE groute slow setup_wns -14.1 setup_tns -190.8 hold_wns 0.0 hold_tns 0.0
   STAGE groute slow worst_setup -14.1 worst_hold 24.7
   STAGE groute fast worst_setup 170.7 worst_hold 6.1
   STAGE groute cells 92372 slvt_pct 3.9 cell_area_um2 13452
   CLOCK SS port_registers 278 worst_offset_ps 29.4 outside_limit 0 limit_ps 48.8
   CLOCK TT clock_pin_slew_max_ps 54.7 at start_freq[10]$_DFF_P_/CLK
   CLOCK FF port_registers 278 worst_offset_ps 26.6 outside_limit 0 limit_ps 48.8

No layer overflows; M2 and M3 carry the most (31% of their held-back capacity). The worst setup paths are products
in the carrier and timing loops (``u_carrier.prod_is_high_q``, ``u_timing_loop.late_i_q``) and the gain output
register, 7 to 14 ps short at SS. Hold is met in ``func`` at SS and FF. The clock pin slew at the typical corner,
54.7 ps on estimated wires, is within 5 ps of the 60 ps limit. With no overflow and setup within the stage's bound
of -60 ps, detailed routing started from this database.

The congestion map ``groute_congestion.png`` shows the busiest places in the strip south of the table group and
where the west pins enter between the two staging SRAM pairs; nothing overflows there.

The stage took 17 minutes.
