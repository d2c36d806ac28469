Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second set of cases
came later from a reading of the plan alone. Every fault below is answered in
:doc:`spec` and :doc:`interface`. The last column names the bench run
(``+test=NAME`` of ``tb/lulo_sce_tb.sv``, with its cases from
``model/gen_cases.py`` in ``tests/cases``), sign-off check or project script
that covers it at commit 34f3509. The sign-off command runs the bench on the
RTL and on the synthesized and final netlists, and ``make signoff`` runs the
sign-off command and the project's scripts together.

All ten bench runs passed on the RTL, and on the synthesized and final
netlists from four start states each, in the sign-off of the release run of
commit 34f3509 (``runs/route_run5.rst``). The figures that the rows rest on
are listed after the second review, from that run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The mask macro has no bit write mask, so writing one bit per tile clears the other bits of the word, and writing only full words leaves the bits that the scheduler needs stale
     - high
     - The detector keeps the open word in a register cleared at frame start and writes the whole word after every tile. The scheduler reads a word only once the detector has passed the bit it needs
     - ``large_frame``: a 120 x 68 tile frame in which tiles 120 and 123 share mask word 3, tile 0 lies one row above tile 120, and tile 2 is issued only because of tile 123, checked against the model's descriptor list
   * - 2
     - A core reset alone in mid-traffic completes a handshake on the edge where the reset acts, loses the beat, and ends a result packet without TLAST
     - high
     - Every stream ready and valid is the AND of its register and the synchronized reset. The DMA's four channels are reset with ``rst_n``
     - ``core_reset``: a core reset during a luma, a tile window, a result and a descriptor transfer, with the bench DMA reset by ``rst_n``. The DMA offers the next frame's luma from the first cycle after the reset, the first APB access reads ``ABORT`` alone, and the next frame must be exact
   * - 3
     - A START request outlives a core reset and starts a frame that software was told was aborted
     - high
     - The register file drops a pending request when it sees the core in reset. The core takes a request only after seeing it low. START while busy or in reset gets ``pslverr``
     - ``reset_sweep`` (seeds 1 and 2): a core reset of the minimum length (40 ns) at every ``clk`` cycle from 50 before to 90 after the START write, then the APB reset alone and both resets every second cycle from 10 before to 90 after, each point shifted by a random fraction of a cycle. No frame may run without an accepted START. Register contents are not randomized before a point; each starts from the state the previous one left. The unknown power-up state is covered by ``scripts/four_state_sim`` instead
   * - 4
     - ``STATUS.BUSY`` reads 0 for two ``pclk`` cycles after START, and a weight write while busy corrupts the frame or stalls APB
     - high
     - An APB-side busy flag is set by the START write. Weight writes and START get ``pslverr`` while busy. Weight writes are non-posted
     - ``busy``: STATUS in the access right after START, START and WEIGHT_WRITE while busy (each must get ``pslverr``), frame results exact
   * - 5
     - Done and error events fire falsely on a reset of either side
     - medium
     - The done event is a toggle, errors are levels, and their ``pclk`` synchronizers and edge registers are not reset. Events are ignored while the core is seen in reset. While the register file alone is in reset, the edge registers of the done toggle and the error levels keep their value, so an event that arrives then is raised on the first edge out of reset
     - ``apb_reset`` (APB reset alone mid-frame, the first reads return defaults with ``BUSY``, and ``DONE`` comes only when the frame ends; then three frames whose last result beat leaves 2, 6 and 10 ``pclk`` cycles into an APB reset alone of about 12, each of which must read ``DONE`` afterwards) and ``core_reset`` (``ABORT`` alone, no ``DONE``)
   * - 6
     - A tile window whose TLAST comes at beat 483 or 485 shifts every later window or hangs the frame, and the luma stream alike
     - medium
     - A window ends at beat 484 (32 for luma) or at TLAST, whichever comes first. A short one is completed with zeros, a long one is discarded up to TLAST, and both set an error bit
     - ``tlast``: TLAST at beats 483 and 485 of a tile window and 31 and 33 of a luma window, later tiles exact
   * - 7
     - The outline was sized from DFFHQN flip-flops, so utilization after the scan swap is about 55.5%
     - medium
     - Utilization is counted at the floorplan after the scan swap, without taps, tree and repair buffers
     - ``scripts/check_floorplan``, which fails outside 53.0 to 55.0%. CI runs it (``make ci-place``) on the globally placed database, where the scan flip-flops are already swapped in, and ``make signoff`` on the final database. The CI runs are not part of the run records
   * - 8
     - The throughput figure included each frame's first tile, which cannot overlap its load
     - medium
     - ``tile_cycles`` leaves out the first tile, whose latency is specified on its own
     - ``workload``: ``FIGURE tile_cycles`` (limit 18,000, read by sign-off as ``bench_tile_cycles``), and the first-tile latency against the specification's bound plus 40 cycles for the START crossing
   * - 9
     - With the source mux as a stage of its own, the pixel of tap t meets the weight of tap t + 1
     - medium
     - The source mux sits in S1 between the buffer macros and the pixel registers, and the weight goes straight into its registers
     - Every bench run, bit-exact against the model. For timing, the sign-off setup check at SS on the extracted block covers all paths, the SRAM-to-pixel-register paths among them. Their own slack is not reported, and it is an estimate because the SRAM view is typical only
   * - 10
     - Requantizer widths of 32 and 48 bits wrap for legal values
     - low
     - Exact arithmetic: 33-bit sum, 49-bit product, 50-bit rounded value, every shift from 0 to 63
     - ``requant``: largest bias, scale and accumulator, shifts 0, 1, 47, 48 and 63
   * - 11
     - With ``LANES`` = 16 the weight map overlaps and overruns 64 words
     - low
     - At 16 lanes the word is ``18 * layer + 9 * (group / 2) + tap`` with a half-word select
     - The model's self-check (``model/sce_model.py --self-check``), which compares 16 against 32 lanes. It passes on the model of commit 34f3509 (unchanged since cd6fd99). It is not part of the bench or of sign-off
   * - 12
     - The 420 ps output budget was feared to cap clock insertion at about 300 ps
     - low
     - Budgets count from the mean clock arrival. Port registers stay ungated within 30 ps of the mean
     - Sign-off: the port budgets in the slack check at every corner, and port skew on ``clk`` in the clocks check. ``scripts/clock_report`` reports the mean register insertion and the offset of every port register from the mean

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A core reset during a weight write leaves APB hung, because ``pready`` waits for an acknowledge that can no longer come
     - high
     - A waiting weight write ends with ``pready`` and ``pslverr`` once the core is seen in reset, and its request is dropped
     - ``busy``: a WEIGHT_WRITE with the core held in reset must get ``pslverr``. Then a core reset is stepped from 12 ``clk`` cycles before to 40 after the start of a WEIGHT_WRITE's access phase, 4 cycles apart. Every access must complete, those reset before the access phase with ``pslverr``, and the weights are whole afterwards
   * - 14
     - After an APB reset alone, the cleared core-busy synchronizer lets a weight write through while a frame runs
     - high
     - The core-busy and core-in-reset synchronizers are not reset by ``presetn``
     - ``apb_reset``: after an APB reset alone mid-frame, BUSY reads 1 and a WEIGHT_WRITE gets ``pslverr``, and the frame's results stay exact
   * - 15
     - A core reset flips the done toggle, and if the toggle reaches ``pclk`` before the core-in-reset level a false done is raised
     - medium
     - The done toggle crosses in three stages and the level in two
     - ``core_reset`` and ``reset_sweep``: no DONE for an aborted frame. Zero-delay simulation always shows the level first, so the three-stage synchronizer itself is held by the sign-off crossings check (``stages = 3`` in ``signoff/lulo_sce.toml``)
   * - 16
     - Two window errors within one ``pclk`` cycle flip an error toggle twice and cancel
     - medium
     - Errors are levels held until the next START, and the register file detects their rising edge
     - ``tlast``: a luma error 3 cycles before a tile error in its fourth frame, and two back-to-back short luma tiles in its third, each reported
   * - 17
     - An asynchronous reset assertion reaches some configuration registers before the edge that sets the START request, so a frame starts with a torn configuration
     - medium
     - Reset assertion is synchronized too, and the logic resets synchronously
     - Not covered by a test. Zero-delay simulation cannot show the race. After the fix the reset is an ordinary synchronous signal, and the sign-off slack check times its paths with the rest

