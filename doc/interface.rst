Lulo-SCE interface
==================

Lulo-SCE sits between the analytics DMA and the system bus. The DMA streams
current and reference luma into the change detector, answers each fetch
descriptor with one input tile, and takes the result tiles. Software programs
the engine over APB and starts one frame at a time. This page gives
everything that is seen at the ports and registers. The internal design is in
:doc:`spec`.

Ports
-----

All stream ports are AXI4-Stream or valid/ready: a beat transfers on a rising
edge of ``clk`` where valid and ready are both high.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 
     - Core clock, 1.06 GHz (943 ps)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``luma_tvalid``, ``luma_tready``
     - in, out
     - clk
     - Luma stream handshake
   * - ``luma_tdata[127:0]``
     - in
     - clk
     - Eight current pixels in [63:0], the same eight reference pixels in [127:64], pixel ``k`` of each in bits ``[8k+7:8k]``, unsigned
   * - ``luma_tlast``
     - in
     - clk
     - Last beat of a tile (beat 32)
   * - ``tile_tvalid``, ``tile_tready``
     - in, out
     - clk
     - Input tile stream handshake
   * - ``tile_tdata[63:0]``
     - in
     - clk
     - One pixel of 8 channels, channel ``c`` in ``[8c+7:8c]``, signed INT8
   * - ``tile_tlast``
     - in
     - clk
     - Last beat of a tile window (beat 484)
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - clk
     - Result stream handshake
   * - ``res_tdata[63:0]``
     - out
     - clk
     - One output pixel of 8 channels, channel ``c`` in ``[8c+7:8c]``, 0 to 127
   * - ``res_tlast``
     - out
     - clk
     - Last beat of a result tile (beat 256)
   * - ``res_tuser[12:0]``
     - out
     - clk
     - Tile index of the result tile, on every beat
   * - ``desc_valid``, ``desc_ready``
     - out, in
     - clk
     - Fetch descriptor handshake
   * - ``desc_data[31:0]``
     - out
     - clk
     - Tile index in [12:0], tile row in [22:16], tile column in [30:24], other bits 0
   * - ``pclk``
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     - pclk
     - APB requester signals (APB3, no ``pprot`` or ``pstrb``)
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - APB completer signals
   * - ``irq``
     - out
     - pclk
     - Interrupt, active-high level from a register
   * - ``test_mode``
     - in
     - static
     - 1 in scan test: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - static
     - 1 selects scan shift and opens every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clk / pclk
     - Scan chain ends. Chains 0 to 5 are on ``clk``, 6 and 7 on ``pclk``

``luma_tready`` is high only while a frame runs and the detector has tiles
left to take, and ``tile_tready`` only while a window is expected for an issued
descriptor. ``tile_tready`` also stays high after a frame's end until the
``tile_tlast`` of a long last window has been taken. Apart from that, both are
low while the engine is idle.

The tile order is raster order over the frame's tiles. Tile ``i`` of a frame
with ``C`` tile columns lies at tile row ``i / C`` and tile column ``i % C``,
and its pixels are rows ``16 * (i / C)`` to ``16 * (i / C) + 15`` and the
matching columns.

Luma stream
~~~~~~~~~~~

The DMA sends every tile of the frame in tile order, 32 beats a tile: two
beats for each of the 16 pixel rows, left half first. The order of pixels
within a tile does not change the result. A tile window ends at beat 32 or at
the first beat with ``luma_tlast`` high, whichever comes first. A window that
ends early on ``luma_tlast`` counts only the pixels received. After beat 32
without ``luma_tlast``, the following beats are taken and discarded up to and
including the next beat with ``luma_tlast``. Both cases set ``LUMA_ERR``.
On the last tile of a frame the discard belongs to the frame: ``luma_tready``
stays high and ``BUSY`` reads 1 until that ``luma_tlast`` is taken.

The detector sums the absolute differences of the 256 pixel pairs. The tile is
changed when the sum is greater than ``THRESHOLD``.

Fetch descriptors and input tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine issues one descriptor for every tile of the dilated mask: every tile
that is changed or has a changed tile among its eight neighbours. Descriptors
leave in tile order. The DMA answers each descriptor, in order, with the
22x22 window whose origin is 3 pixels above and left of the tile's first pixel:
484 beats in raster order, ``tile_tlast`` on the last, and zero pixels where
the window lies outside the frame. At most two descriptors are outstanding
without their window having been read into the engine. A window ends at beat
484 or at the first beat with ``tile_tlast``. A short window is completed with
zero pixels, and the beats of a long one are taken and discarded up to and
including the next ``tile_tlast``. Both cases set ``TILE_ERR``.

