Run of 3b570b4, meant as release run 1.2: sign-off fails on one routing rule
=============================================================================

This run was made as the release run of 1.2. Its sign-off failed on one
corner-spacing violation that the ECO stage's router left, so release 1.2 is
not made and release 1.1 stays the release.

We built the block from a fresh clone into an empty build folder, with the
Makefile's default of 8 threads. ``make route`` ran at commit d43ec8b. The
clone was then brought forward to commit 3b570b4, which changes only inputs
of the ECO stage (``flow/eco.tcl``, ``flow/clock_retune.tcl`` and the ECO
recipe of the Makefile), so make ran no earlier stage again. ``make final``,
``make signoff`` and ``make handoff`` ran on a copy of
the build folder with a second clone of 3b570b4, beside the sign-off, since
the two must not share one build; every stage there was up to date and
only the hand-off ran.

The run carries every change of release 1.2 against release 1.1
(:doc:`route_run5`), with RTL, die, pins and Vt limits as they were:

- scan chains stitched within clock groups, and a hold margin of 8 ps
  before routing, from the diagnosis in :doc:`hold_buffers` (first run in
  :doc:`route_run6`);
- leakage recovery after routing with a setup margin of 1.5 ps over three
  rounds, instead of 3 ps over one round;
- stream port register branches brought back near the register mean on the
  extracted block, before the other repairs;
- timing models that carry the block's OCV (:doc:`handoff_models`).

Synthesis to detailed routing took 3 hours 26 minutes, 128 minutes of it in
detailed routing (peak 23.0 GB), beside other work on the machine.
The ECO stage took 44 minutes, the final stage 8, the sign-off command
32 minutes on 8 threads and the hand-off 33 minutes.

Placement and tree
------------------

The scan stitch, the tree and its repair came out as in :doc:`route_run6`
to within five cells of the tree's recovery::

   [INFO FLW-0919] Scan stitch: 94 clock groups, 335 hops between groups, 21538 um of hops between flops
   [INFO RSZ-0032] Inserted 1484 hold buffers.
   Start:   RVT 31395 (52.6%), LVT 6849 (11.5%), SLVT 21437 (35.9%), setup WNS 4.7 ps TNS 0.0 ps (SS), hold WNS 7.9 ps (FF), leakage 298.45 uW (TT)
   Round 4: RVT 46142 (77.3%), LVT 11183 (18.7%), SLVT 2356 (3.9%), setup WNS 4.8 ps TNS 0.0 ps (SS), hold WNS 7.0 ps (FF), leakage 50.65 uW (TT)

Global routing ended with no overflow (M2 33.7%, M3 23.7%, M7 0.42%). Its
repair added 315 buffers for slew, 542 for setup and 23 hold buffers, and
ended setup at +0.146 ps. Detailed routing went from 11,560 violations to 0
in seven iterations (11,560 / 856 / 497 / 19 / 4 / 4 / 0).

ECO stage
---------

The extracted block started the ECO stage at +7.4 ps of setup and +2.5 ps
of hold. Two port register branches stood more than 20 ps before the
register mean, and each took a delay stage next to its branch buffer, routed
by the ECO router with every other net held::

   [INFO FLW-0920] ECO before: setup WNS 7.4 ps, TNS 0.0 ps, hold WNS 2.5 ps
   [INFO FLW-0947] Port branch clkbranch_port_23 at -33.5 ps: one delay stage of 32.0 ps
   [INFO FLW-0947] Port branch clkbranch_port_27 at -29.9 ps: one delay stage of 32.0 ps
   [INFO FLW-0923] ECO: 4 nets to route, 61200 routed nets held
   [INFO FLW-0924] ECO routing: 0 violations, 0 of 4 nets unrouted, 0 antenna violations, 225 s

