Integration notes
=================

These notes are for the chip integration team that places Lulo-SCE as a flat
hard macro. The ports, registers and their behaviour are in
:doc:`interface`; the floorplan, grid, clocking and timing plan in
:doc:`spec`. Figures that come from a run name it; ``README.md`` says which
runs are signed off.

Hand-off views
--------------

``make handoff`` builds the block from the checkout and writes into
``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lulo_sce.gds``
     - the block's layout, with the standard cells merged; the ten SRAM
       macros are empty cells of the kit's abstract names
   * - ``lulo_sce.lef``
     - abstract: outline, pins, and each layer's real shapes as obstructions
   * - ``lulo_sce.v``, ``lulo_sce_pg.v``
     - final netlist, without and with supply connections
   * - ``lulo_sce.spef``
     - extracted parasitics of the final block (the kit has one rule set)
   * - ``lulo_sce.sdc``
     - the functional constraints as resolved on the routed block
   * - ``lulo_sce_slow.lib``, ``lulo_sce_fast.lib``
     - timing models at SS and FF, each written in a session that loads
       only its own corner, without the input driving cells and with no
       source latency
   * - ``lulo_sce_vt.txt``
     - cells and share per Vt of the final block

Outline, pins and layers
------------------------

The die is 199.746 x 143.91 um. Input streams (``luma_*``, ``tile_*``) are on
the west edge, the result and descriptor streams (``res_*``, ``desc_*``) on
the east edge, APB and ``irq`` on the south edge, and ``clk``, the resets,
``test_mode`` and the scan ports on the north edge. Pins on the west and east
edges are on M4, pins on the north and south edges on M5.

The block routes signals on M2 to M7. Its supply pins are the M9 straps of
``VDD`` and ``VSS``; M8 carries its upper straps too. M7 keeps bands of 100
tracks (6.4 um) every 300 tracks (19.2 um) across the full height free of
every block shape, for chip routes across the block; the abstract LEF leaves
those bands open. M8 and M9 are free away from the block's straps.

Clocks and port timing
----------------------

``clk`` runs at 1.06 GHz (943 ps) and ``pclk`` at 100 MHz. The two are
asynchronous; every crossing is synchronized inside the block. The stream
port budgets (380 ps in, 420 ps out) count from the mean clock arrival at the
block's registers, so the chip's clock tree should deliver ``clk`` to the
block's pin balanced with the registers outside that talk to the streams.
The timing models carry the block's own insertion delay in their arcs.

Resets
------

``rst_n`` and ``presetn`` are active low and synchronized inside the block for
both assertion and release; they need no relation to their clocks, but each
must stay low for at least 4 cycles of ``pclk`` so that both domains see it.
The block's behaviour across resets is in :doc:`interface`.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, six on
``clk`` and two on ``pclk``, stitched by location. In shift, ``scan_en`` and
``test_mode`` are 1 and both clocks run at up to 100 MHz; ``test_mode`` also
passes the reset pins straight into both domains. In functional use both are
0. Every scan flip-flop passes its data on through its inverting output, so
``scan_out`` shows ``scan_in`` inverted on a chain of odd length. The flow
writes each chain's clock, length and inversion to ``scan_chains.txt`` beside
the final database.
