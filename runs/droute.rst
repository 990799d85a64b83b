Detailed route 1 and 2
======================

Both ran ``make droute`` with 8 threads on the database of global route 2 (``runs/groute_2.rst``), signal routing on
M2 to M7 along the global route's guides.

Detailed route 1: routing again the nets with markers
-----------------------------------------------------

The router converged in three iterations from 20,805 violations to 9, then stayed at two until its 64th iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20805.
   [INFO DRT-0199]   Number of violations = 2135.
   [INFO DRT-0199]   Number of violations = 1031.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 2.
   violation type: Metal Spacing
           srcs: inst:u_staging.u_sram.g_sram\[0\].u_sram net:u_staging.rd\[64\]
           bbox = (17.7760, 62.4000) - (17.8000, 62.4480) on Layer M4
   violation type: Metal Spacing
           srcs: inst:u_staging.u_sram.g_sram\[2\].u_sram net:u_staging.rd\[192\]
           bbox = (17.7760, 181.4400) - (17.8000, 181.4880) on Layer M4

The script then removed the wires of the two nets and routed again. That round took 20 minutes and ended its
iterations with four violations instead of two, so the run was stopped before its second round and the round was
taken out of the script.

Diagnosis: the staging SRAMs stand in two abutting pairs (``g_sram[0]`` under ``g_sram[1]``, ``g_sram[2]`` under
``g_sram[3]``). Bit 0 of the upper SRAM's read data (``rd[64]``, ``rd[192]``) has its pin at the bottom corner of
the macro, and the wire that reaches it lies within M4 spacing of the lower SRAM's top edge, at exactly the line
where the two macros meet (y = 62.400 and 181.440). Both markers are of this one kind. The remedy is a gap of at
least one M4 spacing between the macros of each pair in the floorplan; it needs the whole flow again and is not in
this run.

Detailed route 2: the markers left for sign-off
-----------------------------------------------

The same routing without the extra round, writing the routed database whatever the marker count, so that the
sign-off command's routing check judges it:

.. code-block:: text

   STAGE droute drc_markers 2
   Total wire length = 518178 um.
   Total wire length on LAYER M2 = 150078 um.
   Total wire length on LAYER M3 = 243061 um.
   Total wire length on LAYER M4 = 72915 um.
   Total wire length on LAYER M5 = 33395 um.
   Total wire length on LAYER M6 = 17247 um.
   Total wire length on LAYER M7 = 1480 um.
   Total number of vias = 926167.

The same two markers remain. The stage took 41 minutes at 16.5 GB of peak memory.
