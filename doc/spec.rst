Lulo-SCE specification
======================

(Sections on units, pipeline, memories, floorplan and clocking follow in this
file. The internal interfaces below are fixed first because two groups of
units are written against them.)

Internal interfaces
-------------------

The core is split into the control units (``sce_apb_regs``,
``sce_config_sync``, ``sce_change_detect``, ``sce_scheduler``) and the
compute engine ``sce_compute``, which holds ``sce_tile_buffers``,
``sce_sequencer``, ``sce_mac_array``, ``sce_requant`` and
``sce_result_port``. Every signal below is on ``clk``. ``rst_n`` inside the
core is the synchronized core reset, active low, and every register that has a
reset uses it synchronously.

Configuration, from ``sce_config_sync``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``frame_start``
     - One-cycle pulse that starts a frame. Every ``cfg_*`` value is valid in this cycle and stays constant until the next ``frame_start``
   * - ``cfg_columns[6:0]``, ``cfg_rows[6:0]``
     - Frame size in tiles, 1 to 120 and 1 to 68
   * - ``cfg_threshold[15:0]``
     - SAD threshold
   * - ``cfg_shift[17:0]``
     - Shift of layer ``l`` in ``[6l+5:6l]``
   * - ``cfg_bias[767:0]``
     - Bias of layer ``l``, channel ``c`` in ``[32(8l+c)+31 : 32(8l+c)]``
   * - ``cfg_scale[383:0]``
     - Scale of layer ``l``, channel ``c`` in ``[16(8l+c)+15 : 16(8l+c)]``
   * - ``weight_write``, ``weight_addr[5:0]``, ``weight_data[255:0]``
     - One-cycle write of a weight word. Raised only while no frame runs
   * - ``frame_done`` (input, from ``sce_scheduler``)
     - One-cycle pulse when the frame has ended
   * - ``luma_error`` (input, from ``sce_change_detect``)
     - One-cycle pulse for each short or long luma window
   * - ``tile_error`` (input, from ``sce_compute``)
     - One-cycle pulse for each short or long tile window

Change detector to scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``mask_write``, ``mask_write_addr[7:0]``, ``mask_write_data[31:0]``
     - Write of one whole mask word. It has priority over the scheduler's read of the mask macro in the same cycle
   * - ``tiles_detected[13:0]``
     - Number of tiles of this frame whose mask bits are in the macro. Cleared by ``frame_start``, and equal to ``columns * rows`` once the detector has taken every tile

Scheduler and compute engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``tile_issue``, ``tile_issue_index[12:0]``, ``tile_issue_row[6:0]``, ``tile_issue_col[6:0]``
     - One-cycle pulse when the scheduler issues a descriptor (moves it into the descriptor port register). The compute engine queues these, at most two, and expects one window for each, in order
   * - ``buffer_release`` (from ``sce_compute``)
     - One-cycle pulse when an input buffer is free again, after layer 1 of its tile has read it. The scheduler starts a frame with two credits, spends one for each issue and gets one back for each release
   * - ``tile_retired`` (from ``sce_compute``)
     - One-cycle pulse when the last beat of a result tile has transferred

``sce_compute`` ports
~~~~~~~~~~~~~~~~~~~~~

``clk``, ``rst_n``, ``scan_en`` (test enable of its clock gates), the tile
and result stream ports of the top (``tile_*``, ``res_*``, each with its
register slice inside), ``frame_start``, ``cfg_columns``, ``cfg_rows``,
``cfg_shift``, ``cfg_bias``, ``cfg_scale``, the weight write,
``tile_issue`` with its index, row and column, and the outputs
``buffer_release``, ``tile_retired`` and ``tile_error``.

The scheduler ends the frame (``frame_done``) once ``tiles_detected`` equals
``columns * rows``, it has scanned every tile, every descriptor has left its
port, and every issued tile has retired.