Results
~~~~~~~

Each issued tile returns one 16x16 result tile on the result stream, in
descriptor order, 256 beats in raster order with ``res_tuser`` holding its
tile index. Unchanged tiles that are not in the dilated mask return nothing:
their earlier results in DRAM stand. Result pixel channel ``c`` at frame pixel
``(y, x)`` is the third layer's output (see :doc:`spec`, Arithmetic), computed
as if each layer were applied to the whole frame with zero padding.

Register map
------------

Byte addresses on ``paddr[11:0]``. Accesses use whole 32-bit words, and
``paddr[1:0]`` is ignored. An address not listed reads 0, ignores writes and
completes with ``pslverr`` low. Fields not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Fields and reset value
   * - 0x000
     - ``CTRL``
     - W
     - [0] ``START``: writing 1 starts a frame. Reads 0
   * - 0x004
     - ``STATUS``
     - R, W1C
     - [0] ``BUSY`` (R), [1] ``DONE``, [2] ``ABORT``, [3] ``LUMA_ERR``, [4] ``TILE_ERR`` (W1C). Reset 0
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - [4:1] enables for ``STATUS[4:1]``. Reset 0
   * - 0x00C
     - ``FRAME_SIZE``
     - RW
     - [6:0] tile columns, 1 to 120. [22:16] tile rows, 1 to 68. Reset 120 columns, 68 rows
   * - 0x010
     - ``THRESHOLD``
     - RW
     - [15:0] SAD threshold. Reset 0
   * - 0x014
     - ``SHIFT``
     - RW
     - [5:0] layer 1, [13:8] layer 2, [21:16] layer 3 right shift. Reset 0
   * - 0x040 + 4k
     - ``WEIGHT_DATA[k]``, k = 0 to 7
     - RW
     - Staging of bits ``[32k+31:32k]`` of a weight word. Reset 0
   * - 0x060
     - ``WEIGHT_WRITE``
     - W
     - [5:0] word index. Writing copies the staged 256 bits into that word of the weight memory. Reads the last index written. Reset 0. A write refused while ``BUSY`` is 1 or the core is seen in reset leaves it unchanged
   * - 0x100 + 4(8l + c)
     - ``BIAS[l][c]``
     - RW
     - 32-bit signed bias of layer ``l`` (0 to 2), channel ``c``. Reset 0
   * - 0x180 + 4(4l + k)
     - ``SCALE[l][k]``
     - RW
     - [15:0] scale of channel ``2k``, [31:16] of channel ``2k + 1``, of layer ``l``, unsigned. Reset 0

``irq`` is the registered OR of ``STATUS[4:1] & IRQ_ENABLE[4:1]``.

Weight words
~~~~~~~~~~~~

Word ``18 * l + 9 * g + t`` holds the 32 weights of layer ``l``, output group
``g`` (output channels ``4g`` to ``4g + 3``) and tap ``t = 3 * ky + kx``. The
signed INT8 weight from input channel ``i`` to output channel ``4g + o`` is
byte ``8 * o + i`` of the word, bits ``[64o + 8i + 7 : 64o + 8i]``. Words 54
to 63 may be written and are never read. Weight memory is not cleared by any
reset. Tap (``ky``, ``kx``) multiplies the source pixel at
(``y + ky - 1``, ``x + kx - 1``) of output pixel (``y``, ``x``).

Normal operation
----------------

Software writes the weights while the engine is idle, then ``FRAME_SIZE``,
``THRESHOLD``, ``SHIFT``, ``BIAS`` and ``SCALE``, and writes ``START``. The
core copies every configuration register at the start, so these registers may
be rewritten for the next frame while one runs. ``STATUS.BUSY`` reads 1 from
the cycle after the ``START`` write until the frame ends. The frame ends when
the detector has taken every tile, the scheduler has scanned every tile, and
every issued tile has left on the result stream. ``BUSY`` then falls, and
``DONE`` is set one ``pclk`` cycle later, with ``irq`` one cycle after that.
Counted from the ``pclk`` edge where ``irq`` rises, a read whose setup phase
ends on that edge returns ``DONE`` alone, the read one edge earlier returns
neither bit, and every earlier read of the frame returns ``BUSY``. Software
that polls must therefore wait for ``DONE`` and not for ``BUSY`` to fall.
``LUMA_ERR`` or ``TILE_ERR`` is set, no later than ``DONE``, if a window of
the frame was short or long.

