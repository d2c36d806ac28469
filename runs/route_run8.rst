Release run 1.2
===============

This is the release run of 1.2, commit bf302ad. It gave SIGNOFF PASS with
the lock compared and the record within its tolerance, and HANDOFF CHECKS
PASS.

We built the block from a fresh clone into an empty build folder, with the
Makefile's default of 8 threads. ``make route`` ran at commit f48b4e4. The
clone was then brought forward to commit b379130, which changes only inputs
of the ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl``,
``flow/check_wires.tcl`` and the ECO recipe of the Makefile), so make ran no
earlier stage again. The ECO stage stopped there (see below), and the clone
was brought forward to bf302ad, which changes ``flow/eco_route.tcl`` only;
``make final`` ran the ECO stage again from the detailed route, then the
final stage. ``make signoff`` followed, and ``make handoff`` ran on a copy of
the build folder with a second clone of the same commit, beside the
sign-off, since the two must not share one build.

Against the run of 3b570b4 (:doc:`route_run7`) the ECO stage changed:

- the rules are checked round every net that the ECO routed, in a session
  of its own, and the nets that a violation names are routed again with
  their held neighbours (:doc:`eco_routing`);
- the ECO router leaves a violation that it cannot clear to that check
  instead of stopping;
- the leakage recovery after routing runs a second pass of one round;
- a setup miss found by the extraction of the ECO result is repaired by Vt
  swaps in the hold rounds.

Synthesis to detailed routing took 3 hours 40 minutes, 2 hours 15 minutes of
it in detailed routing (peak 22.2 GB), beside trials of the ECO stage on
copies of other builds.

Placement, tree and routing
---------------------------

The scan stitch and the tree came out as in :doc:`route_run7`; the tree's
recovery ended within a few cells of it and global routing's repair added
550 buffers for setup instead of 542, so the run is not bit-identical to
that one (a known weakness)::

   [INFO FLW-0919] Scan stitch: 94 clock groups, 335 hops between groups, 21538 um of hops between flops
   [INFO RSZ-0032] Inserted 1484 hold buffers.
   Start:   RVT 31395 (52.6%), LVT 6849 (11.5%), SLVT 21437 (35.9%), setup WNS 4.7 ps TNS 0.0 ps (SS), hold WNS 7.9 ps (FF), leakage 298.45 uW (TT)
   Round 4: RVT 46139 (77.3%), LVT 11185 (18.7%), SLVT 2357 (3.9%), setup WNS 4.8 ps TNS 0.0 ps (SS), hold WNS 7.0 ps (FF), leakage 50.66 uW (TT)

Global routing ended with no overflow (M2 33.7%, M3 23.7%, M7 0.42%). Its
repair added 315 buffers for slew, 550 for setup and 23 hold buffers, and
ended hold at +8.0 ps in its own measure. Detailed routing went from 11,609
violations to 0 in eight iterations (11,609 / 923 / 550 / 35 / 6 / 5 / 5 / 0).

ECO stage at b379130
--------------------

The extracted block started at +6.0 ps of setup and +2.2 ps of hold. Two
port register branches stood more than 20 ps before the register mean
(``clkbranch_port_23`` at -33.5 ps, ``clkbranch_port_27`` at -29.3 ps) and
each took a delay stage. The ECO router then ended with one violation that
it could not clear, a short against a net that it held, and the stage
stopped, as it then did on any violation the router left::

   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   violation type: Short
     srcs: net:compute/result_port/_0035_ net:clkbranch_port_23_delay1_net
     bbox = (194.6830, 78.7140) - (194.7830, 78.7320) on Layer M2
   [ERROR FLW-0935] ECO routing failed: 1 violations, unrouted:

The router may not move a held net, so such a violation is for the rule
check that follows, which routes both nets again. Commit bf302ad makes the
router warn (FLW-0939) and go on.

ECO stage at bf302ad
--------------------

