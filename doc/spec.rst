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
cycles, counted in ``clk`` cycles from the ``pclk`` edge on which the
``START`` write completes, with the luma and tile streams at full rate.

With 16 lanes (2 output by 8 input channels, 4 output groups) a tile would take
35,280 cycles and miss the throughput target, so ``LANES`` is 32. At 16 lanes
the weight word of group ``g`` is ``18 * layer + 9 * (g / 2) + tap`` and
``g % 2`` selects its half. At 16 lanes a changed tile takes at most 35,640
cycles (35,280 plus the same 360), and the first-tile bound uses 35,640 in
place of 18,000.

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

``clk`` (943 ps) and ``pclk`` (10 ns) are asynchronous. The clocks may have
any phase, and the crossings need the ``clk`` period to be shorter than the
``pclk`` period. The SDC bounds every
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
on the rising edge of the synchronized level, and at the done event while the
level is high. Two errors in quick succession
therefore cannot cancel as two flips of a toggle would. The levels cross in
two stages and the done toggle in three, so an error is seen no later than
the frame's done event.

None of the ``pclk`` synchronizers, nor the previous-value registers of the
edge detectors, is reset by ``presetn``. After an APB reset alone they hold
the true state of the core, so ``BUSY`` stays 1 during a running frame and a
weight write gets ``pslverr``, and no false event is raised. While the
register file alone is in reset, the previous values of the done toggle and
of the error levels keep their value, so a frame that ends in the reset sets
``DONE``, with the error flags of its window errors, on the first ``pclk``
edge out of reset. While the core is seen in reset they follow their levels,
so the core reset's clearing of the toggle and of the levels is never taken
for an event. The previous values of the core-in-reset and core-busy levels
always follow their levels: a core reset that meets an APB reset counts as
both resets, where ``ABORT`` may be set or not.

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

Built floorplan
~~~~~~~~~~~~~~~

``flow/floorplan.tcl`` places the macros by query and stops unless the core
is the frozen 195.426 x 139.59 um (origin at 2.16, 2.16 um in a die of
199.746 x 143.91 um). The input buffer pairs stand from the west core edge and
the layer buffer pairs from the east core edge, each pair with a 9 um channel
between its halves. The north row ends 3.27 um below the core's top edge (a
strip of 12 rows, with the row then moved down to the M4 grid), because the
tree's buffers for the macro clock pins at the north ends could not be
legalized with the row flush against it. The weight memory
stands 16.2 um in from the west core edge, halfway between the mask memory
and the north row, so that the rows beside it stay long enough for a tap at
each end. A hard blockage fills each channel, and a soft one 10 um deep and
4 um wider on each side keeps the placer out of its mouth. Every macro has a
2 um halo free of rows.

.. list-table:: Macro placement, release run of commit 34f3509 (``runs/route_run5.rst``, final DEF)
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
     - Pins face
   * - ``in0_lo``
     - 2.160, 96.480
     - FN
     - east, into the channel
   * - ``in0_hi``
     - 27.880, 96.480
     - N
     - west, into the channel
   * - ``in1_lo``
     - 44.600, 96.480
     - FN
     - east
   * - ``in1_hi``
     - 70.320, 96.480
     - N
     - west
   * - ``l1_lo``
     - 112.706, 96.480
     - FN
     - east
   * - ``l1_hi``
     - 138.426, 96.480
     - N
     - west
   * - ``l2_lo``
     - 155.146, 96.480
     - FN
     - east
   * - ``l2_hi``
     - 180.866, 96.480
     - N
     - west
   * - ``weight_mem``
     - 18.360, 46.944
     - FN
     - east, towards the MAC array
   * - ``mask_mem``
     - 26.160, 2.160
     - N
     - west, towards the detector and scheduler

.. list-table:: Area, release run of commit 34f3509 (``runs/route_run5.rst``)
   :header-rows: 1

   * - Measure
     - Value
     - Source
   * - Utilization as specified (cells without taps, fill, tree and repair cells, plus macros, over the core)
     - 53.34% (7,024.5 + 7,525.1 um2 over 27,279.5 um2)
     - ``scripts/check_floorplan`` on the final database
   * - All placed standard cells, taps and macros over the core
     - 57.8% (cells without taps 8,176.9 um2, macros 7,525.1 um2)
     - sign-off (``utilisation_pct``, ``cell_area_um2``)
   * - Placed standard cells
     - 65,331
     - ``scripts/vt_mix``

.. figure:: ../runs/route_run5.png
   :alt: Routed layout of Lulo-SCE with the supply nets hidden

   Final database of the release run of commit 34f3509
   (``runs/route_run5.rst``), supplies hidden.
   The input and layer buffer pairs form the north row, the weight memory
   stands west of the MAC array and the mask memory on the south edge.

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

Clock tree
----------

The tree builder balances neither the SRAM clock pins nor the port
registers the way the timing plan needs. It puts the macros in one tree with
its register clusters, and it hangs port registers on whatever cluster is
near. So ``flow/clock_branches.tcl`` takes both groups off ``clk`` before the
tree is built and hangs them back on afterwards, each on a branch of its own.