The other 28 branches stood within 20 ps (from -18.7 to +11.0 ps), so none
took a Vt swap. Extracted again, the block read +24.4 ps of setup: the worst
paths had ended at the registers of the two early branches. The SRAM
branches needed no swap; ``l1_hi`` and ``l2_lo`` stay 55.7 and 58.3 ps
early with no slower Vt left. The leakage recovery then ran three rounds
with its 1.5 ps margin::

   [WARNING FLW-0942] SRAM compute/buffers/l1_hi/macro at 55.7 ps: no Vt swap left on its branch
   [WARNING FLW-0942] SRAM compute/buffers/l2_lo/macro at 58.3 ps: no Vt swap left on its branch
   Start:   RVT 46258 (76.4%), LVT 11817 (19.5%), SLVT 2486 (4.1%), setup WNS 24.4 ps TNS 0.0 ps (SS), hold WNS 3.2 ps (FF), leakage 54.03 uW (TT)
   Round 1: 13871 candidates, 249 conflict edges, 13824 selected (13824 Vt, 0 size), 9474 undone
   Round 1: RVT 49336 (81.5%), LVT 10011 (16.5%), SLVT 1214 (2.0%), setup WNS 1.7 ps TNS 0.0 ps (SS), hold WNS 3.2 ps (FF), leakage 36.01 uW (TT)
   Round 2: RVT 49986 (82.5%), LVT 9361 (15.5%), SLVT 1214 (2.0%), setup WNS 1.7 ps TNS 0.0 ps (SS), hold WNS 3.2 ps (FF), leakage 35.30 uW (TT)
   Round 3: RVT 50013 (82.6%), LVT 9334 (15.4%), SLVT 1214 (2.0%), setup WNS 1.6 ps TNS 0.0 ps (SS), hold WNS 3.2 ps (FF), leakage 35.26 uW (TT)
   [INFO FLW-0921] ECO: 0 endpoints below the hold margin of 1 ps get a buffer
   PASS: 61200 routed nets keep their wires unchanged (0 of them written anew with the same shapes), 4 nets changed by the ECO are routed
   [INFO FLW-0920] ECO result, extracted: setup WNS 1.6 ps, TNS 0.0 ps, hold WNS 3.0 ps

Round 1 undid 9,474 of its 13,824 swaps, although the block started at
+24.4 ps, and the same share was undone in the run of 9938c45 at +2.0 ps.
So the start slack does not bound this recovery. The cause was not traced
in this run; a likely one is that the selection weighs each cell by its own
slack, while paths that share many swapped cells lose more than any one of
them allows, and the undo then takes back whole groups.

Hold buffers
------------

``flow/diag/hold_classes.tcl`` on the final database, FF, sign-off
extraction, as in :doc:`hold_buffers`. The target was at most 3,000.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
   * - Scan hop within a group
     - 409
     - 32
   * - Scan hop across groups
     - 3,595
     - 177
   * - Functional
     - 1,568
     - 796
   * - SRAM inputs
     - 224
     - 98
   * - Ports
     - 543
     - 404
   * - All (after the tree + after global routing + ECO)
     - 6,339 (6,103 + 236 + 0)
     - 1,507 (1,484 + 23 + 0)
   * - Area of the hold buffers
     - 462.1 um2
     - 109.9 um2

Before and after
----------------

Figures from sign-off unless another check is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (:doc:`route_run5`)
     - This run
   * - Standard cells (``scripts/vt_mix``)
     - 65,331
     - 60,561
   * - Hold buffers
     - 6,339
     - 1,507
   * - Cell area
     - 8,176.9 um2
     - 7,832.6 um2
   * - TT leakage of the standard cells (``scripts/vt_mix``)
     - 34.38 uW
     - 35.26 uW
   * - Power on the workload, TT
     - 79.79 mW
     - 79.62 mW (60.08 mW in the SRAMs)
   * - Clock skew (sign-off)
     - see :doc:`route_run5`
     - 62.4 ps
   * - Register skew / mean insertion, SS (``scripts/clock_report``)
     - 68.1 / 409.5 ps
     - 64.4 / 411.5 ps
   * - Setup, func, SS
     - +3.63 ps
     - +1.62 ps (``compute/requant/add_scale[0]`` to ``product_low[30]``)
   * - Hold, FF / TT / SS
     - +10.49 / +12.46 / +12.17 ps
     - +2.98 / +12.47 / +16.10 ps
   * - Setup, shift, SS
     - +706.3 ps
     - +678.4 ps
   * - Routed wire length
     - 297,450 um
     - 300,410 um
   * - Vt mix, RVT / LVT / SLVT
     - 83.0 / 15.4 / 1.6%
     - 82.6 / 15.4 / 2.0%
   * - Port registers against the register mean, SS (``scripts/clock_report``)
     - -20.7 to +15.3 ps
     - -19.6 to +11.4 ps (target 30 ps: met)
   * - Port skew (sign-off, limit 47.15 ps)
     - 21.4 ps
     - 20.1 ps
   * - Clock slew
     - 45.9 ps
     - 51.4 ps
   * - Static IR drop
     - 0.91% VDD, 0.99% VSS
     - 0.99% at most

Sign-off
--------

