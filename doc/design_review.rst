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
     - TBD
   * - 2
     - A core reset alone in mid-traffic completes a handshake on the edge where the reset acts, loses the beat, and ends a result packet without TLAST
     - high
     - Every stream ready and valid is the AND of its register and the synchronized reset. The DMA's four channels are reset with ``rst_n``
     - TBD
   * - 3
     - A START request outlives a core reset and starts a frame that software was told was aborted
     - high
     - The register file drops a pending request when it sees the core in reset. The core takes a request only after seeing it low. START while busy or in reset gets ``pslverr``
     - TBD
   * - 4
     - ``STATUS.BUSY`` reads 0 for two ``pclk`` cycles after START, and a weight write while busy corrupts the frame or stalls APB
     - high
     - An APB-side busy flag is set by the START write. Weight writes and START get ``pslverr`` while busy. Weight writes are non-posted
     - TBD
   * - 5
     - Done and error events fire falsely on a reset of either side
     - medium
     - The done event is a toggle, errors are levels, and their ``pclk`` synchronizers and edge registers are not reset. Events are ignored while the core is seen in reset
     - TBD
   * - 6
     - A tile window whose TLAST comes at beat 483 or 485 shifts every later window or hangs the frame, and the luma stream alike
     - medium
     - A window ends at beat 484 (32 for luma) or at TLAST, whichever comes first. A short one is completed with zeros, a long one is discarded up to TLAST, and both set an error bit
     - TBD
   * - 7
     - The outline was sized from DFFHQN flip-flops, so utilization after the scan swap is about 55.5%
     - medium
     - Utilization is counted at the floorplan after the scan swap, without taps, tree and repair buffers
     - TBD
   * - 8
     - The throughput figure included each frame's first tile, which cannot overlap its load
     - medium
     - ``tile_cycles`` leaves out the first tile, whose latency is specified on its own
     - TBD
   * - 9
     - With the source mux as a stage of its own, the pixel of tap t meets the weight of tap t + 1
     - medium
     - The source mux sits in S1 between the buffer macros and the pixel registers, and the weight goes straight into its registers
     - TBD
   * - 10
     - Requantizer widths of 32 and 48 bits wrap for legal values
     - low
     - Exact arithmetic: 33-bit sum, 49-bit product, 50-bit rounded value, every shift from 0 to 63
     - TBD
   * - 11
     - With ``LANES`` = 16 the weight map overlaps and overruns 64 words
     - low
     - At 16 lanes the word is ``18 * layer + 9 * (group / 2) + tap`` with a half-word select
     - TBD
   * - 12
     - The 420 ps output budget was feared to cap clock insertion at about 300 ps
     - low
     - Budgets count from the mean clock arrival. Port registers stay ungated within 30 ps of the mean
     - TBD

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
     - TBD
   * - 14
     - After an APB reset alone, the cleared core-busy synchronizer lets a weight write through while a frame runs
     - high
     - The core-busy and core-in-reset synchronizers are not reset by ``presetn``
     - TBD
   * - 15
     - A core reset flips the done toggle, and if the toggle reaches ``pclk`` before the core-in-reset level a false done is raised
     - medium
     - The done toggle crosses in three stages and the level in two
     - TBD
   * - 16
     - Two window errors within one ``pclk`` cycle flip an error toggle twice and cancel
     - medium
     - Errors are levels held until the next START, and the register file detects their rising edge
     - TBD
   * - 17
     - An asynchronous reset assertion reaches some configuration registers before the edge that sets the START request, so a frame starts with a torn configuration
     - medium
     - Reset assertion is synchronized too, and the logic resets synchronously
     - TBD
