First placement of the full design
==================================

This run took the current RTL through synthesis, the floorplan of
``flow/floorplan.tcl`` and ``flow/pins.tcl``, the scan swap, the grid of
``flow/pdn.tcl`` (M5 at 2.7 um), timing-driven global placement, scan
stitching, port buffering, design repair and detailed placement
(``make place``, then ``make place-report``). Timing is the functional mode
at the slow corner with ideal clocks, scan flops, clock gates, 5% derates,
10% on the SRAMs and 28 ps of setup uncertainty.

An earlier attempt stopped in the floorplan stage::

   Error: floorplan.tcl, 157 no reset synchronizer stage matched *u_core_reset.* *u_apb_reset.*

and the flow constraints matched none of the crossing registers
(``[WARNING STA-0349] instance 'u_start_sync.stage1*' not found``). Both
used names from before the RTL landed. With those names taken from the
netlist, the swap kept the four reset synchronizer stages and the
constraints read clean.

Results
-------

::

   worst slack max 63.9
   tns max 0.0
   worst slack min -6.3
   clk setup endpoints failing: 0
   Cells 7263.6 um2, macros 7525.1 um2, core 27279.5 um2, utilization 54.21%
   Vt: RVT 28808 (50.7%), LVT 6837 (12.0%), SLVT 21219 (37.3%)
   scan_swap: 5901 flops swapped to SDFHx1, 4 reset synchronizer stages kept

Global placement ended at an overflow of 0.194 with its own congestion
estimate at 1.01 (411 tiles over, 0.47%). A trial global route of the placed
database with the platform's layer adjustment of 0.25 found no overflow at
all, at 15.6% of the tracks on M2 to M7 (M7 at 0.8%, with the reserved bands
taken out of its resources). ``make ci-flow`` passed::

   [INFO FLW-0933] Constraints, 10 macros and the supplies pass after global placement.

Worst path
----------

The worst setup path runs from the sequencer's source select through the
source mux into a pixel register of the MAC array (slow corner, ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Fanout
     - Delay
     - Arrival
   * - ``compute/sequencer/read_select[1]`` CLK to QN (SDFHx1)
     - 2
     - 87.9
     - 87.9
   * - inverter INVx2
     - 14
     - 64.5
     - 152.4
   * - repair buffer BUFx2
     - 28
     - 150.7
     - 303.0
   * - source mux AO22x1 (20 fF, 319 ps slew)
     - 1
     - 185.4
     - 488.5
   * - source mux AO21x1
     - 1
     - 113.5
     - 602.0
   * - source mux OR3x1
     - 2
     - 95.1
     - 697.1
   * - repair buffer BUFx2
     - 3
     - 84.9
     - 782.0
   * - ``compute/mac_array/output_row[0].pixel_copy[58]`` D
     -
     - 7.9
     - 789.9

The required time is 853.7 (943 less 28 of uncertainty and 61.3 of setup),
which leaves 63.9 ps. The select's fanout (14 loads, then 28 through one
buffer) takes 215 ps, and the first mux gate drives 20 fF across the array.
The next endpoints are the requantizer output (75.6 ps), the SRAM enables (152
ps on the mask memory) and the result port (207 ps). The weight word reaches
its registers 42 ps after the macro's derated 240 ps read and has 591 ps to
spare.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stand-in constraints, M5 at 5.4 um
     - Committed constraints, M5 at 2.7 um
   * - Setup WNS, slow corner (ps)
     - +64.5
     - +63.9
   * - Hold WNS, fast corner, before the tree (ps)
     - -5.4
     - -6.3
   * - Utilization
     - 54.01%
     - 54.21%
   * - Static IR drop VDD / VSS, slow corner
     - 3.42% / 3.02%
     - 2.16% / 2.06%

The first column is a scratch run on an earlier RTL with crossing
constraints written by clock, used only to develop the floorplan and grid.

Not yet run
-----------

The clock tree, routing and the final stage have targets but were not run.
Hold is not repaired before the tree. ``signoff run --early`` was not run,
because the block's sign-off configuration does not exist yet. The IR
figures are the flow's own estimate at the slow corner with default
activity. Loading the corners, STA-1111 warns that the XOR, XNOR and HA
arcs of the SIMPLE RVT fast library do not match those of the slow library.
Fast-corner figures on those cells have not been checked.