Figures
-------

.. list-table:: Figures behind the rows, release run of commit 34f3509 (``runs/route_run5.rst``)
   :header-rows: 1
   :widths: 8 52 40

   * - #
     - Figure
     - Value
   * - 7
     - Utilization as specified, ``scripts/check_floorplan`` on the final database
     - 53.34%
   * - 8
     - ``FIGURE tile_cycles`` (``workload``)
     - 17,669 cycles, limit 18,000
   * - 8
     - First-tile latency (``workload``)
     - 18,373 cycles, bound 18,716
   * - 9, 17
     - Sign-off setup at SS, worst over all paths
     - +3.63 ps, in the MAC array (``weight_row[47]`` to ``product[94]`` of output row 0)
   * - 12
     - Sign-off worst output setup at SS, and mean register insertion at SS (``scripts/clock_report``)
     - +56.5 ps, 409.5 ps
   * - 12
     - Sign-off port skew on ``clk`` at SS
     - 20.5 ps, passes at every corner
   * - 12
     - Port registers (326) against the mean at SS (``scripts/clock_report``)
     - -20.7 to +15.3 ps
   * - 15
     - Sign-off crossings check
     - passes
   * - 16
     - Luma and tile error of the fourth ``tlast`` frame
     - cycles 166,375 and 166,378

Cases found sound
-----------------

The first review also worked these cases and found the plan sound: 17,640
cycles a tile and the 360-cycle margin, the weight map at 32 lanes, buffer
depths (484, 400 and 324 in 512), one access per single-port macro a cycle,
unit rates, frame-level zero padding at every edge and corner, mask and tile
index widths, the accumulator range, macro area and the north-row fit (4 x
43.4 um), pins per edge, channel wires against tracks, the M7 band ratio,
macro setup and hold with the 40 ps offset, the accumulate loop at SS, and the
Vt shares after repair. It did not compute IR drop. Sign-off did on the
release run of commit 34f3509: 0.91% on ``VDD`` and 0.99% on ``VSS``, against
3% (see :doc:`integration`).
