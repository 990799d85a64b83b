ECO 1: timing repair on the routed database
===========================================

``make eco`` with 8 threads on the database of detailed route 2 (``runs/droute.rst``). The stage extracts the routed
wires in a session of its own (``flow/eco_extract.tcl``), reads that SPEF for the slow and the fast corner, and
repairs setup and hold in ``func`` and hold in ``shift`` with 5 ps margins. The nets whose pins changed, or whose
cells moved or changed, lose their wires, and the router routes them again with the rest kept.

.. code-block:: text

   STAGE eco_before slow setup_wns -14.4 setup_tns -14.4 hold_wns -14.0 hold_tns -14.0
   STAGE eco_before fast setup_wns 0.0 setup_tns 0.0 hold_wns -7.2 hold_tns -7.2
   ECO before: setup -14.4 ps, hold -14.0 ps (func), 9.9 ps (shift)
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 21 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   ECO: 71 nets touched, 18 wires removed
   STAGE eco drc_markers 2
   STAGE eco slow worst_setup 5.2 worst_hold 20.9
   STAGE eco fast worst_setup 188.8 worst_hold 5.1
   STAGE eco cells 92397 slvt_pct 3.9 cell_area_um2 13454

On extracted parasitics the routed block missed setup at one endpoint by 14.4 ps and hold at one endpoint by
14.0 ps (SS) and 7.2 ps (FF), against a worst setup slack of -14.1 ps and a TNS of -190.8 ps on the estimates of
global route 2. One cell swapped to a faster threshold and 25 hold buffers mended both. The figures after the
repair use placement estimates for the 71 rerouted nets, so they are indicative only.

The router kept the two markers at the abutting staging SRAMs and added none. It spent most of the stage's 33
minutes iterating on those two markers (64 iterations), since its first passes cleared everything else.

After fill, the project's own timing of the final database on a fresh extraction (``make views``, one corner a
session) read:

.. code-block:: text

   STAGE final_SS default worst_setup 5.2 worst_hold 9.7
   STAGE final_FF default worst_setup 189.0 worst_hold -3.3

The FF hold miss of 3.3 ps is on one scan input (``u_fetch.g_ctx[1].win_new_q[10]/SI``) in ``func``. The sign-off
command's own timing of the same database found no negative slack (``runs/signoff_1.rst``); the two differ in how
they read the layout, and the command's figure is the one that counts. The next ECO should take a hold margin of
10 ps rather than 5.