- SRAM branches. Each of the ten macro clock pins gets a ``BUFx12f`` buffer
  1 um outside the macro's edge next to the pin. Its target is 40 ps before
  the mean register arrival.
- Port-register branches. The ungated registers reached from a stream port
  (``luma_*``, ``tile_*``, ``res_*``, ``desc_*``) through combinational logic
  alone are binned by position in 14 um squares, and each bin is split into
  groups of at most 16. Each group gets a ``BUFx12f`` buffer at its centroid,
  with the mean register arrival as its target.
- Taps. A branch starts on a net of the ungated tree (the pin net or a net
  behind buffers and inverters only) within 100 um. It takes the latest one
  that still leaves room for the branch's own delay and the wire to it before
  the target, and no net feeds more than three branches. A chain of ``BUFx2``
  delay stages runs from the tap's driver to the branch buffer.
- Rounds. Arrivals are measured at the slow corner with placement parasitics.
  A branch more than 0.6 of a stage off its target gains or loses delay
  stages, and a smaller error is corrected by the Vt of the branch buffer
  (SLVT, LVT or RVT). A late branch with one stage left moves to an earlier
  tap. The rounds end when every branch is within 5 ps or after 16, and each
  branch then goes back to its best configuration if it has drifted.

Before the branches are measured, leaf buffers whose registers see more than
50 ps of clock slew at SS are moved to the median of their sinks, because the
tree builder left some of them far from their registers. The tree is
estimated with M5 wires.

Routing moves each SRAM branch by its own amount, so the ECO stage measures
the ten macro clock pins again on the extracted block, at the slow corner and
without derates (``flow/clock_retune.tcl``). A branch that arrives less than
25 or more than 55 ps before the register mean gets one Vt swap of one of its
own buffers a round, the stage nearest the tap first, for up to 12 rounds. A
Vt swap keeps every pin shape, so the routing stands. A branch with no swap
left in its direction stays as it is and is reported (FLW-0942).

.. list-table:: Clock branches in the flow, release run of commit 34f3509 (``runs/route_run5.rst``, SS, placement parasitics)
   :header-rows: 1

   * - Item
     - Value
   * - Taken off ``clk`` before the tree
     - 10 SRAM clock pins and 326 port registers in 30 clusters
   * - Clock buffers moved to their sinks
     - 1, with 13 register clock pins still above 50 ps
   * - Last round (16)
     - register mean 481.4 ps, worst branch error 10.8 ps
   * - Set back to their best configuration
     - 2 branches

In the ECO stage two SRAM branches were outside the 25 to 55 ps window after
routing, and each got one Vt swap. ``l1_hi`` then had no slower Vt left on
its branch and stayed at 56.7 ps (FLW-0942), which is outside the ECO
stage's window but inside the 20 to 60 ps that ``scripts/clock_report``
holds the macros to. The other eight branches arrived 25.4 to 44.5 ps before
the register mean and were left as they were.

.. list-table:: SRAM clock branches in the ECO stage, release run of commit 34f3509 (``runs/route_run5.rst``, SS, extracted, no derates)
   :header-rows: 1

   * - Macro
     - Before the register mean after routing
     - Swap
     - After the ECO stage
   * - ``in0_lo``
     - 23.9 ps
     - ``clkbranch_sram_8_delay0`` to ``BUFx2_ASAP7_75t_L``
     - 31.1 ps
   * - ``l1_hi``
     - 72.0 ps
     - ``clkbranch_sram_5`` to ``BUFx12f_ASAP7_75t_R``
     - 56.7 ps

The extracted figures below come from ``scripts/clock_report`` on the final
database and SPEF.

.. list-table:: Clock tree of ``clk``, release run of commit 34f3509 (``runs/route_run5.rst``, extracted)
   :header-rows: 1

   * - Measure
     - SS
     - TT
     - FF
   * - Registers (4,373), mean insertion
     - 409.5 ps
     - 291.7 ps
     - 224.4 ps
   * - Register skew
     - 68.1 ps
     - 63.3 ps
     - 65.9 ps
   * - SRAMs before the register mean, mean of ten (target 40, each 20 to 60)
     - 38.5 ps
     - 38.4 ps
     - 37.5 ps
   * - SRAM latest against the mean
     - 25.5 ps before
     - 28.1 ps before
     - 22.7 ps before
   * - Port registers (326), offset from the mean (limit 30 ps)
     - -20.7 to +15.3 ps
     - -22.2 to +4.9 ps
     - -23.5 to +3.1 ps
   * - Register clock slew, largest (limit 60 ps at TT)
     - 50.5 ps
     - 45.9 ps
     - 44.6 ps

Sign-off's clocks check measures the port registers on ``clk`` within
20.5 ps of the mean at SS and 21.4 ps at FF. Every SRAM arrives 20 to 60 ps
before the register mean at every corner.

Vt mix and leakage
------------------

Synthesis and repair use RVT, LVT and SLVT, with RVT first so that flip-flops
and clock buffers are RVT. At sign-off SLVT must be at most 32% and RVT at
least 30% of the placed standard cells, counted without taps, fillers and
decaps. The weight bus, the pixel fan-out and the accumulate loop will take
most of the SLVT allowance.

