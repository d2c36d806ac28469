Runs
====

Each run that decided something has its own record. Timing is setup at the
slow corner in the functional mode and hold at the fast corner, in ps, with
ideal clocks before the tree. Overflow is global placement's final overflow.
Area is standard cells without taps plus macros, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - First synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 6,762.0 + 7,525.1
     - :doc:`first_synthesis`
   * - Floorplan with names from before the RTL
     - failed in the scan swap
     -
     -
     -
     -
     -
     -
     - :doc:`place`
   * - Stand-in constraints, M5 at 5.4 um
     - detailed placement
     - +64.5
     - 0
     - -5.4
     - 0.193
     - not run
     - 7,208.5 + 7,525.1
     - :doc:`power_grid`
   * - Damaged constraints in the flow, M5 at 2.7 um
     - detailed placement
     - +63.9
     - 0
     - -6.3
     - 0.194
     - not run
     - 7,263.6 + 7,525.1
     - :doc:`place`
   * - Same, on to the tree with the north row flush with the core edge
     - failed in the tree stage (DPL-0036)
     -
     -
     -
     -
     -
     -
     - :doc:`clock_tree`
   * - Same, with a clock strip of 12 rows
     - clock tree, after repair
     - -60.9
     - -135.4
     - -146.2
     - 0.194
     - not run
     -
     - :doc:`clock_tree`
   * - Committed constraints in the flow, clock strip
     - detailed placement
     - +25.9
     - 0
     - -5.8
     - 0.194
     - not run
     - 7,204.7 + 7,525.1
     - :doc:`place`
   * - Same, on to the tree
     - clock tree, after repair
     - -0.5
     - -0.5
     - +1.5
     - 0.194
     - not run
     -
     - :doc:`clock_tree`
   * - Leakage recovery trial on the placed design
     - placement, Vt recovered (placement overlaps)
     - +4.1
     - 0
     - -6.3
     -
     - not run
     -
     - :doc:`vt_recovery_trial`
   * - First routing run, from the tree above
     - detailed route, stopped in its second iteration
     - +0.3
     -
     - +10 (margin)
     - 0 (global route)
     - 12,204 after the first iteration
     - 15,674 (cells and macros)
     - :doc:`route_trial`
   * - First routing run, routed again on 6 threads
     - detailed route, stopped in its eighth iteration (stubborn tiles)
     -
     -
     -
     - 0 (global route)
     - 3 after the sixth iteration
     -
     - :doc:`route_trial`
   * - Own clock branches and leakage recovery (commit c5a7624), tree stage
     - clock tree, after repair and leakage recovery
     - +6.8
     - 0
     - +4.2
     - 0.194
     - not run
     - 15,187 (cells and macros)
     - :doc:`clock_tree`
   * - Same, routed (iteration limit of commit 839e28e)
     - detailed route
     - +0.2 (global route)
     - 0
     - +10.0 (global route)
     - 0 (global route)
     - 0 after the seventh iteration
     - 15,626 (cells and macros, global route)
     - :doc:`route_run2`
   * - Same, ECO of commit ea3513a, final stage and sign-off
     - GDS, sign-off run
     - +4.35 (sign-off, SS)
     - 0
     - -13.1 (sign-off, SS, scan input)
     - 0 (global route)
     - 0 (sign-off routing rules and deck)
     - 8,023.2 cells (sign-off)
     - :doc:`route_run2`
   * - Clean checkout of 2970765 (branches v3, M5 at 4.05 um, slew margin 15%)
     - detailed route, ECO
     - +3.4 (extracted, flow constraints)
     - 0
     - -0.6 (extracted, flow constraints)
     - 0 (global route)
     - 0 after the seventh iteration
     - 15,524 (cells and macros, global route)
     - :doc:`route_run3`
   * - Hand-off views from the clean checkout of 2970765
     - hand-off views and their checks
     - +3.46 (func, SS, extracted)
     - 0
     - -0.64 (func, FF, extracted)
     -
     - not run
     - 7,921.0 cells
     - :doc:`handoff`
   * - Release run of a2a6e70 (hold margin 20 ps, wires cut at 70 um, slow library copy), detailed route killed by the out-of-memory killer
     - third iteration of detailed route
     - -1.1 (global route)
     - -2.6 (global route)
     -
     - 0 (global route)
     - 636 after the second iteration
     - 15,780 (cells and macros, global route)
     - :doc:`route_run4`
   * - Same, detailed route restarted, ECO with SRAM clock branches, final stage, sign-off
     - GDS, sign-off run, hand-off
     - +4.11 (sign-off, SS)
     - 0
     - +10.24 (FF, sign-off)
     - 0 (global route)
     - 0 after the seventh iteration; 0 at sign-off
     - 8,177.2 cells (sign-off)
     - :doc:`route_run4`
   * - Routing ECO on the detailed route of 2970765, first attempt: incremental detailed route of 3 hold buffers
     - ECO detailed route, stopped at 80% of its first iteration (54 min, 20.9 GB)
     - +3.4 (extracted, before the ECO)
     - 0
     - -0.6 (extracted, before the ECO)
     -
     - 583 at 80% of the first iteration
     -
     - :doc:`eco_routing`
   * - Same, second attempt: guides for one changed net only, stored access points
     - ECO detailed route, stopped at 50% of its first iteration (26 min, 18.7 GB)
     -
     -
     -
     -
     - 298 at 50% of the first iteration
     -
     - :doc:`eco_routing`
   * - Same, third attempt: every other net held as a special net, 3 hold buffers
     - ECO detailed route of 6 nets in 2 min 58 s; all other nets keep their wires
     -
     -
     -
     -
     - 0 (router)
     -
     - :doc:`eco_routing`
   * - ECO stage with a hold margin of 2 ps (7 + 1 buffers), data of 2970765
     - ECO, two rounds of hold buffers, extracted
     - +1.8 (extracted, flow constraints)
     - 0
     - +2.2 (extracted, flow constraints)
     -
     - 0 (router)
     -
     - :doc:`eco_routing`
   * - ECO stage, default margin of 0 ps (2 + 1 buffers), data of 2970765
     - ECO, two rounds of hold buffers, extracted
     - +1.9 (extracted, flow constraints)
     - 0
     - +1.0 (extracted, flow constraints)
     -
     - 0 (router)
     -
     - :doc:`eco_routing`
   * - Hand-off model rehearsal on the placed database of the release run of 34f3509
     - hand-off timing views and ``scripts/liberty_compare``
     -
     -
     -
     -
     -
     -
     - :doc:`handoff_models`
   * - Release run: route at 54b8671, ECO, final stage, sign-off and hand-off at 34f3509
     - GDS, sign-off run, own checks, hand-off
     - +3.63 (sign-off, SS)
     - 0
     - +10.49 (FF, sign-off)
     - 0 (global route)
     - 0 after the seventh iteration; 0 at sign-off
     - 8,176.9 cells (sign-off)
     - :doc:`route_run5`
   * - Hold buffers by class on the release build of 34f3509, FF, sign-off extraction
     - diagnosis (``flow/diag/hold_classes.tcl``)
     -
     -
     -
     -
     -
     -
     - :doc:`hold_buffers`
   * - Run of 9938c45: scan stitched within clock groups, hold margin 8 ps, fresh clone, 8 threads
     - GDS, sign-off run with ``--record``, own checks; no hand-off
     - +2.04 (sign-off, SS)
     - 0
     - +3.03 (FF, sign-off)
     - 0 (global route)
     - 0 after the seventh iteration; 0 at sign-off
     - 7,831.7 cells (sign-off)
     - :doc:`route_run6`
   * - ECO trial on a copy of the build of 9938c45: leakage recovery margin 1.5 ps, three rounds (1cd3a47)
     - ECO stage, extracted
     - +0.3 (extracted, flow constraints)
     - 0
     - +3.0 (extracted, flow constraints)
     -
     -
     -
     - :doc:`route_run7`
   * - ECO trial on a copy of the build of 9938c45: port register branches, first version (stage delay taken from each branch's last stage), with the leakage recovery of d43ec8b
     - ECO stage, extracted
     - +1.6 (extracted, flow constraints)
     - 0
     - +3.0 (extracted, flow constraints)
     -
     - 0 (router, 2 nets)
     -
     - :doc:`route_run7`
   * - Run of 3b570b4 meant as release 1.2: route at d43ec8b, ECO, final, sign-off and hand-off at 3b570b4
     - GDS, sign-off run (FAIL: one corner-spacing violation on M3 from the ECO router), own checks, hand-off
     - +1.62 (sign-off, SS)
     - 0
     - +2.98 (FF, sign-off)
     - 0 (global route)
     - 0 after the seventh iteration; 1 at sign-off
     - 7,832.6 cells (sign-off)
     - :doc:`route_run7`
   * - ECO trial on a copy of the build of 3b570b4: rule check round the ECO nets and routing again with neighbours, whole ECO stage at 4 threads (c52c806), then the setup repair of the hold rounds (1671909) and the final stage
     - GDS; sign-off routing and slack groups only
     - +1.65 (sign-off, SS)
     - 0
     - +2.98 (FF, sign-off)
     -
     - 0 at sign-off (routing group)
     -
     - :doc:`eco_routing`
   * - ECO trial on a copy of the build of 3b570b4: leakage recovery in two passes, the second of one round (b241df1), repair step only
     - ECO stage, extracted
     - +1.0 (extracted, flow constraints)
     - 0
     - +3.0 (extracted, flow constraints)
     -
     -
     -
     - :doc:`route_run8`
   * - Release run 1.2: route at f48b4e4, ECO stage at b379130 (stopped on a violation its router could not clear), ECO and final stages, sign-off and hand-off at bf302ad
     - GDS, SIGNOFF PASS (29 checks, record within tolerance), hand-off
     - +1.65 (sign-off, SS)
     - 0
     - +4.25 (FF, sign-off)
     - 0 (global route)
     - 0 after the eighth iteration; 0 at sign-off
     - 7,832.5 cells (sign-off)
     - :doc:`route_run8`
   * - Release run 1.3: new run from RTL, route at 6870bd4 (register file's previous-value registers held in an APB reset), ECO and final stages, sign-off and hand-off at f3dbe74, 12 threads
     - GDS, SIGNOFF PASS (29 checks, record within tolerance), hand-off
     - +1.55 (sign-off, SS)
     - 0
     - +4.08 (FF, sign-off)
     - 0 (global route)
     - 0 after the seventh iteration; 0 at sign-off
     - 7,802.5 cells (sign-off)
     - :doc:`route_run9`
