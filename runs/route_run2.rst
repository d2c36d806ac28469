Second routing run: own clock branches and leakage recovery
==========================================================

The run of commit c5a7624 from synthesis (8 threads to the global route),
with the clock tree of :doc:`clock_tree` (own branches for the SRAMs and the
port registers, leakage recovery after the tree). Its detailed routing was
stopped in the second iteration and started again from the same global
route with the iteration limit of commit 839e28e and 12 threads.

Global route
------------

No overflow on any layer; the reserved M7 bands stayed empty::

   M2              562287        183017           32.55%             0 /  0 /  0
   M3              704744        164893           23.40%             0 /  0 /  0
   M7              310619          1529            0.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 385663 um

Leakage recovery had left the design with +6.8 ps at SS on placement
parasitics; with global-route parasitics 217 endpoints failed setup (-17.6 ps
at worst). The repair after global routing closed them and then hold::

   [INFO RSZ-0094] Found 217 endpoints with setup violations.
       final | ... |    0.178 | ... | compute/mac_array/output_row\[0\].product\[13\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 246 hold buffers.
   Design area 15626 um^2 57% utilization.

Bounding ``scan_en`` into ``pclk`` to 4 ns in the flow constraints removed the
1,206 setup endpoints of the first routing run's repair.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes (12 threads)
     - CPU hours
   * - 0
     - 11,711
     - 20
     - 3.7
   * - 1
     - 1,388
     - 30
     - 5.6
   * - 2
     - 952
     - 22
     - 3.4
   * - 3
     - 22
     - 15
     - 2.0
   * - 4 (guides tiles)
     - 3
     - 9
     - 0.2
   * - 5 (guides tiles)
     - 3
     - 0.2
     -
   * - 6 and 7 (stubborn tiles)
     - 3
     - about 30 each
     -

The first iteration's violations were nearly all on M2 and M3 (of 11,711:
2,647 rechecks, 1,938 end-of-line keep-outs and 1,094 shorts on M2; 1,273
spacing and 1,522 rechecks on M3). The first iteration costs the same CPU
time as in :doc:`route_trial` (3.7 against 3.8 hours); with 12 threads it took
half the time.

ECO on the routed block
-----------------------

Extracted with the kit's rules and read at both corners, the routed block
missed by little::

   [INFO FLW-0920] ECO before: setup WNS -4.4 ps, TNS -8.2 ps, hold WNS -13.2 ps
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.

The first attempt stopped at ``detailed_route`` on its layer arguments
(DRT-0509). The second, with the layers from the global-route settings, took
8 minutes of pin access and then reported, for the wires of the four hold
buffers and the nets around them::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 556714 violations.

It was stopped there. The ECO stage now repairs setup by Vt swaps only,
which keep every pin shape, and leaves the hold misses open unless the
routing ECO is asked for (``ECO_ROUTING=1``); why the incremental route
treats the routed block so is not yet found.

Third attempt: setup by Vt swaps only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``repair_timing`` with ``-match_cell_footprint`` and the skip options, and
then with ``-skip_pin_swap -skip_gate_cloning`` alone, stopped on signal 11
when the incremental global router was not started; inside
``global_route -start_incremental`` it ran, and the stage checks afterwards
that every move was a Vt swap::

   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO FLW-0920] ECO after Vt-only setup repair: setup WNS 7.2 ps, TNS 0.0 ps, hold WNS -13.2 ps
   [WARNING FLW-0922] ECO: hold misses left open, routing ECO off

Two hold misses are left, both on scan inputs of stream port registers, whose
clock branches were among the late ones (slow corner, flow constraints with
``scan_en`` free)::

   compute/buffers/write_data[50]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  456.08  442.84  -13.23 (VIOLATED)
   change_detect/beat_data[85]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  459.92  454.63   -5.29 (VIOLATED)

Sign-off times them in both modes: the scan inputs' timing arcs stay in
the functional mode, where ``scan_en`` is held at 0. Leakage recovery
started from RVT 77.2%, LVT 18.7%, SLVT 4.1%.

Detailed routing of the routed database in a new session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To find why the routing ECO started from so many violations,
``detailed_route -droute_end_iter 1`` ran on ``5_2_route.odb`` with no change
at all, once as it was and once after an empty
``global_route -start_incremental`` / ``-end_incremental`` (3 threads each).
Both read all 504,396 guides and assigned tracks for every net again
(235,061 vertical and 158,937 horizontal wires), as the ECO's route had. The
first went on with 0 violations to 20% of the iteration and then stopped::

   [ERROR DRT-1231] Pin compute/result_port/out_entry\[49\]$_DFFE_PP_/SE does not have access point

The second was stopped at the same point. A routing ECO on this block
therefore costs about as much as a first detailed route and is not part of
the default ECO stage.

First sign-off run: two faults of the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO of the third attempt, the final stage and ``make handoff`` ran
through, and ``signoff run signoff/lulo_sce.toml`` on that GDS found two
faults of the ECO stage, neither of them seen by the flow:

- Seven nets had lost their wires (``routing`` and ``lvs``, item opens;
  ``parasitics`` at every corner)::

     fail opens: 7 of 64307 signal nets open: change_detect/_0102_ (change_detect/beat_data[82]$_DFF_P_/QN
       on M1 at 4.169 24.804 um does not reach change_detect/hold4367/A), ...

  The detailed route's database had their wires and the ECO's result had
  not: the incremental global router around ``repair_timing`` had removed
  them, though the repair had changed none of their cells.
