Integration notes
=================

The block is hardened flat as ``ubr`` and is placed in the chip as one macro. These notes give what chip
integration needs beyond the interface document. Figures that come from a run name it in ``runs/``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Layout of the block, standard cells as instances, the SRAM macros as the kit's abstracts.
   * - LEF
     - Abstract of the block: outline, pins on M4 and M5, supply straps on M7, obstructions on M1 to M7.
   * - Liberty
     - Timing views at SS and FF, each written in a session with one corner loaded, from constraints without a
       driving cell on the clock.
   * - netlist
     - The final Verilog netlist, with sixteen scan chains from ``scan_in`` to ``scan_out``; each chain visits the
       flip-flops of one clock leaf in a row, so the chip must not reorder them without the block's clock tree.
   * - SPEF
     - Parasitics of the final layout at SS and FF. The kit has one set of extraction rules, so both files hold the
       same extraction.
   * - SDC
     - ``constraints/ubr_func.sdc`` and ``constraints/ubr_shift.sdc``.

The Makefile builds each view under ``build/flow/views/``. SRAM figures rest on the kit's typical-only SRAM views
and are estimates.

Timing
------

The block holds no hardened block of its own: it is one flat netlist with eight SRAM macros. Its flat timing, which
the sign-off command reads on the final layout in each mode and at each corner, is therefore the timing of this
level, and the Liberty views serve only the chip's timing.

Clock and reset
---------------

``clk`` enters on the south edge and is the only clock. The block's port registers are clocked within 5% of the
period of the mean clock arrival of all its registers, and the port budgets of the constraints count from that mean
arrival. The chip must deliver ``clk`` to the pin with the latency that its own tree assumes for the mean arrival
plus the block's insertion delay, which the Liberty views include. ``rst_n`` is synchronous and is registered at
the west edge. ``scan_en`` is held at 0 in functional mode and at 1 in shift mode, and is not timed as data in
either mode.

Ports
-----

The west inputs are budgeted at 440 ps and ``e_ready`` at 490 ps of the 976.5625 ps period outside the block, the
outputs at 390 ps. In shift mode every input has 45% and every output 40% of the 10 ns period. Each port is
characterized with a BUFx2 driver and a 5 fF load.

The decoder's ``e_ready`` must never wait for a valid. The top module asserts this rule (interface document,
Transfers), and chip simulations should keep that assertion enabled.

Power
-----

The block's supply pins are its M7 straps. M8 and M9 are left to the chip's grid. The chip is assumed to cross the
M7 straps with M8 straps at a pitch of 24 um for each rail (VDD at 6 um plus multiples of 24 um from the block's
lower edge, VSS at 18 um plus multiples of 24 um), and the static IR drop of the block is analyzed with sources at those
crossings, counting 3 mW per staging SRAM and 2 mW per table SRAM, to a limit of 3% per rail. The limit is the
block's share: the chip's own drop adds to it.

Routing
-------

Signal routing uses M1 to M7. M5 to M7 run over the SRAMs. The chip must keep its own signals off M1 to M7 over
the block.
