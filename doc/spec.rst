Lulo-SCE specification
======================

Lulo-SCE is the region-of-interest skip convolution engine of the camera SoC.
It runs a fused stack of three 3x3 INT8 convolution layers, 8 channels in and
8 out, on the 16x16-pixel tiles of the analytics stream (up to 1920x1088, so
up to 120 x 68 = 8,160 tiles). Only tiles that changed since the last frame,
and their neighbours, are fetched and recomputed. The outputs of every other
tile stay in DRAM as they are. The block is a flat hard macro in ASAP7 with
ten SRAM macros, clocked at 1.06 GHz (943 ps) on ``clk`` with an APB register
file on its own 100 MHz ``pclk``.

Ports, registers and the outcome of every access are in :doc:`interface`.
This page covers how the block works inside, and derives its main sizes and
margins.

Operation
---------

Software programs the weights and the layer parameters, then writes
``START``. The core copies the configuration and runs one frame:

1. The change detector takes the frame's luma on the luma stream, 8 current
   and 8 reference pixels a beat and 32 beats a tile, in tile order. It sums
   the absolute differences of each tile's 256 pixel pairs, and the tile is
   changed when the sum exceeds ``THRESHOLD``. The bit goes into an open
   32-bit mask word, and the whole word is written to the mask memory after
   every tile, because the macro has no bit write mask.
