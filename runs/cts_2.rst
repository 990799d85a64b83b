Clock tree 2: scan chains stitched on the tree
==============================================

Placement 3 is placement 2 made again from the same commit's stages (commit 3acdd0e scripts up to placement, RTL as
at 754c5b0, 8 threads): it gave the same figures, WNS -11.0 ps and TNS -19.4 ps at SS. The clock tree scripts then
ran twice on it, 8 threads each time.

First try: chains stitched before the tree
------------------------------------------

The sixteen chains were stitched by location on the placed database and the tree was built on the stitched one.
Hold repair after the tree then inserted nearly one buffer per flip-flop:

.. code-block:: text

   STAGE tree fast setup_wns 0.0 setup_tns 0.0 hold_wns -54.3 hold_tns -38223.4
   [INFO RSZ-0046] Found 9019 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12991 hold buffers.
   STAGE cts cells 99853 slvt_pct 3.3 cell_area_um2 13991
   STAGE cts fast setup_wns 0.0 setup_tns 0.0 hold_wns -23.6 hold_tns -330.9

The worst hold path before repair shows the cause: a chain link from ``u_modem_table.skid_q[57]`` to
``u_equalizer.g_ctx[0].taps[73]``, two flip-flops a few microns apart, whose clocks come from two different gated
branches. At FF the launch clock arrives at 229 ps and the capture clock at 311 ps. Registers spread over 116 ps at
SS (72 ps at FF) across the gated branches, and a chain that follows location alone crosses from one leaf net to
another at almost every link, so most of the 13,315 links met the whole spread with only a clock-to-output delay
against it. The same tree had also hung three late port registers of a small gated branch
(``u_egress.lasts_sent_q``) on buffers of their own, which can only delay them, and took them from +26 ps to +51 ps
off the mean, past the 48.8 ps limit.

Second try: chains stitched along the tree's leaves
---------------------------------------------------

Two changes to the scripts: the chains are stitched after the tree is built, and inside each chain's band the
flip-flops of one leaf clock net follow each other (ordered by where the location path first meets the leaf), so that
a chain changes leaf net about once per leaf (100 to 235 leaf nets per chain); and a late port register inside a
gated branch is left where it is.

.. code-block:: text

   scan stitch: 13315 flops in 16 chains, 59218 um manhattan, 16 tie cells removed, 0 buffers added
   STAGE tree fast setup_wns 0.0 setup_tns 0.0 hold_wns -52.3 hold_tns -18714.7
   [INFO RSZ-0046] Found 2804 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5044 hold buffers.
   STAGE cts slow setup_wns -8.0 setup_tns -8.0 hold_wns 0.0 hold_tns 0.0
   STAGE cts slow worst_setup -8.0 worst_hold 18.1
   STAGE cts fast setup_wns 0.0 setup_tns 0.0 hold_wns 0.0 hold_tns 0.0
   STAGE cts fast worst_setup 173.6 worst_hold 8.3
   STAGE cts cells 91924 slvt_pct 3.6 cell_area_um2 13413
   CLOCK SS insertion_mean_ps 430.3 insertion_min_ps 377.3 insertion_max_ps 493.4
   CLOCK SS port_registers 278 worst_offset_ps 24.0 outside_limit 0 limit_ps 48.8
   CLOCK TT clock_pin_slew_max_ps 40.1 at start_freq[10]$_DFF_P_/CLK
   CLOCK FF port_registers 278 worst_offset_ps 21.3 outside_limit 0 limit_ps 48.8

Hold buffers fell from 12,991 to 5,044 and the cells from 99,853 to 91,924. The chains are 59 mm long in Manhattan
distance against 26 mm before. Hold is met in ``func`` at both corners; the worst setup path, 8 ps short at SS,
runs from ``e_ready`` into the enable of the report head's clock gate (``u_egress.u_rpt_head_gate``), whose clock
leads the registers by 104 ps.

Still open here: the register spread itself (116 ps at SS), which costs the remaining hold buffers, is not reduced.
The eight SRAM clock pins lie within 9 ps of the register mean at SS and within 35 ps at FF.

The tree took 19 minutes and the repair 7.
