Placement of the full design
============================

This run took the current RTL through synthesis, the floorplan of
``flow/floorplan.tcl`` and ``flow/pins.tcl``, the scan swap, the grid of
``flow/pdn.tcl``, timing-driven global placement, scan stitching, port
buffering, design repair and detailed placement (``make place``, then
``make place-report``). Timing is the functional mode at the slow corner
with ideal clocks, scan flops, clock gates, 5% derates, 10% on the SRAMs and
28 ps of setup uncertainty.

Two earlier attempts shaped it. The first stopped in the floorplan stage::

   Error: floorplan.tcl, 157 no reset synchronizer stage matched *u_core_reset.* *u_apb_reset.*

and its constraints matched none of the crossing registers
(``[WARNING STA-0349] instance 'u_start_sync.stage1*' not found``). Both
used names from before the RTL landed, and both were then taken from the
netlist. The second placed the design against constraints that the flow
had damaged after the scan swap (see :doc:`clock_tree`), so its timing-driven
placement chased APB paths held to 943 ps. Judged afterwards with the
committed constraints it gave +63.9 ps.

Results
-------

::

   worst slack max 25.9
   tns max 0.0
   worst slack min -5.8
   clk setup endpoints failing: 0
   pclk setup endpoints failing: 0
   Cells 7204.7 um2, macros 7525.1 um2, core 27279.5 um2, utilization 54.00%
   Vt: RVT 28763 (51.0%), LVT 6441 (11.4%), SLVT 21219 (37.6%)
   scan_swap: 5901 flops swapped to SDFHx1, 4 reset synchronizer stages kept

The eight chains came out at 728 or 729 flops on ``clk`` and 765 on
``pclk``. Global placement ended at an overflow of 0.194 with its own
congestion estimate at 1.00. A trial global route of the earlier placement,
with the platform's layer adjustment of 0.25, found no overflow at all and
used 15.6% of the tracks on M2 to M7 (0.8% on M7, whose reserved bands are
taken out of its resources). ``make ci-flow`` passed::

   [INFO FLW-0933] Constraints, 10 macros and the supplies pass after global placement.

The layout picture is ``runs/place.png``. The buffer pairs stand along the
north edge with their channels clear, the weight memory sits west of the
MAC array with its pins facing it, and the mask memory stands on the south
edge beside the change detector.

Worst paths
-----------

The worst setup paths are the stream handshakes, because each ready and
valid is gated by the synchronized core reset on its way to the port
(slow corner, ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Fanout
     - Delay
     - Arrival
   * - ``core_reset_sync/second_stage`` CLK to QN (DFFHQNx1)
     - 1
     - 74.9
     - 74.9
   * - ``core_reset_sync`` bypass mux, OAI21x1 (215 ps slew)
     - 4
     - 73.8
     - 148.7
   * - repair buffer BUFx5
     - 9
     - 93.9
     - 242.5
   * - ``compute/result_port`` inverter INVx1
     - 5
     - 101.2
     - 343.8
   * - ``compute/result_port`` NOR2x1
     - 2
     - 54.4
     - 398.1
   * - port buffer BUFx2
     - 1
     - 62.8
     - 460.9
   * - ``res_tvalid``
     -
     - 8.2
     - 469.1

The required time is 495.0 (943 less 28 of uncertainty and the 420 ps
output budget), which leaves 25.9 ps. ``tile_tready`` (36.2),
``luma_tready`` (43.3) and ``desc_valid`` (80.8) follow the same route.
The synchronized reset reaches every stream port through one OAI21 and a
shared buffer tree. A registered copy of the synchronized reset at each
port's register slice would remove most of the 343 ps spent before the NOR2,
which is an RTL change.
The worst internal path ends at the requantizer output register (94.1 ps).
The weight word reaches its registers 42 ps after the macro's derated 240 ps
read.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stand-in constraints, M5 at 5.4 um
     - Damaged constraints in the flow
     - Committed constraints
   * - Setup WNS, slow corner (ps)
     - +64.5
     - +63.9
     - +25.9
   * - Hold WNS, fast corner, before the tree (ps)
     - -5.4
     - -6.3
     - -5.8
   * - Utilization
     - 54.01%
     - 54.21%
     - 54.00%
   * - Static IR drop VDD / VSS, slow corner
     - 3.42% / 3.02%
     - 2.16% / 2.06%
     - 1.83% / 1.75%

The first column is a scratch run on an earlier RTL with crossing
constraints written by clock, used only to develop the floorplan and grid.
The last column also has the clock strip of 12 rows above the north macro
row. All figures are judged in a fresh session with the committed
functional constraints. Between the last two columns the worst path moved
from the source mux into the MAC array's pixel registers (then +63.9, now
at least +94) to the stream ports (then at least +72, now +25.9).

CI check on a bad input
-----------------------

``flow/ci_checks.tcl`` was run once on a damaged copy of an earlier
globally placed database, with the mask memory turned to R90, the weight
memory moved 4 um west and 8 um south, the VSS connection rule removed with
one tap cell's VSS pin opened, and a line naming a register that does not
exist added to constraints that still left ``scan_en`` without an input
delay. It failed with::

   [WARNING FLW-0931] SDC: [WARNING STA-0349] instance 'no_such_register*' not found.
   [WARNING FLW-0931] SDC: [WARNING STA-0471] no valid objects specified for -from.
   [WARNING FLW-0931] 5992 unconstrained endpoints
   [WARNING FLW-0931] compute/buffers/weight_mem/macro pin rd_out[0] is off the M4 tracks
   [WARNING FLW-0931] scheduler/mask_mem/macro lies outside the core
   [WARNING FLW-0931] scheduler/mask_mem/macro has orientation R90, which turns its pins off the vertical edges
   [WARNING FLW-0931] 1529 supply pins are unconnected

The overlap test did not fire on that copy, because the turned mask memory
no longer met the moved weight memory.

Not yet run
-----------

Hold is not repaired before the tree. ``signoff run --early`` was not run,
because the block's sign-off configuration does not exist yet. The IR
figures are the flow's own estimate at the slow corner with default
activity. Loading the corners, STA-1111 warns that the XOR, XNOR and HA
arcs of the SIMPLE RVT fast library do not match those of the slow library.
Fast-corner figures on those cells have not been checked.
