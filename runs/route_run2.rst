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

In the functional mode ``scan_en`` is 0 and these paths are not timed; the
``shift`` mode times them. Leakage recovery started from RVT 77.2%, LVT
18.7%, SLVT 4.1%. The final stage, GDS and the sign-off run on this block
had not been run when this record was written.