- The router's patch wires were gone, so the routing rules read 15,486
  M2 minimum-area misses and 3,366 M3 corner-spacing misses, and the kit's
  deck 22,926 V1 enclosure misses. The sign-off note names the cause:
  ``extract_parasitics`` drops patch wires, and the ECO session extracted
  before it wrote the database.

The ECO stage was changed (commits 449993f, 0542e4c, ea3513a): the
extraction runs in a session of its own that writes only the SPEF; setup is
repaired by the stage's own Vt swaps along the failing paths (cells on the
launch clock path and hold buffers are left alone, and a round that worsens
hold is taken back); and ``flow/check_wires.tcl`` compares the routed nets
of the detailed route's database with the ECO's result. On the first ECO
result that check fails::

   FAIL: 7 of 64305 routed nets lost their wires: change_detect/_0100_, change_detect/_0102_, ...

Second sign-off run
~~~~~~~~~~~~~~~~~~~

The ECO stage of commit ea3513a on the same detailed route::

   [INFO FLW-0920] ECO before: setup WNS -4.4 ps, TNS -8.2 ps, hold WNS -13.2 ps
   [INFO FLW-0920] ECO setup round 1, 31 Vt swaps: setup WNS 7.2 ps, TNS 0.0 ps, hold WNS -13.2 ps
   Round 1: RVT 51996 (81.7%), LVT 10586 (16.6%), SLVT 1073 (1.7%), setup WNS 4.3 ps TNS 0.0 ps (SS), hold WNS -6.5 ps (FF), leakage 35.11 uW (TT)
   PASS: all 64305 routed nets keep their wires

Then ``make final``, ``make handoff`` and ``signoff run
signoff/lulo_sce.toml -j 5 --record``, which wrote ``runs/signoff.csv``::

   SIGNOFF FAIL lulo_sce (not signed off): 7 passed; failed: gatesim, equiv, rtl, crossings, placement,
   macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
   exceptions, record; open: structure, slack, clocks, electrical
   figures: ... cell_area_um2=8023.2 wire_length_um=2.977e+05 power_mw=79.652 period_ns=0.943
   setup_slack_ns=0.00435 hold_slack_ns=-0.013107 ...

Every failed group failed only on its pending row (``nothing fails under
the pending row ...: remove the row``): all their items passed on this
block, among them routing and the kit's deck (on 60 of 300 windows), LVS
by tracing, equivalence, gate-level simulation, crossings, IR drop (0.99%
VSS, 0.90% VDD over the M9 pins) and power (79.65 mW on the workload at
TT, 60.1 mW of it in the SRAMs' Liberty figures). What is open:

.. list-table::
   :header-rows: 1

   * - Group
     - Item
     - Figure
   * - structure
     - constant outputs, unread inputs
     - ``desc_data[13:15]``, ``[23]``, ``[31]`` constant and ``paddr[1:0]``
       unread; both as the interface specifies, and allowed since
   * - slack
     - hold, both modes, SS, TT and FF
     - -13.1 ps at SS from ``scan_in[0]`` to
       ``compute/buffers/write_data[50]`` SI; -5.0 ps at FF from
       ``change_detect/tiles_detected[3]`` to ``change_detect/beat_data[85]``
       SI; 2 endpoints each. Both capture registers sit on the late
       port-register branches. Setup +4.35 ps
   * - clocks
     - port skew, SS and TT
     - 70.2 ps at SS against at most 47.2 (``compute/result_port/out_entry[44]``
       at 474.3 ps, mean 404.1); 32 of 335 port registers over
   * - clocks
     - clock slew, TT
     - 69.3 ps against at most 60 at ``compute/sequencer/assembly[11]``; 4 of
       5,905 pins over
   * - electrical
     - slew, SS
     - 59 pins over 320 ps; worst 358.3 ps at ``compute/sequencer/_1263_/C``,
       the others in the register file's write-data fan-out by 1 to 2%

The project's own checks on the same database (``make own-checks``): scan
shift, four-state RTL and netlist runs, floorplan, Vt mix (RVT 81.7%, SLVT
1.7%, TT leakage 23.7 uW) and M7 bands pass; the clock report, now with the
extracted SPEF, fails:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register insertion (min / mean / max), skew
     - SRAMs before the register mean (mean; latest two)
     - Port registers to the mean (worst)
     - Register clock slew (max)
   * - SS
     - 387.8 / 416.1 / 504.8 ps, 117.0 ps
     - 28.5 ps; in1_hi 5.4, in1_lo 10.5
     - +69.4 ps
     - 72.8 ps
   * - FF
     - 209.9 / 228.9 / 312.6 ps, 102.8 ps
     - 21.3 ps; in1_hi 6.6, in1_lo 8.3
     - +47.0 ps
     - 69.1 ps
   * - TT
     - 274.5 / 297.1 / 383.5 ps, 109.0 ps
     - 23.6 ps; in1_hi 5.8, in1_lo 8.8
     - +53.4 ps
     - 69.3 ps

With extracted parasitics the register skew is 117 ps at SS, half the
237 ps read on placement parasitics after the tree.

.. image:: route_run2.png
   :alt: Routed layout of the run of c5a7624, supplies hidden

The routed block, supplies hidden (``flow/layout_image.tcl`` on
``6_final.odb``).
