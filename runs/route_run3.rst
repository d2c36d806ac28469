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

After leakage recovery: RVT 80.9%, LVT 17.4%, SLVT 1.7%, TT leakage of the
standard cells 34.8 uW in the flow's figure, 23.5 uW in ``scripts/vt_mix``;
all 62,636 routed nets kept their wires.

Sign-off run
------------

``make signoff`` (``signoff run signoff/lulo_sce.toml -j 14`` and the
project's own checks) in the same clone, at 2970765. The lock is not
compared there (N/A: the clone has no lock beside it); the run in the
project's own checkout compares it. Excerpt::

   SIGNOFF FAIL lulo_sce (not signed off): 25 passed; failed: clocks; open: slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=7921 wire_length_um=2.9256e+05 power_mw=79.618 period_ns=0.943
   setup_slack_ns=0.003463 hold_slack_ns=-0.000643 ...
   FAIL  clocks  16 of 17 items passed: nothing fails under the pending row lulo_sce:clocks: remove the row

Every clocks item passes now: port skew and clock slew included. Open:

- slack: hold -0.64 ps at FF, one endpoint in each mode
  (``compute/result_port/out_entry[44]`` QN to
  ``compute/result_port/entry[2].content[42]`` SI); setup +3.46 ps.
- electrical: 4 pins over the 320 ps slew limit at SS, worst 368.6 ps at
  ``compute/sequencer/_1362_/B`` (59 on the run of c5a7624).

Own checks: scan shift, four-state RTL and netlist, floorplan, Vt mix and M7
bands pass; the clock report fails on one SRAM:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register insertion (mean), skew
     - SRAMs before the register mean (mean; latest)
     - Port registers to the mean (worst)
     - Register clock slew (max)
   * - SS
     - 411.8 ps, 72.3 ps
     - 36.4 ps; in0_lo 0.4 ps
     - -25.8 ps
     - 52.8 ps
   * - FF
     - 225.9 ps, 78.3 ps
     - 37.2 ps; each within 20 to 60
     - -26.0 ps
     - 48.3 ps
   * - TT
     - 293.6 ps, 76.5 ps
     - 37.5 ps; each within 20 to 60
     - -25.6 ps
     - 49.0 ps

.. image:: route_run3.png
   :alt: Routed layout of the clean-checkout run, supplies hidden