``make signoff`` ran the sign-off command and the own checks::

   FAIL  routing      5 of 6 items passed, 1414 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clkbranch_port_27_eco_delay_net6541 and
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lulo_sce (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The violation is ``Corner Spacing/M3: clkbranch_port_27_eco_delay_net6541
and compute/buffers/net5248 at 91.323 131.897 um``. The first net is the
output of the delay stage that the ECO stage put in front of
``clkbranch_port_27``; the second is a routed net that the ECO router held
as a special net while it routed the stage's nets. The ECO router reported
0 violations, so it does not check corner spacing against the shapes of a
held net. Every other check passed, the record included, so
``runs/signoff.csv`` stays as it was.

Own checks
----------

All pass: scan shift, four-state on RTL and netlist, floorplan, Vt mix, M7
bands, clock report (``OWN CHECKS PASS``)::

   CLOCK SS registers 4373 insertion_min_ps 382.4 insertion_mean_ps 411.5 insertion_max_ps 446.9 skew_ps 64.4
   PASS SS macro_offset: macros 42.7 ps before the register mean on average, each within 20.0 to 60.0 ps early
   CLOCK SS port_registers 326 offset_min_ps -19.6 offset_mean_ps -7.2 offset_max_ps 11.4 worst compute/result_port/out_entry[18]$_DFFE_PP_ on res_tdata[20]
   NOTE SS port_register_offset: worst -19.6 ps from the register mean, the plan's target is 30 ps (met)
   NOTE TT clock_slew: 51.4 ps at most at register clock pins, the specification's limit is 60 ps
   VT_MIX rvt_cells 50013 lvt_cells 9334 slvt_cells 1214 rvt_pct 82.6 slvt_pct 2.0 tt_leakage_uw 35.26

Hand-off
--------

``make handoff`` wrote every view and ended in ``HANDOFF CHECKS PASS``. The
views carry the block's OCV, late in the max views and early in the min
views::

   SS  PASS clock_to_output_max: 288 figures, worst view - block +0.35 ps (luma_tready fall), 0 beyond 2.0 ps
       PASS clock_to_output_min: 288 figures, worst view - block +0.22 ps (luma_tready rise), 0 beyond 2.0 ps
       PASS setup: 506 figures, worst view - block -0.00 ps (paddr[2] rise), 0 beyond 2.0 ps
       PASS hold: 502 figures, worst view - block -0.00 ps (pwdata[19] fall), 0 beyond 2.0 ps
       PASS clock_tree_max / clock_tree_min: 4 figures each, worst -0.00 ps
   FF  PASS clock_to_output_max: 288 figures, worst view - block -0.14 ps (pslverr fall), 0 beyond 2.0 ps
       PASS clock_to_output_min: 288 figures, worst view - block +0.10 ps (pslverr fall), 0 beyond 2.0 ps
       PASS setup: 506 figures, worst view - block +0.00 ps (paddr[3] rise), 0 beyond 2.0 ps
       PASS hold: 502 figures, worst view - block -0.00 ps (luma_tdata[24] fall), 0 beyond 2.0 ps
       PASS clock_tree_max / clock_tree_min: 4 figures each, worst +0.00 ps
   M7: 0 shapes inside the bands (signal, clock, supply, fill, pin)

These views belong to a block that failed sign-off and are not handed off.

What failed or went unchecked
-----------------------------

- Sign-off fails on one corner-spacing violation on M3 between a net that
  the ECO router routed and a net that it held (see above). The fix is in
  the ECO router: route the held nets that come near the ECO nets together
  with them, so that the router checks every rule between them, and have
  ``flow/check_wires.tcl`` accept those nets as rerouted. It is not made or
  run yet.
- TT leakage misses its target: 35.26 uW against 34.38 uW in release 1.1.
  This is the second attempt (the first, on a copy of the build of 9938c45,
  reached 34.20 uW unsigned). Round 1 undid 9,474 of 13,824 swaps although
  setup started at +24.4 ps.
- Setup at SS is +1.62 ps, the recovery's 1.5 ps margin; hold at FF is
  +2.98 ps.
- ``l1_hi`` and ``l2_lo`` stay 55.7 and 58.3 ps early at SS in the ECO
  stage's measure, inside the window, with no slower Vt left.
- The port branch stage delay of 32 ps rests on one measurement
  (``flow/clock_retune.tcl``).
- The ECO stage buffered no hold miss, so hold-buffer routing by the ECO
  router was not exercised; it routed the 4 nets of the two branch stages.
- Detailed routing took 128 minutes instead of 102 in the run of 9938c45,
  with a test of ``make ci`` and diagnosis sessions on the machine beside
  it.

.. image:: route_run7.png