The port branch step made the same two stages. The router again left the
short, and the rule check found it and a corner-spacing violation on M3 at
the place where the run of 3b570b4 failed sign-off, now against another
held net. Both pairs were routed again in one round::

   [INFO FLW-0924] ECO routing: 1 violations, 0 of 4 nets unrouted, 0 antenna violations, 202 s
   [WARNING FLW-0939] ECO routing left 1 violations (5_eco_drc.rpt) to the rule check
   [INFO FLW-0957] ECO rule check: Short on M2 at (194.6830, 78.7140) - (194.7830, 78.7320) between compute/result_port/_0035_, clkbranch_port_23_delay1_net
   [INFO FLW-0957] ECO rule check: Corner Spacing on M3 at (91.3140, 131.9270) - (91.3320, 131.9300) between compute/buffers/_076_, clkbranch_port_27_eco_delay_net6549
   [INFO FLW-0958] ECO rule check around 4 nets routed by the ECO in 5_2_eco.odb: 2 violations, 4 nets to route again
   [INFO FLW-0923] ECO: 4 nets to route, 61206 routed nets held
   [INFO FLW-0924] ECO routing: 0 violations, 0 of 4 nets unrouted, 0 antenna violations, 133 s
   [INFO FLW-0958] ECO rule check around 6 nets routed by the ECO in 5_2_eco.odb: 0 violations, 0 nets to route again

Extracted again, the block read +22.6 ps of setup. The SRAM branches needed
no swap (``l1_hi`` and ``l2_lo`` at 55.4 and 58.2 ps early, with no slower
Vt left). The leakage recovery ran its two passes::

   Start:   RVT 46260 (76.4%), LVT 11827 (19.5%), SLVT 2480 (4.1%), setup WNS 22.6 ps TNS 0.0 ps (SS), hold WNS 3.1 ps (FF), leakage 53.99 uW (TT)
   Round 1: 13874 candidates, 376 conflict edges, 13817 selected (13817 Vt, 0 size), 9493 undone
   Round 2: 1259 candidates, 1285 conflict edges, 1139 selected (1139 Vt, 0 size), 525 undone
   Round 3: RVT 49921 (82.4%), LVT 9467 (15.6%), SLVT 1179 (1.9%), setup WNS 1.6 ps TNS 0.0 ps (SS), hold WNS 3.1 ps (FF), leakage 35.28 uW (TT)
   Round 1: 9239 candidates, 23697 conflict edges, 8145 selected (8145 Vt, 0 size), 5582 undone
   Round 1: RVT 51905 (85.7%), LVT 8062 (13.3%), SLVT 600 (1.0%), setup WNS 1.7 ps TNS 0.0 ps (SS), hold WNS 3.1 ps (FF), leakage 28.00 uW (TT)
   [INFO FLW-0921] ECO: 0 endpoints below the hold margin of 1 ps get a buffer
   [INFO FLW-0958] ECO rule check around 6 nets routed by the ECO in 5_route.odb: 0 violations, 0 nets to route again
   PASS: 61204 routed nets keep their wires unchanged (0 of them written anew with the same shapes), 4 nets changed by the ECO are routed: ...; 2 of 4 listed neighbours have new wires: compute/buffers/_076_, compute/result_port/_0035_
   [INFO FLW-0920] ECO result, extracted: setup WNS 1.7 ps, TNS 0.0 ps, hold WNS 4.4 ps

The extracted result agreed with the repair session (+1.7 ps), so no setup
round followed. The ECO stage took 75 minutes.

Leakage recovery, third attempt
-------------------------------

The release target of TT leakage (not above the 34.38 uW of release 1.1)
had been missed twice: 35.72 uW in the run of 9938c45 (:doc:`route_run6`)
and 35.26 uW in the run of 3b570b4 with a 1.5 ps margin over three rounds.
In both, round 1 undid about two thirds of its swaps. The cause, read from
the run of 3b570b4's log: with +24.4 ps of setup at the start, nearly every
cell's slack stood above the reach of the conflict search, which found 249
conflict edges among 13,871 candidates. Long paths then took many swaps at
once and failed, the undo took back 9,474 of 13,824 swaps, lightest first
and most of them innocent, and an undone move is not tried again in that
pass, so rounds 2 and 3 had only 1,208 and 70 candidates.

