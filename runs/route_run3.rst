Third routing run: clean checkout, steadier clock branches, M5 at 4.05 um
=======================================================================

``make route NUM_CORES=10`` and then ``make signoff NUM_CORES=14`` in a fresh
clone with an empty build folder. The flow stages up to routing are those of
commit 7d3dd49 (the same inputs as the merge 2970765 on the main line);
the ECO stage, the final stage and the sign-off run are those of 2970765.
Against the run of c5a7624 (:doc:`route_run2`) it has the clock branches
that place the first delay stage at the tap driver and keep the best
configuration found (FLW-0908), the clock slew repair before the branches
are attached (FLW-0909), M5 straps at 4.05 um instead of 2.7 um, the slew
repair after global routing at a 15% margin, and the frozen outline check
in the floorplan script (FLW-0913 read the core of 195.426 x 139.590 um).

Clock tree stage
----------------

The branches settled within 13.8 ps of their targets in the flow's own
measure (register mean 480.4 ps, set-back of two branches to their best
round)::

   [INFO FLW-0906] Clock branches round 16: register mean 480.4 ps, worst branch error 13.8 ps, 0 branches changed
   [INFO FLW-0908] Clock branches: 2 branches set back to their best configuration
   [INFO RSZ-0032] Inserted 3147 hold buffers.
   Round 1: RVT 38026 (62.5%), LVT 20115 (33.0%), SLVT 2745 (4.5%), setup WNS 0.9 ps TNS 0.0 ps (SS), hold WNS 7.5 ps (FF), leakage 67.80 uW (TT)

The run of c5a7624 needed 4,620 hold buffers after its tree. The stage took
34 minutes.

Global route
------------

No overflow on any layer; M7 is 0.43% used, outside the reserved bands::

   M2              562544        181027           32.18%             0 /  0 /  0
   M3              725252        163785           22.58%             0 /  0 /  0
   M7              310575          1326            0.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 381176 um

The slew repair at its 15% margin found 231 slew violations and resized 150
cells and inserted 217 buffers; setup repair closed 219 endpoints to
+0.052 ps, and hold repair inserted 220 buffers. Design area 15,524 um2
(57%). 16 minutes.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
   * - 0
     - 10,821
   * - 1
     - 904
   * - 2
     - 495
   * - 3
     - 22
   * - 4 (guides tiles)
     - 1
   * - 5 (guides tiles)
     - 1
   * - 6 (stubborn tiles)
     - 0

1 hour 36 minutes on 10 threads (12.3 CPU hours for the routing itself),
against 1 hour 55 minutes on 12 threads for the run of c5a7624 with M5
straps at 2.7 um. Wire length 292,562 um, 551,751 vias; 1,013 um on M7.

ECO stage
---------

Extracted in its own session and read at both corners, the routed block
met setup and missed hold by under 1 ps at two endpoints (flow
constraints, ``scan_en`` free)::

   [INFO FLW-0920] ECO before: setup WNS 3.4 ps, TNS 0.0 ps, hold WNS -0.6 ps
   compute/result_port/entry[2].content[42]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  249.39  248.75   -0.64 (VIOLATED)
   compute/buffers/in0_lo/macro/wd_in[5] (fakeram_256x64)  252.28  251.79   -0.49 (VIOLATED)

No setup repair was needed; the hold misses are left open by the ECO stage
(no routing ECO). The run of c5a7624 had -4.4 ps of setup and -13.2 ps of
hold at the same point.
