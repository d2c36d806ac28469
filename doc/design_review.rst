Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second set of cases
came later from a reading of the plan alone. Every fault below is answered in
:doc:`spec` and :doc:`interface`. The last column names the bench run
(``+test=NAME`` of the testbench) or flow run that covers it, and the state
of that coverage.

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
     - ``large_frame``: a 120-column frame in which tiles 120 and 123 share mask word 3 and tile 0 lies one row above tile 120, checked against the model's descriptor list
   * - 2
     - A core reset alone in mid-traffic completes a handshake on the edge where the reset acts, loses the beat, and ends a result packet without TLAST
     - high
     - Every stream ready and valid is the AND of its register and the synchronized reset. The DMA's four channels are reset with ``rst_n``
     - ``core_reset``: a core reset during each of the four streams' transfers, with the bench DMA reset by ``rst_n`` and a new frame right after
   * - 3
     - A START request outlives a core reset and starts a frame that software was told was aborted
     - high
     - The register file drops a pending request when it sees the core in reset. The core takes a request only after seeing it low. START while busy or in reset gets ``pslverr``
     - ``reset_sweep`` (two seeds): a minimum-length core reset stepped over every ``clk`` cycle of the START handshake, from random start states
   * - 4
     - ``STATUS.BUSY`` reads 0 for two ``pclk`` cycles after START, and a weight write while busy corrupts the frame or stalls APB
     - high
     - An APB-side busy flag is set by the START write. Weight writes and START get ``pslverr`` while busy. Weight writes are non-posted
     - ``busy``: STATUS right after START, START and WEIGHT_WRITE while busy, frame results exact
   * - 5
     - Done and error events fire falsely on a reset of either side
     - medium
     - The done event is a toggle, errors are levels, and their ``pclk`` synchronizers and edge registers are not reset. Events are ignored while the core is seen in reset
     - ``apb_reset`` (APB reset alone mid-frame) and ``core_reset`` (ABORT alone, no DONE)
   * - 6
     - A tile window whose TLAST comes at beat 483 or 485 shifts every later window or hangs the frame, and the luma stream alike
     - medium
     - A window ends at beat 484 (32 for luma) or at TLAST, whichever comes first. A short one is completed with zeros, a long one is discarded up to TLAST, and both set an error bit
     - ``tlast``: TLAST at beats 483 and 485 of a tile window and 31 and 33 of a luma window, later tiles exact
   * - 7
     - The outline was sized from DFFHQN flip-flops, so utilization after the scan swap is about 55.5%
     - medium
     - Utilization is counted at the floorplan after the scan swap, without taps, tree and repair buffers
     - The floorplan check in CI (``scripts/check_floorplan``), which counts utilization after the scan swap
   * - 8
     - The throughput figure included each frame's first tile, which cannot overlap its load
     - medium
     - ``tile_cycles`` leaves out the first tile, whose latency is specified on its own
     - ``workload`` (``FIGURE tile_cycles``, 17,669) and its first-tile latency check
   * - 9
     - With the source mux as a stage of its own, the pixel of tap t meets the weight of tap t + 1
     - medium
     - The source mux sits in S1 between the buffer macros and the pixel registers, and the weight goes straight into its registers
     - Every bench run, bit-exact against the model. Placed timing of the SRAM-to-pixel-register paths is in the placement run record
   * - 10
     - Requantizer widths of 32 and 48 bits wrap for legal values
     - low
     - Exact arithmetic: 33-bit sum, 49-bit product, 50-bit rounded value, every shift from 0 to 63
     - ``requant``: largest bias, scale and accumulator, shifts 0, 1, 47, 48 and 63
   * - 11
     - With ``LANES`` = 16 the weight map overlaps and overruns 64 words
     - low
     - At 16 lanes the word is ``18 * layer + 9 * (group / 2) + tap`` with a half-word select
     - The model's self-check (``model/sce_model.py --self-check``), which compares 16 against 32 lanes. Not run in the bench
   * - 12
     - The 420 ps output budget was feared to cap clock insertion at about 300 ps
     - low
     - Budgets count from the mean clock arrival. Port registers stay ungated within 30 ps of the mean
     - The sign-off run on the routed run of c5a7624 (``runs/route_run2.rst``): every port path meets its budget at SS with the tree's insertion of about 416 ps (setup +4.35 ps over all paths). Open: the port registers' offset from the mean, 70.2 ps at SS (sign-off item ``clocks``, port_skew) and +69.4 ps in ``scripts/clock_report``, against 30 ps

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
     - ``busy``: WEIGHT_WRITE with the core held in reset, and one waiting when the core enters reset, each ending with ``pslverr``
   * - 14
     - After an APB reset alone, the cleared core-busy synchronizer lets a weight write through while a frame runs
     - high
     - The core-busy and core-in-reset synchronizers are not reset by ``presetn``
     - ``apb_reset``: after an APB reset alone mid-frame, BUSY reads 1 and a WEIGHT_WRITE gets ``pslverr``, and the frame's results stay exact
   * - 15
     - A core reset flips the done toggle, and if the toggle reaches ``pclk`` before the core-in-reset level a false done is raised
     - medium
     - The done toggle crosses in three stages and the level in two
     - ``core_reset`` and ``reset_sweep``: no DONE for an aborted frame. Zero-delay simulation always shows the level first, so the three-stage synchronizer itself is held by the crossings check (``stages = 3``)
   * - 16
     - Two window errors within one ``pclk`` cycle flip an error toggle twice and cancel
     - medium
     - Errors are levels held until the next START, and the register file detects their rising edge
     - ``tlast``: a luma error 3 cycles before a tile error, and two back-to-back short luma tiles, both reported
   * - 17
     - An asynchronous reset assertion reaches some configuration registers before the edge that sets the START request, so a frame starts with a torn configuration
     - medium
     - Reset assertion is synchronized too, and the logic resets synchronously
     - Not testable in zero-delay simulation. The synchronized reset is timed by static timing as an ordinary signal, and ``reset_sweep`` covers resets at every cycle of the START transfer