A second pass clears those rejections and meets slacks now near the margin,
where the conflict search does see the shared paths. Trials on a copy of
the build of 3b570b4, repair step only, extracted in a session of their
own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Second pass
     - TT leakage
     - Setup, SS
   * - f502fd7, second pass of three rounds (stopped after its second round)
     - round 1: 9,058 candidates, 18,656 conflict edges, 8,035 selected,
       5,309 undone; round 2: 1,085 candidates, 489 selected, 61 undone
     - 27.74 uW after round 1, 27.13 uW after round 2
     - +1.0 ps after round 1, +0.3 ps after round 2 (the session's figure)
   * - b241df1, second pass of one round
     - 9,049 candidates, 18,563 conflict edges, 8,038 selected, 5,336 undone
     - 27.75 uW
     - +1.0 ps extracted, hold +3.0 ps

Round 2 of the second pass saved 0.61 uW and took setup below the 1.5 ps
margin, so the flow runs one round in a later pass. In this run the second
pass took leakage from 35.28 to 28.00 uW with setup at +1.7 ps, and the
result passed sign-off at +1.65 ps.

Before and after
----------------

Figures from sign-off unless another check is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (:doc:`route_run5`)
     - Release 1.2 (this run)
   * - Standard cells
     - 65,331
     - 60,567
   * - Hold buffers (after the tree + after global routing + ECO)
     - 6,339 (6,103 + 236 + 0)
     - 1,507 (1,484 + 23 + 0)
   * - Cell area
     - 8,176.9 um2
     - 7,832.5 um2
   * - TT leakage of the standard cells (``scripts/vt_mix``)
     - 34.38 uW
     - 28.00 uW
   * - Power on the workload, TT
     - 79.79 mW
     - 79.57 mW (60.08 mW in the SRAMs)
   * - Clock skew (sign-off)
     - see :doc:`route_run5`
     - 60.8 ps
   * - Port skew, SS / FF (sign-off, limit 47.15 ps)
     - 21.4 ps at SS
     - 19.0 / 20.1 ps
   * - Setup, func, SS
     - +3.63 ps
     - +1.65 ps (``compute/requant/add_scale[8]`` to ``product_high[36]``)
   * - Hold, FF / TT / SS
     - +10.49 / +12.46 / +12.17 ps
     - +4.25 / +12.85 / +17.19 ps
   * - Setup, shift, SS
     - +706.3 ps
     - +678.4 ps
   * - Routed wire length
     - 297,450 um
     - 300,427 um
   * - Vt mix, RVT / LVT / SLVT (``scripts/vt_mix``)
     - 83.0 / 15.4 / 1.6%
     - 85.7 / 13.3 / 1.0%
   * - Register skew / mean insertion, SS (``scripts/clock_report``)
     - 68.1 / 409.5 ps
     - 63.0 / 411.4 ps
   * - Port registers against the register mean, SS (``scripts/clock_report``)
     - -20.7 to +15.3 ps
     - -20.1 to +11.4 ps (target 30 ps: met)
   * - Clock slew
     - 45.9 ps
     - 51.6 ps
   * - Static IR drop, VDD / VSS
     - 0.91% / 0.99%
     - 0.91% / 0.99%

Targets of this release: hold buffers at most 3,000 (1,507, met); standard
cell area and workload power below release 1.1 (met); TT leakage not above
34.38 uW (28.00 uW, met at the third attempt).

Sign-off
--------

``make signoff`` ran the sign-off command and then the project's own
checks::

   PASS  slack        36 of 36 items passed, 577 s
   PASS  routing      6 of 6 items passed, 1014 s
   PASS  drc          3 of 3 items passed, 1686 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lulo_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks all passed (``OWN CHECKS PASS``)::

   CLOCK SS registers 4373 insertion_min_ps 382.1 insertion_mean_ps 411.4 insertion_max_ps 445.1 skew_ps 63.0
   PASS SS macro_offset: macros 42.4 ps before the register mean on average, each within 20.0 to 60.0 ps early
   CLOCK SS port_registers 326 offset_min_ps -20.1 offset_mean_ps -6.8 offset_max_ps 11.4 worst compute/result_port/out_entry[18]$_DFFE_PP_ on res_tdata[20]
   NOTE SS port_register_offset: worst -20.1 ps from the register mean, the plan's target is 30 ps (met)
   NOTE TT clock_slew: 51.6 ps at most at register clock pins, the specification's limit is 60 ps
   PASS utilization: 53.33% (cells 7021.7 um2, macros 7525.1 um2, core 27279.5 um2), target 53.0 to 55.0%
   NOTE balance: all eight chains from 728 to 765 flops, the shortest 4.8% below the longest
   SCAN SHIFT PASS
   FOUR STATE PASS
   VT_MIX rvt_cells 51905 lvt_cells 8062 slvt_cells 600 rvt_pct 85.7 slvt_pct 1.0 tt_leakage_uw 28.0
   M7 BANDS PASS

The lock check found 0 of 48 locked files missing or changed. The record
check held every figure within its tolerance of ``runs/signoff.csv``, which
held the figures of the run of 9938c45. ``signoff run signoff/lulo_sce.toml
--record`` then ran again on the same build, with a folder of its own, and
wrote this run's figures into ``runs/signoff.csv``::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lulo_sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hand-off
--------

``make handoff`` on a copy of the build wrote every view and ended in
``HANDOFF CHECKS PASS``. The views carry the block's OCV::

   SS  PASS clock_to_output_max: 288 figures, worst view - block +0.35 ps (luma_tready fall), 0 beyond 2.0 ps
       PASS clock_to_output_min: 288 figures, worst view - block +0.22 ps (luma_tready rise), 0 beyond 2.0 ps
       PASS setup: 506 figures, worst view - block -0.00 ps (pwdata[18] rise), 0 beyond 2.0 ps
       PASS hold: 502 figures, worst view - block +0.00 ps (luma_tdata[62] fall), 0 beyond 2.0 ps
   FF  PASS clock_to_output_max: 288 figures, worst view - block -0.14 ps (pslverr fall), 0 beyond 2.0 ps
       PASS clock_to_output_min: 288 figures, worst view - block +0.11 ps (pslverr fall), 0 beyond 2.0 ps
       PASS setup: 506 figures, worst view - block +0.00 ps (luma_tdata[126] rise), 0 beyond 2.0 ps
       PASS hold: 502 figures, worst view - block +0.00 ps (luma_tdata[29] rise), 0 beyond 2.0 ps
   M7_USE signal_and_clock_um 865.4 free_track_um 290842.1 share_pct 0.30 supply_shapes 819
   M7 BANDS PASS

The hand-off's Vt report took its "after routing, before" figures from the
last of the ECO's recovery tables, which with two passes is the second
pass's start (35.28 uW) instead of the step's (53.99 uW).
``flow/vt_record.tcl`` now takes the first table's before and the last
table's after; ``runs/release_vt_report.txt`` was generated again with it
from this run's logs and database, and is otherwise the hand-off's report.

What failed or went unchecked
-----------------------------

- The ECO stage stopped once at b379130 on a violation that its router
  could not clear (above); the stage was run again from the detailed
  route at bf302ad.
- The hold classes of :doc:`hold_buffers` were not counted on this build;
  the hold buffer counts come from the stage logs.
- Setup at SS is +1.65 ps and hold at FF +4.25 ps.
- ``l1_hi`` and ``l2_lo`` stay 55.4 and 58.2 ps early at SS in the ECO
  stage's measure, inside the window, with no slower Vt left.
- The run is not bit-identical to the run of 3b570b4 from the tree stage on.
- Detailed routing took 135 minutes, with ECO trials on other builds beside it.

.. image:: route_run8.png
