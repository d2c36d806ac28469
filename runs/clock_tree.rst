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

Own branches for the SRAMs and the port registers
-------------------------------------------------

Run of commit c5a7624, from synthesis, 8 threads. ``flow/clock_branches.tcl``
takes the ten SRAM clock pins and the 326 ungated registers on stream port
paths off ``clk`` before the tree is built, and after it hangs each SRAM and
each of 32 register clusters on a buffer of its own, tapped from the ungated
tree through a chain of delay stages. The taps, stage counts and the final
buffer's Vt are corrected over 16 rounds from measured arrivals at the slow
corner (placement parasitics)::

   [INFO FLW-0901] Clock branches: 10 SRAM clock pins and 326 port registers in 32 clusters taken off clk before the tree
   [INFO FLW-0906] Clock branches round 1: register mean 483.1 ps, worst branch error -235.9 ps, 42 branches changed
   [INFO FLW-0906] Clock branches round 8: register mean 487.3 ps, worst branch error 27.0 ps, 17 branches changed
   [INFO FLW-0906] Clock branches round 16: register mean 487.2 ps, worst branch error -17.1 ps, 9 branches changed

After the last legalization, 35 of the 42 branches were within 20 ps of
their targets, five were 27 to 41 ps late and two 87 and 92 ps late. The
loop kept changing a few branches up to its last round and did not measure
after its last change: a tap on a wide tree net moves by up to 90 ps when
other taps or the legalizer change that net's wiring.

``scripts/clock_report`` on the database after the stage (placement
parasitics, no derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - TT
   * - Register insertion, mean (ps)
     - 485.8
     - 285.5
     - 358.5
   * - Register skew (ps)
     - 236.9
     - 215.3
     - 223.5
   * - SRAMs before the register mean, mean (ps)
     - 35.0
     - 29.3
     - 31.0
   * - SRAMs outside 20 to 60 ps early
     - 2
     - 6
     - 5
   * - Port registers, worst offset from the mean (ps)
     - +102.6
     - +116.2
     - +103.2
   * - Port registers, mean offset (ps)
     - +26.3
     - +19.8
     - +22.8
   * - Register clock slew, worst (ps)
     - 90.6
     -
     - 87.5

The worst port registers are those of the two late branches. The slew
misses at 13 registers of one gated branch: the tree builder put the leaf
buffer of ``compute/sequencer/assembly_clk`` 47 um below its registers,
which lie in a row 50 um long in the clock strip.

The post-tree repair then fixed 3 setup endpoints and inserted 4,620 hold
buffers, and leakage recovery (25 ps setup margin) ran four rounds::

   Start: RVT 34460 (55.2%), LVT 6552 (10.5%), SLVT 21375 (34.3%), setup WNS 3.6 ps TNS 0.0 ps (SS), hold WNS 4.2 ps (FF), leakage 297.00 uW (TT)
   Round 4: RVT 48671 (78.0%), LVT 11242 (18.0%), SLVT 2474 (4.0%), setup WNS 6.8 ps TNS 0.0 ps (SS), hold WNS 4.2 ps (FF), leakage 52.41 uW (TT)

Changes tried on copies, not yet in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both were run on a copy of the first routing run's tree and on this run's
tree, outside the flow:

- Every branch keeps at least one delay stage, and the first stage stands
  next to the tap's driver, so a tap net carries only a short stub and its
  wiring no longer shifts the branch. The last round only measures, and
  each branch falls back to the best setting it had. On the copy the worst
  branch ended at +29 ps and 37 of 40 branches within 10 ps (against +92 ps
  and 27 of 42 within 10 ps in this run).
- Clock buffers whose registers see more than 50 ps at SS move to the median
  of their sinks before the branches are hung. On this run's tree that moved
  the one buffer above and left no register clock pin above 50 ps at SS.