Accesses complete in the access phase without wait states, except for
``WEIGHT_WRITE``, the configuration writes listed below, and an access in the
first cycle after ``presetn`` rises (see Resets).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``START`` while ``STATUS.BUSY`` is 1
     - ``pslverr``, no request. The running frame is not disturbed
   * - ``START`` while the core is seen in reset
     - ``pslverr``, no request. The register file decides at the setup phase of the access. If the core is first seen in reset during the access phase, the write completes without ``pslverr``, the request is withdrawn one ``pclk`` cycle later with ``ABORT`` set, and no frame starts
   * - ``START`` with ``FRAME_SIZE`` out of range
     - Cannot happen: a ``FRAME_SIZE`` write with a field out of range returns ``pslverr`` and leaves the register unchanged
   * - ``STATUS`` read in the access right after ``START``
     - ``BUSY`` reads 1
   * - ``WEIGHT_WRITE`` while ``BUSY`` is 1
     - ``pslverr``, the weight memory is unchanged, the frame's results are exact
   * - ``WEIGHT_WRITE`` while idle
     - Wait states until the core has written the word (about 3 ``pclk`` cycles), then ``pready`` with ``pslverr`` low
   * - ``WEIGHT_WRITE`` while the core is seen in reset, or waiting when the core is seen entering reset
     - Completes with ``pready`` and ``pslverr``. The request is withdrawn and the word may or may not have been written, so software writes it again
   * - Write to ``FRAME_SIZE``, ``THRESHOLD``, ``SHIFT``, ``BIAS`` or ``SCALE`` while the ``START`` request is still crossing
     - Wait states until the core has taken its copy. The write takes effect for the next frame, never for the one being started
   * - The same writes while a frame runs
     - No wait. The running frame uses its copy
   * - Mask memory: detector write and scheduler read in one cycle
     - The detector's write wins and the scheduler reads in a later cycle. The order is invisible at the ports
   * - Luma window with ``luma_tlast`` before beat 32, or none at beat 32
     - See Luma stream. ``LUMA_ERR`` is set no later than ``DONE``, later tiles stay exact
   * - Tile window with ``tile_tlast`` before beat 484, or none at beat 484
     - See Fetch descriptors. ``TILE_ERR`` is set no later than ``DONE``, later tiles stay exact
   * - Two or more window errors in one frame, however close together
     - Each error flag is a level held by the core until the next ``START``, so none is lost. One ``STATUS`` bit records them all
   * - ``STATUS`` write of 1 to ``DONE`` in the cycle that a done event arrives
     - The event wins and ``DONE`` stays 1
   * - ``STATUS`` write of 1 to ``LUMA_ERR`` or ``TILE_ERR`` while its frame runs
     - The flag is set again at ``DONE``

Resets
------

``rst_n`` resets the core (everything on ``clk``) and ``presetn`` the
register file (everything on ``pclk``). Each is synchronized, assertion and
release alike, by two flip-flops in its own domain, and the logic behind it
resets synchronously. Both resets must be held low for at least 4 ``pclk``
cycles (40 ns) with both clocks running, so that each side sees the other's
reset, and every port, pipeline and handshake is cleared. ``test_mode`` = 1
passes both reset pins straight through.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The frame is aborted, pipelines and FIFOs are emptied, every ``tready``, ``tvalid``, ``desc_valid`` and the result stream drop while the core is in reset, so no transfer completes on or after the edge where the core's reset acts. A result tile can end without ``res_tlast``, so the DMA's four channels are reset with ``rst_n``. The register file keeps its values. It sees the core in reset, withdraws any request, clears its busy flag and sets ``ABORT`` if ``BUSY`` read 1. No ``DONE`` or error flag is set for the aborted frame. Weights are kept. After the reset the core waits for a new ``START``. A frame whose end meets the core reset gets ``DONE`` or ``ABORT``, never both and never neither
   * - ``presetn`` alone
     - Registers return to their reset values and ``pready`` stays low while the register file is in reset. A running frame finishes from the core's copy. ``BUSY`` keeps reading 1 until it ends, because the core-busy synchronizer is not reset. ``DONE`` is set when the frame ends, with ``LUMA_ERR`` or ``TILE_ERR`` for any window error of the frame. No false event is raised
   * - Both
     - Everything returns to its reset state except the weight memory and the mask memory, whose contents are never read before being written. The resets count as both when one falls while the other is low or within 3 ``pclk`` cycles after it rises. ``ABORT`` may then be set or not
   * - First access after a reset
     - A stream beat offered in the first cycle after the core leaves reset waits until the core is ready, and is not lost. An APB access in the first cycle after ``presetn`` rises gets up to 2 wait states while the register file leaves reset, then completes normally
