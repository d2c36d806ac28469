First clock tree runs
=====================

The clock tree stage was run early to try its hooks. It found two faults in
the floorplan stage, and both are fixed.

SRAM clock buffers without sites
--------------------------------

The first run stopped in the tree stage's legalization::

   [INFO DPL-0035]  clkbuf_leaf_3_clk
   [INFO DPL-0035]  compute/buffers/in0_hi/delaybuf_18_clk
   [ERROR DPL-0036] Detailed placement failed.

All five buffers that failed stood at y = 141.75 um, the core's top edge.
The clock pins of the SRAMs lie at their north ends (``clk`` at 41.66 um of
42.0), and the north macro row was flush with the core's top edge. The tree
builder put the buffers for these pins next to them, over the macros, where
the nearest row was 44 um away, beyond the legalizer's reach of 100 rows.

``flow/floorplan.tcl`` now leaves a strip of 12 rows (3.24 um) between the
north row and the core's top edge. With the 2 um row halo, four tapped rows
run the full width of the block above the macros, and the next run
legalized every clock buffer.

Constraints lost after the scan swap
------------------------------------

The second run built the tree, and the repair in ``flow/cts_post.tcl``
then reported::

   [INFO RSZ-0094] Found 4500 endpoints with setup violations.
   worst slack max -4682.7
   worst slack min INF

The worst path ran from ``paddr[3]`` (5,000 ps input delay on ``pclk``) to
an APB read register against a ``max_delay`` of 943 ps, and no hold check
was left anywhere. The constraints that the flow had carried since the
floorplan (``2_floorplan.sdc``, written by ORFS after the scan swap) read::

   set_max_delay -ignore_clock_latency\
       -from [get_clocks {pclk}] 943.0000
   set_false_path -hold\
       -from [get_clocks {clk}]

The committed constraints bound each crossing to named synchronizer and
configuration registers. The scan swap destroys every flop and makes it
again under the same name, so the exceptions held in that session lost
their ``-to`` objects, and ``write_sdc`` saved them as bounds on every path
from each clock. Every stage from global placement on had timed against
them. The repair had spent 1,307 Vt swaps on paths that were not late.

The Makefile now copies ``constraints/lulo_sce_flow.sdc`` over
``2_1_floorplan.sdc`` right after the floorplan step, before any later stage
reads it. After that, the placed design's timing in the flow matched a fresh
session with the committed constraints (+25.6 ps after global placement),
and the tree stage's repair started from 1,288 real setup misses.

.. list-table::
   :header-rows: 1

   * - Figure after the tree, fresh session, slow corner
     - Damaged constraints in the flow
   * - Setup WNS, functional mode (ps)
     - -60.9
   * - Setup TNS, functional mode (ps)
     - -135.4
   * - Hold WNS, fast corner (ps)
     - -146.2
   * - Mean ``clk`` register arrival (ps)
     - 441
   * - SRAM clock arrivals (ps)
     - 457 to 527

With the committed constraints in the flow
------------------------------------------

The third run built the tree on the placement of :doc:`place`. Its repair
fixed setup first and then hold::

   [INFO RSZ-0051] Resized 211 instances: 85 up, 0 up match, 0 down, 126 VT
   [INFO RSZ-0046] Found 2187 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4175 hold buffers.

Hold repair spent most of its time on ``change_detect/beat_data[98]``, a
luma port register, stuck at -89 ps while it buffered other endpoints.

.. list-table::
   :header-rows: 1

   * - After the tree, fresh session, placement parasitics
     - Damaged constraints in the flow
     - Committed constraints
   * - Setup WNS, functional mode, slow corner (ps)
     - -60.9
     - -0.5
   * - Setup TNS (ps)
     - -135.4
     - -0.5
   * - Hold WNS, fast corner (ps)
     - -146.2
     - +1.5
   * - Mean ``clk`` register arrival (ps)
     - 441
     - 455
   * - SRAM clock arrivals (ps)
     - 457 to 527
     - 486 to 577
   * - Worst setup skew between gated ``clk`` branches (ps)
     - 348
     - 345

The one setup miss is ``res_tvalid``, the reset-gated handshake of
:doc:`place`. The SRAMs are clocked 31 to 122 ps after the mean register
arrival, where the plan wants them about 40 ps before it, and the 4,175
hold buffers follow largely from that and from port registers far from the
mean. Neither the separate SRAM branch nor the port register placement
within 30 ps of the mean is written yet. Routing has not been run on this
tree.
