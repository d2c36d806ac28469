Integration notes
=================

These notes are for the chip integration team that places Lulo-SCE as a flat
hard macro. The ports, registers and their behaviour are in
:doc:`interface`; the floorplan, grid, clocking and timing plan in
:doc:`spec`. Figures that come from a run name it; ``README.md`` says which
runs are signed off.

Hand-off views
--------------

``make handoff`` builds the block from the checkout, or takes the flow's
results as they stand when its stamps are current, and writes into
``build/handoff``. ``HANDOFF_STEM`` names the database (``6_final`` by
default, or the best routed one). Each view is written in an OpenROAD session
of its own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lulo_sce.gds``
     - the block's layout, with the standard cells merged; the ten SRAM
       macros are empty cells of the kit's abstract names
   * - ``lulo_sce.lef``
     - abstract: outline, pins, obstructions over all of M1 to M6 and over
       M7 between the reserved bands, and the real shapes on M8 and M9
   * - ``lulo_sce.v``, ``lulo_sce_pg.v``
     - final netlist without physical cells and supplies, and with both
   * - ``lulo_sce.spef``
     - extracted parasitics of the final block (the kit has one rule set)
   * - ``lulo_sce_func.sdc``, ``lulo_sce_shift.sdc``
     - the constraints of each mode, resolved on the routed block (port
       delays refer to the register nearest the mean clock arrival)
   * - ``lulo_sce_slow.lib``, ``lulo_sce_fast.lib``
     - timing models at SS and FF, each written in a session that loads
       only its own corner, from the functional constraints without any
       ``set_driving_cell``
   * - ``lulo_sce_ports_slow.txt``, ``lulo_sce_ports_fast.txt``
     - the block's own clock-to-output (latest and earliest) at every stream
       output and setup and hold at every stream input, with and without
       the 5% OCV, for a 10 fF load and no clock uncertainty
   * - ``lulo_sce_vt.txt``
     - cells and share per Vt of the final netlist, TT leakage before and
       after each recovery step, and the final timing of both modes

The target then checks the views. ``scripts/m7_bands`` holds the LEF to the
reserved bands (no M7 shape of the LEF inside one) and to the block (every
shape on M1 to M7 covered by an obstruction or a pin of the LEF).
``scripts/liberty_compare`` holds each model to the block's own port timing
at its corner, within 2 ps.

Timing models
-------------

The models come from OpenROAD's ``write_timing_model``, and the integration
team should know what they leave out. On the clean-checkout run of commit
2970765 the setup and hold arcs of every stream input equal the block's own
timing to 0.01 ps, but clock-to-output does not:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Latest clock-to-output, worst model - block
     - +30.5 ps (``desc_data[19]``)
     - +16.2 ps (``desc_data[19]``)
   * - Earliest clock-to-output, worst model - block
     - +268.5 ps (``res_tvalid``)
     - +162.6 ps (``res_tvalid``)
   * - Input setup and hold, worst model - block
     - 0.00 ps
     - 0.00 ps
   * - Block with 5% OCV beyond the model, inputs
     - 33.9 ps (setup, ``luma_tvalid``)
     - 19.0 ps (setup, ``res_tready``)

Each output arc holds one delay, taken from the longest path, so the top's
hold check on a stream output reads it as if the earliest arrival were the
latest. The output pins also carry a capacitance of up to 14 fF, which the
top adds to the load at which it reads the delay table. That accounts for
most of the excess on the descriptor outputs, and without it the table alone
is still up to 10 ps off at 10 fF. The models carry neither OCV nor clock
uncertainty. Until this is mended, hold at
the top on the result, descriptor and ready outputs is taken from
``lulo_sce_ports_fast.txt``, and the top applies its OCV to the block's arcs
with the margins in the table.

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
The timing models carry the block's own insertion delay in their arcs, within
the limits given under Timing models.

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