Leakage recovery
~~~~~~~~~~~~~~~~

Once timing is met, ``flow/vt_recover.tcl`` moves cells to a slower Vt or a
smaller size in rounds. Only combinational cells are open to it. Flip-flops,
clock gates, latches, tie cells, the clock tree, cells on a port net, macros
and anything marked ``dont_touch`` stay as they are. A cell can move one Vt
step slower (SLVT to LVT, LVT to RVT) or one drive strength down within its
family, to a cell no wider than itself, since a downsized cell keeps its
origin.

Each round runs in five steps:

1. Penalty. Each kind of move is tried on every open cell at once, the
   parasitics are refreshed, and the penalty of a cell is the largest
   increase of any one of its arc delays. A cell then also sees the slower
   slew of a moved driver, which overstates its penalty a little and never
   understates it. Penalties under 0.5 ps count as 0.5 ps.
2. Weight. The weight of a move is the TT leakage it saves, from the TT
   Liberty, per ps of penalty. A cell takes the move of larger weight among
   those that its setup slack can pay for with the margin left over.
3. Conflicts. Two candidates conflict when one reaches the other through
   combinational cells of low slack and the larger of their two slacks is
   below the sum of their penalties plus the margin, so that one path could
   not pay for both moves.
4. Independent set. The candidate of largest weight over its degree plus one
   is taken, it and its neighbours leave the graph, and this repeats until
   the graph is empty. Every move of the set is then made.
5. Repair. A cell whose setup or hold slack has dropped below its margin and
   below where it started points at the moved cells next to it. These are
   undone lightest first, half of them per pass, and an undone move is not
   tried on that cell again.

The flow runs the script twice. After the clock tree it makes up to four
rounds of Vt swaps and downsizing with a setup margin of 25 ps, which is kept
for routing. In the ECO stage, on extracted parasitics, it makes one round of
Vt swaps only with a 3 ps margin, because routed wires end on the pins of the
present cell and a smaller size has other pin shapes. The hold margin is 2 ps
in both.

The method follows "Simultaneous Voltage Scaling and Gate Sizing for Low
Power": the weight of a gate is the power saved per unit of delay penalty
(Section II-C), gates that can be changed together form an independent set
of a graph whose edges join movable gates that lie on one path (Section
III-A), the set is found greedily by weight over degree (Section III-B), and
a gate open to both moves takes the one of larger weight (Section IV-A). A Vt
swap takes the place of the paper's voltage scaling, and every cell stays on
the one supply, so the paper's dual-supply part (the level converters and
their partitioning in Section IV-B) is not used. The script differs from the
paper in these ways:

- It saves leakage, not switching power, and it counts only the cell's own
  leakage. A downsized cell also unloads its drivers, which the paper
  credits and the script does not.
- The paper's graph is the transitive closure over all gates that can move,
  built from path slack. The script searches only forward from each
  candidate, through cells below a slack bound, and reads its penalties from
  the timer arc by arc. Its sets are therefore not guaranteed to keep timing,
  which is why the repair step exists.
- It ranks by weight over the degree plus one, so that a candidate without
  neighbours has a finite ratio.
- It checks hold as well as setup, and it stops after a fixed number of
  rounds rather than when no gate can move.

In the release run of commit 34f3509 (``runs/route_run5.rst``) the first
call left setup at SS at +7.7 ps, from +3.2 ps before it, and the ECO call
took it from +5.8 to +3.6 ps. The table gives the counts and TT leakage that
the script printed at each call, and the final database as
``scripts/vt_mix`` measures it in ``make own-checks``. Both sum each cell's
unconditional leakage groups of the TT Liberty, so their figures agree.

.. list-table:: Leakage recovery, release run of commit 34f3509 (``runs/route_run5.rst``)
   :header-rows: 1

   * - Point
     - RVT
     - LVT
     - SLVT
     - TT leakage
     - Setup WNS, SS
   * - After the tree, before recovery
     - 36,027 (56.1%)
     - 6,837 (10.6%)
     - 21,408 (33.3%)
     - 298.44 uW
     - +3.2 ps
   * - After the tree, after 4 rounds
     - 50,889 (79.2%)
     - 11,037 (17.2%)
     - 2,346 (3.7%)
     - 50.75 uW
     - +7.7 ps
   * - ECO stage, before recovery
     - 51,211 (78.4%)
     - 11,648 (17.8%)
     - 2,472 (3.8%)
     - 54.14 uW
     - +5.8 ps
   * - ECO stage, after 1 round
     - 54,204 (83.0%)
     - 10,091 (15.4%)
     - 1,036 (1.6%)
     - 34.38 uW
     - +3.6 ps
   * - Final database, ``scripts/vt_mix``
     - 54,204 (83.0%)
     - 10,091 (15.4%)
     - 1,036 (1.6%)
     - 34.38 uW
     - +3.63 ps (sign-off)

The limits of at most 32% SLVT and at least 30% RVT are met with wide
margins.