2. The scheduler dilates the mask by one ring of tiles inside the frame,
   because the three 3x3 layers reach 3 pixels into each neighbour. Tile ``i``
   is in the dilated mask when any tile of its 3x3 neighbourhood is changed.
   The last of those bits is ``i + columns + 1`` (or the frame's last bit), so
   the scheduler runs one tile row plus one tile behind the detector. For each
   tile of the dilated mask it issues a descriptor, but only when an input
   buffer is free, so at most two tiles are in flight.
3. The DMA answers each descriptor with the 22x22 input window (484 beats,
   one 8-channel pixel a beat), which lands in one of the two input buffers.
4. The compute engine runs the three layers on one tile while the next tile
   loads into the other input buffer. Layer 1 reads the input buffer and
   writes L1 (20x20), layer 2 reads L1 and writes L2 (18x18), and layer 3
   reads L2 and sends the 16x16 result with its tile index in ``res_tuser``.
5. The frame ends when the detector has taken every tile, the scheduler has
   scanned every tile, and every issued tile has left. The core then raises
   its done event, and the register file sets ``STATUS.DONE``.

For example, on a 4 x 3 tile frame where only tile 5 (row 1, column 1)
changed, nine tiles are in the dilated mask: tiles 0 to 2, 4 to 6 and 8 to 10
are issued, in that order, and tiles 3, 7 and 11 are not.

Layer-1 and layer-2 pixels that fall outside the frame count as zero: the
sequencer replaces them by zero as the next layer reads them. A tile therefore
equals the frame-level result of three convolutions, each with zero padding at
the frame edge. The input window already holds zeros outside the frame, and
the same read-side zeroing applies to it.

Compute order
~~~~~~~~~~~~~

For each layer, output pixel (raster order), output group of 4 channels and
tap (``3 * ky + kx``), one cycle reads one source pixel and one weight word.
The 32 multipliers (4 output by 8 input channels) add into 4 accumulators, so
one output group of one pixel takes 9 cycles and a whole pixel 18.

.. list-table::
   :header-rows: 1

   * - Layer
     - Source
     - Output
     - Pixels
     - Cycles at 18 a pixel
   * - 1
     - input buffer, 22x22
     - L1, 20x20
     - 400
     - 7,200
   * - 2
     - L1
     - L2, 18x18
     - 324
     - 5,832
   * - 3
     - L2
     - result, 16x16
     - 256
     - 4,608
   * - Tile
     -
     -
     -
     - 17,640

17,640 is 564,480 multiply-accumulates a tile (980 pixels x 8 x 8 x 9)
divided by 32 lanes. The requirement is 18,000 cycles a changed tile with the
input load overlapped, which leaves 360 cycles for the two layer changes, the
pipeline drain and the change of tile. Loading the next window takes 484
cycles, well inside 17,640.

Throughput is measured in a frame where every tile changed, as the largest
interval between the last result beats of consecutive tiles, leaving out the
frame's first tile. The first tile cannot overlap its load and waits for the
scheduler's lag of one tile row plus one tile, so it is specified on its own:
its last result beat leaves at most ``32 * (columns + 2) + 484 + 18,000``
cycles after the core takes ``START``, with the luma and tile streams at full
rate.

With 16 lanes (2 output by 8 input channels, 4 output groups) a tile would take
35,280 cycles and miss the throughput target, so ``LANES`` is 32. At 16 lanes
the weight word of group ``g`` is ``18 * layer + 9 * (g / 2) + tap`` and
``g % 2`` selects its half.

Arithmetic
----------

Input pixels and weights are signed INT8. The accumulator of one output
channel sums 72 products (9 taps x 8 input channels), each at most
128 x 128 = 16,384 in magnitude, so it stays within 1,179,648 and 22 bits.
It is 32 bits wide.

The requantizer computes

``y = sat8(relu((acc + bias) * scale + round) >>> shift)``

with a 32-bit signed bias and an unsigned 16-bit scale for each channel of
each layer, a 6-bit shift for each layer, and ``round = 1 << (shift - 1)``
(zero when the shift is zero, so that rounding is half up). ReLU comes before
the shift, and ``sat8`` clips at 127, so outputs lie between 0 and 127 and
layers 2 and 3 see non-negative inputs. The arithmetic never wraps:

.. list-table::
   :header-rows: 1

   * - Step
     - Width
     - Reason
   * - ``acc + bias``
     - 33 bits signed
     - two 32-bit signed operands
   * - ``* scale``
     - 49 bits signed
     - 33 bits times 16 bits unsigned
   * - ``+ round``
     - 50 bits signed
     - ``round`` is at most ``2^48`` for shifts up to 49

The product's magnitude stays below ``2^48``, so for every shift of 49 or more
the rounded value is below ``2^shift`` and the result is 0, which the
hardware gives directly. Every shift from 0 to 63 thus gives the mathematical
result.

The hardware never forms the 50-bit rounded value. For a shift ``s`` of 1 or
more it shifts the non-negative product right by ``s - 1``, adds one and
halves, which equals ``(p + 2^(s-1)) >> s`` exactly. The 33 x 16-bit product
is built from shifted partial products in two pipeline stages. As an example, with
``acc = 100,000``, bias ``0x7FFF0000``, scale 1 and shift 0 the sum is
2,147,518,112, which a 32-bit sum would wrap to a negative value and ReLU would
turn into 0. Here it saturates to 127, which is the correct result.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Long path
   * - S0
     - Source pixel and weight word addresses, source select, edge flags
     - address counters
   * - S1
     - SRAM read into the operand registers. The pixel passes the source mux over the eight buffer macros and the frame-edge zeroing. The weight word goes straight from its macro into the weight registers. The pixel register is copied once for each of the 4 multiplier rows
     - 240 ps derated read and about 200 ps of mux and zeroing
   * - S2
     - 32 signed 8x8 multiplies
     - Booth or array multiplier
   * - S3
     - 4 adder trees of 8 products
     - 3 levels of carry-save and a final add
   * - S4
     - Accumulate with the clear mux
     - 32-bit add plus mux, a one-cycle loop
   * - R1 to R4
     - Requantizer, one channel a cycle: bias add, two product stages, round, shift, ReLU and saturation
     - 49-bit product over two stages

The sequencer starts a layer only when the last write of the previous layer
has landed in its buffer. It issues a layer-3 pixel only when a slot of the
result FIFO is reserved for it, so the datapath never stalls and has no stall
signal.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - ``in0_lo``, ``in0_hi``, ``in1_lo``, ``in1_hi``
     - fakeram_256x64
     - 16.72 x 42.0
     - input windows, ping and pong, 484 pixels each
   * - ``l1_lo``, ``l1_hi``
     - fakeram_256x64
     - 16.72 x 42.0
     - layer-1 output, 400 pixels
   * - ``l2_lo``, ``l2_hi``
     - fakeram_256x64
     - 16.72 x 42.0
     - layer-2 output, 324 pixels
   * - ``weight_mem``
     - fakeram7_64x256
     - 33.25 x 46.8
     - weight words ``18 * layer + 9 * group + tap``, 54 of 64 used
   * - ``mask_mem``
     - fakeram7_256x32
     - 8.36 x 42.0
     - tile mask, 8,160 of 8,192 bits

Pixel ``(y, x)`` of a W-wide buffer tile is at ``y * W + x``, the first 256 in
``_lo`` and the rest in ``_hi``. Each buffer is used by one access a cycle:
the input buffer being filled is not the one being read, and L1 and L2 are
read and written by different layers, which never overlap. Every macro is
single port and sits behind an ``sce_sram_*`` wrapper. The macros have only a
typical timing view, so their timing is derated by 10% (the 218 ps read
becomes 240 ps). Their 50 ps hold requirement is met by clocking the macros
about 40 ps ahead of the registers around them. The kit ships no simulation
model for fakeram7_64x256, so the project has its own in ``sim/``, and the
project's models of the other two write data as given rather than OR-ing it
into the old word.

Weights are written only while no frame runs. The mask macro is shared by
detector writes and scheduler reads, and the detector wins.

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
     - One-cycle pulse that starts a frame. Every ``cfg_*`` value is valid in this cycle and stays constant until the next ``frame_start``. The compute engine needs no action at a frame start, because every frame retires all its tiles and a core reset clears it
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

Clocks, resets and crossings
----------------------------

``clk`` (943 ps) and ``pclk`` (10 ns) are asynchronous. The SDC bounds every
crossing with ``set_max_delay -ignore_clock_latency`` of one ``clk`` period
and ``set_false_path -hold``, never with clock groups.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - pclk
     - clk
     - START request, weight write request (4-phase request and acknowledge)
     - 2-flop synchronizer
   * - pclk
     - clk
     - configuration, weight address and data, held until acknowledged
     - qualified by the synchronized request
   * - clk
     - pclk
     - both acknowledges, core busy, core in reset, error levels
     - 2-flop synchronizer
   * - clk
     - pclk
     - done event, a toggle
     - 3-flop synchronizer
   * - pins
     - clk, pclk
     - ``rst_n``, ``presetn``
     - 2-flop synchronizer

Each reset pin is synchronized by two flip-flops in its own domain, for
assertion as well as release, and the logic behind it resets synchronously
from the synchronizer's output. The reset is then an ordinary synchronous
signal that static timing checks, so a reset that falls close to a clock edge
cannot reach some registers of a transfer one cycle before the others. For
example, ``presetn`` falling next to the ``pclk`` edge that completes a
``START`` write cannot leave the request register set while some
configuration registers already hold their defaults. ``test_mode`` bypasses
both synchronizers.

The done event crosses through three flip-flops and the core-in-reset level
through two. A core reset clears the done toggle on the same ``clk`` edge at
which the core-in-reset level rises, and the two may reach ``pclk`` up to one
``clk`` period apart. The extra stage delays the toggle by a whole ``pclk``
cycle, so the register file always sees the core in reset before it sees the
toggle change, and ignores it.

Window errors are held by the core as levels, from the first error of a frame
until the next ``frame_start``, and the register file sets the ``STATUS`` bit
on the rising edge of the synchronized level. Two errors in quick succession
therefore cannot cancel as two flips of a toggle would. The levels cross in
two stages and the done toggle in three, so an error is seen no later than
the frame's done event.

None of the ``pclk`` synchronizers, nor the previous-value registers of the
edge detectors, is reset by ``presetn``. After an APB reset alone they hold
the true state of the core, so ``BUSY`` stays 1 during a running frame and a
weight write gets ``pslverr``, and no false event is raised.

Both resets must be held for at least 4 ``pclk`` cycles (40 ns) with both
clocks running. ``presetn`` is seen by the APB logic after at most 3 ``pclk``
edges (two synchronizer stages and the registers behind them), and a core
reset reaches the register file as the core-in-reset level after 2 ``clk`` and
2 ``pclk`` edges, so 4 ``pclk`` cycles cover each side seeing its own reset
and the other's, and the 4-phase handshakes returning to idle.

Scan and clock gating
---------------------

Full scan covers every register but the reset synchronizer stages, in 8
chains that each stay on one clock. Chains 0 to 5 are on ``clk`` and chains 6
and 7 on ``pclk``, and the chains of one clock are balanced within 10%.
``scan_en`` selects shift, and ``test_mode`` bypasses the reset
synchronizers. Flip-flops are mapped to DFFHQN, and a flow script swaps them
for SDFHx1 in place and stitches the chains by location after global
placement. SDFHx1 has only an inverted output, so each chain inverts at every
stage, and the scan shift test accounts for this. No chain ends on the first
stage of a synchronizer.

Clock gates are ICG cells behind the ``sce_clock_gate`` wrapper, one for
each register group of 8 or more flip-flops with a common enable, with the
test enable on ``scan_en``. Port registers stay ungated. In the ``shift`` mode
both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and in
``func`` both are 0.

Floorplan
---------

The core is a 1.4:1 rectangle at 54% utilization, counted as standard cells
plus macros over the core area, on the design at the floorplan after the scan
flip-flops are swapped in, and without taps, tree and repair buffers. Those
add several points later. The macros take 7,525 um2 (eight of 702.2, one of
1,556.1 and one of 351.1). With the first estimate of 6,400 um2 of standard
cells the core would be about 13,925 / 0.54 = 25,790 um2, or 190 x 136 um.
The first synthesis gave 6,762 um2, and 7,188 um2 after the scan swap, so the
core is 14,713 / 0.54 = 27,247 um2. On whole rows and sites that is 195.43 x
139.59 um (27,280 um2, 53.9%), inside a die of 199.75 x 143.91 um. The outline
is fixed from the first synthesis and frozen with the RTL.

Data flows from west to east.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Reason
   * - North row, west half
     - input buffer pairs ``in0`` and ``in1``, each pair mirrored so both pin edges face an 8 to 10 um channel between them
     - written from the west tile port, read by the source mux below
   * - North row, east half
     - ``l1`` and ``l2`` pairs, placed the same way
     - written by the requantizer and read by the source mux
   * - Centre west
     - ``weight_mem``, mirrored so that its pins face east
     - its 256 read bits enter the MAC array across the shortest edge
   * - Centre
     - MAC array, with the source mux and sequencer above it
     - meets the weight word from the west and the pixel from the north
   * - Centre east
     - requantizer, result FIFO at the east edge
     -
   * - South west
     - change detector at the luma pins, ``mask_mem``, scheduler
     -
   * - South centre
     - APB register file, configuration copy
     - near the APB pins

The four pairs of 16.72 um buffers with their channels need 4 x 43.4 um of
the north row, within 190 um. Every macro keeps its pins on vertical edges
(orientations N, FN, S and FS). Halos and soft blockages keep logic out of the
channel mouths. Input streams enter on the west edge, the result and
descriptor ports leave on the east edge, APB and ``irq`` are on the south
edge, and clock, reset and test pins on the north edge.

Power grid and M7 reservation
-----------------------------

M1 and M2 carry the rails, M5 and M6 the lower straps, M7 short straps only
between the reserved bands, and M8 and M9 the upper straps. The block's
supply pins are its M9 straps. Macros connect through M5 straps over their M4
pins. Static IR drop must stay within 3% per rail, with 3 mW for each macro.

M7 has a vertical track every 64 nm. One third of them is reserved for chip
routes crossing the block: bands of 100 tracks (6.4 um) every 300 tracks
(19.2 um) across the full height, holding no signal, clock, power or fill
shape of the block. The abstract LEF leaves exactly these bands open on M7.
Signal routing uses M1 to M7.

Timing plan
-----------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
28 ps setup and 8 ps hold uncertainty, in both modes. The macros are derated
10% more because they have only a typical view.

The longest planned path is the SRAM read into the pixel registers: 240 ps
of read, about 200 ps of source mux and edge zeroing, and a setup of about
30 ps, against 943 - 28 = 915 ps less 5% OCV on the rest. The 8x8 multiply,
the 8-input adder tree, the accumulate loop and the 49-bit requantizer
product each get a full stage.

The port budgets (380 ps in, 420 ps out on the streams) count from the mean
clock arrival at the registers. Clock insertion then cancels except for its
OCV share and the offset of the port register from the mean, so the port
registers stay ungated, on a short branch of the tree within 30 ps of the
mean. The clock tree takes its root at the north pin, balances the registers,
and puts the ten macro clock pins on their own branch about 40 ps early.

Vt mix and leakage
------------------

Synthesis and repair use RVT, LVT and SLVT, with RVT first so that flip-flops
and clock buffers are RVT. At sign-off SLVT must be at most 32% and RVT at
least 30% of the placed standard cells, counted without taps, fillers and
decaps. The weight bus, the pixel fan-out and the accumulate loop will take
most of the SLVT allowance.

Once timing is met, a recovery script swaps cells to a slower Vt or a
smaller size in rounds. Each round picks an independent set of non-critical
cells, weighted by leakage saved per picosecond of slack spent, after the
maximum-weighted independent set method of "Simultaneous Voltage Scaling and
Gate Sizing for Low Power" (Section III-B, with the weight function of
Section II-C). A Vt swap takes the place of the paper's voltage scaling, so
its dual-supply part (Section IV-B, level converters) does not apply. Cell
counts per Vt and TT leakage are reported before and after.

