Port buffers at their pins
==========================

Sign-off 7 met setup by 0.2 ps, on paths from the ``e_ready`` port into the gates of the east output queues
(``runs/stall.rst``, sign-off 7). The cause is where the port's own buffer stood: global placement had pulled
``input1`` 123 um west of the pin, towards its loads, so the driving cell of the constraints (a BUFx2) drove the
block's whole port wire (30.4 fF, 129 ps). A probe of sign-off 7's placed database found 72 of its 184 ports with
their buffer more than 20 um from the pin: the buffers of ``e_ready``, ``e_sym_valid`` and ``e_rpt_valid`` farthest
(125, 117 and 122 um), then west data inputs up to 76 um. A resizer cannot shorten such a wire,
and the ECO stopped on ``RSZ-0062`` at these gates in both rounds.

Change
------

Detailed placement now first sets the buffer of every port, the clock port aside, at its pin, inside the core, and
legalizes it with the rest (``flow/place.tcl``). A long wire between a port buffer and its loads is then the block's
own, driven by the port buffer, and the driver outside the block sees only the stub to the buffer, as a chip
integrator would expect. The synthesis, scan, floorplan and global placement are unchanged.

The run
-------

The run started from sign-off 7's global placement (commit 65ce3b1, the same database bit for bit, since the stages
before it are unchanged) with the change, at 8 threads, through the clock tree, its repair and global route. The
placement log reads ``port buffers set at their pins: 166, the farthest 123.5 um away``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 7
     - Port buffers at their pins
   * - setup after the tree, before its repair (ps, SS)
     - -107.0
     - -94.8
   * - setup after the setup repair of the tree stage (ps, SS)
     - -37.2
     - 0.0
   * - setup after the tree stage (ps, SS)
     - -33.5
     - -1.2
   * - hold buffers of the tree stage
     - 3,582
     - 3,574
   * - setup at global route (ps, SS), TNS (ps)
     - -32.2, -291.8
     - -9.4, -86.8
   * - hold at global route (ps, FF / SS)
     - +7.0 / +21.4
     - +4.3 / +20.5
   * - overflow at global route
     - 0
     - 0
   * - cells after global route
     - 91,637
     - 91,665
   * - global route wire (um)
     - 691,370
     - 690,621

The worst endpoints at global route are now inside the datapath, none at a port:

.. code-block:: text

   u_timing_loop.late_i_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1407.3 1416.7   -9.4 (VIOLATED)
   u_timing_loop.late_q_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1408.8 1414.0   -5.2 (VIOLATED)
   u_timing_loop.prop_q[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1421.2 1426.2   -5.0 (VIOLATED)
   u_equalizer.prod_iq_q[1][18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1409.6 1414.5   -5.0 (VIOLATED)

In sign-off 6 detailed route and the ECO took setup from -26.9 ps at global route to +7.6 ps at sign-off, and in
sign-off 7 from -32.2 to +0.2, so this change is expected to end with more margin than either; that has not been
measured. The run was not taken to detailed route: a second ``make`` started in the same build folder before the
first had finished its global route clock reports truncated the global route log after the figures above were read,
and both were stopped.

Open
----

No routed database or sign-off run with this change exists. Its figures will differ from the record of sign-off 7
(``runs/signoff.csv``); the record check allows 2% of the period (19.5 ps) on a slack, so a final setup slack above
about +19.7 ps would need the record renewed before a release run can compare with it.
