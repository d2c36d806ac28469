Release run 1.3
===============

This is the release run of 1.3, commit f3dbe74. It gave SIGNOFF PASS with
the lock compared and the record within its tolerance, OWN CHECKS PASS and
HANDOFF CHECKS PASS.

Release 1.3 carries one change to the RTL, commit 6870bd4: in the register
file, the previous-value registers of the done toggle and of the two error
levels keep their value while the APB reset alone holds the register file,
so a frame that ends during such a reset sets ``DONE``, with its error
flags, on the first ``pclk`` edge out of reset. Before it, the locked
bench's ``apb_reset`` run failed (``frame ended 2 pclk cycles into an APB
reset: STATUS 00, expected DONE``); with it, all 14 bench runs passed
(``signoff run --only bench``), and coverage and mutants passed
(``--only design,bench,coverage,mutants``).

The change was laid out as a new run from RTL, not as a functional ECO on
release 1.2's database. We built the block from a fresh clone into an empty
build folder with 12 threads (``make route NUM_CORES=12``) at commit 6870bd4.
The clone was then brought forward to f3dbe74, which changes documents only,
so make ran no earlier stage again; ``make final`` and ``make signoff`` ran
there with 12 threads, and ``make handoff`` with 4 threads on a copy of the
build with a second clone of the same commit, beside the sign-off. The local run of
``.ci/run`` with an empty home passed at f3dbe74.

Synthesis to detailed routing took 88 minutes, 52 of them in detailed
routing (peak 24.6 GB). The ECO stage took 39 minutes and the final stage
4. The sign-off command took 14 minutes and the own checks 4 more.

Placement, tree and routing
---------------------------

The RTL change gives three flip-flops a hold condition, and the netlist
after synthesis has 56,792 cells (56,731 in release 1.2). The
scan stitch and the tree then came out differently from release 1.2::

   [INFO FLW-0919] Scan stitch: 94 clock groups, 345 hops between groups, 21981 um of hops between flops
   [INFO RSZ-0032] Inserted 1189 hold buffers.
   Start: RVT 31198 (52.5%), LVT 6761 (11.4%), SLVT 21490 (36.1%), setup WNS 1.0 ps TNS 0.0 ps (SS), hold WNS 8.1 ps (FF), leakage 298.63 uW (TT)
   Round 4: RVT 44731 (75.2%), LVT 12674 (21.3%), SLVT 2044 (3.4%), setup WNS 2.8 ps TNS 0.0 ps (SS), hold WNS 8.1 ps (FF), leakage 46.94 uW (TT)

Global routing ended with no overflow (M2 33.9%, M3 23.8%). Its repair
added 284 buffers for slew, 579 for setup and 23 hold buffers, and ended
setup at +0.07 ps and hold at +8.1 ps in its own measure. Detailed routing
went from 11,296 violations to 0 in seven iterations (11,296 / 993 / 561 /
27 / 9 / 9 / 0).

ECO stage
---------

Extracted, the routed block missed setup on three endpoints of the
requantizer's hold registers, the worst at -14.1 ps (TNS -28.5 ps)::

   compute/requant/hold_bias[8]$_DFF_P_/D    required 1222.8  arrival 1236.9  slack -14.1
   compute/requant/hold_bias[12]$_DFF_P_/D   required 1219.9  arrival 1227.9  slack  -8.0
   compute/requant/hold_scale[9]$_DFF_P_/D   required 1220.3  arrival 1225.3  slack  -5.0

The worst path runs through a placement buffer with a fanout of 67
(93.9 ps) and an OR2 behind it (164.5 ps); global routing's estimate had
put these paths above zero. Two port register branches stood more than
20 ps before the register mean (``clkbranch_port_19`` at -22.8 ps,
``clkbranch_port_24`` at -28.8 ps) and each took a delay stage; the router
and the rule check around their nets found no violation. Two SRAM branches
took Vt swaps (``in0_lo`` from 11.9 to 34.2 ps early, ``l1_lo`` from 61.3
to 48.9 ps early). The setup repair of the ECO then took the block to
+27.1 ps with 32 Vt swaps, and the leakage recovery ran its two passes::

   [INFO FLW-0920] ECO setup round 1, 32 Vt swaps: setup WNS 27.1 ps, TNS 0.0 ps, hold WNS 4.1 ps
   Start: RVT 44770 (74.2%), LVT 13377 (22.2%), SLVT 2190 (3.6%), setup WNS 27.1 ps TNS 0.0 ps (SS), hold WNS 1.4 ps (FF), leakage 50.84 uW (TT)
   Round 1: 15174 candidates, 172 conflict edges, 15148 selected (15148 Vt, 0 size), 10102 undone
   Round 3: RVT 48997 (81.2%), LVT 10650 (17.7%), SLVT 690 (1.1%), setup WNS 1.7 ps TNS 0.0 ps (SS), hold WNS 1.4 ps (FF), leakage 30.49 uW (TT)
   Round 1: 10005 candidates, 25777 conflict edges, 8751 selected (8751 Vt, 0 size), 6073 undone
   Round 1: RVT 51262 (85.0%), LVT 8798 (14.6%), SLVT 277 (0.5%), setup WNS 1.6 ps TNS 0.0 ps (SS), hold WNS 1.4 ps (FF), leakage 24.96 uW (TT)

The extracted result read +1.6 ps of setup, as the repair session did, and
+0.2 ps of hold on one scan input, below the 1 ps margin. One hold round
followed: one buffer, routed with no violation, the rule check clean and
the wire check passing; extracted again, setup +1.6 ps and hold +3.2 ps::

   [INFO FLW-0922] ECO: eco_hold_6244 before compute/mac_array/output_row[1].product[104]$_DFF_P_/SI (hold 0.23 ps)
   [INFO FLW-0924] ECO routing: 0 violations, 0 of 2 nets unrouted, 0 antenna violations, 67 s
   [INFO FLW-0920] ECO result, extracted: setup WNS 1.6 ps, TNS 0.0 ps, hold WNS 3.2 ps

The failing requantizer paths above were read by
``flow/diag/load.tcl`` with ``report_checks`` on ``5_2_eco.odb`` and its
SPEF after the run; the ECO log gives only the totals.

Before and after
----------------

Figures from sign-off unless another check is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (:doc:`route_run8`)
     - Release 1.3 (this run)
   * - Standard cells
     - 60,567
     - 60,338
   * - Hold buffers (after the tree + after global routing + ECO)
     - 1,507 (1,484 + 23 + 0)
     - 1,213 (1,189 + 23 + 1)
   * - Cell area
     - 7,832.5 um2
     - 7,802.5 um2
   * - TT leakage of the standard cells (``scripts/vt_mix``)
     - 28.00 uW
     - 24.96 uW
   * - Power on the workload, TT
     - 79.57 mW (60.08 mW in the SRAMs)
     - 79.71 mW (60.07 mW in the SRAMs)
   * - Clock skew (sign-off)
     - 60.8 ps
     - 56.3 ps
   * - Port skew, SS / FF (sign-off, limit 47.15 ps)
     - 19.0 / 20.1 ps
     - 21.8 / 21.4 ps
   * - Setup, func, SS
     - +1.65 ps
     - +1.55 ps (``compute/mac_array/output_row[1].pixel_copy[38]`` to
       ``product[78]``)
   * - Hold, FF / TT / SS
     - +4.25 / +12.85 / +17.19 ps
     - +4.08 / +12.01 / +17.42 ps (FF: ``change_detect/beat_data[115]`` to
       the scan input of ``beat_data[116]``)
   * - Setup, shift, SS
     - +678.4 ps
     - +701.4 ps
   * - Routed wire length
     - 300,427 um
     - 299,882 um
   * - Vt mix, RVT / LVT / SLVT (``scripts/vt_mix``)
     - 85.7 / 13.3 / 1.0%
     - 85.0 / 14.6 / 0.5%
   * - Register skew / mean insertion, SS (``scripts/clock_report``)
     - 63.0 / 411.4 ps
     - 60.0 / 391.5 ps
   * - Port registers against the register mean, SS (``scripts/clock_report``)
     - -20.1 to +11.4 ps
     - -20.9 to +17.7 ps (target 30 ps: met)
   * - SRAM clocks before the register mean, SS (``scripts/clock_report``)
     - 42.4 ps on average
     - 40.4 ps on average, each within 20 to 60 ps
   * - Clock slew
     - 51.6 ps
     - 35.2 ps
   * - Static IR drop, VDD / VSS
     - 0.91% / 0.99%
     - 0.91% / 0.99%
   * - Utilization without taps, tree and repair cells (``scripts/check_floorplan``)
     - 53.33%
     - 53.35%

Sign-off
--------

``make signoff`` ran the sign-off command and then the project's own
checks::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        14 of 14 items passed, 173 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  routing      6 of 6 items passed, 515 s
   PASS  drc          3 of 3 items passed, 765 s
   PASS  gatesim      20 of 20 items passed, 769 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lulo_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``gatesim`` ran every bench run, ``apb_reset`` with its three frames that
end inside an APB reset among them, on the netlist after synthesis and on
the final netlist. The own checks all passed (``OWN CHECKS PASS``)::

   CLOCK SS registers 4373 insertion_min_ps 352.0 insertion_mean_ps 391.5 insertion_max_ps 412.0 skew_ps 60.0
   PASS SS macro_offset: macros 40.4 ps before the register mean on average, each within 20.0 to 60.0 ps early
   CLOCK SS port_registers 326 offset_min_ps -20.9 offset_mean_ps -7.1 offset_max_ps 17.7 worst compute/result_port/out_entry[22]$_DFFE_PP_ on res_tdata[25]
   NOTE TT clock_slew: 35.2 ps at most at register clock pins, the specification's limit is 60 ps
   PASS utilization: 53.35% (cells 7027.6 um2, macros 7525.1 um2, core 27279.5 um2), target 53.0 to 55.0%
   NOTE balance: all eight chains from 728 to 765 flops, the shortest 4.8% below the longest
   SCAN SHIFT PASS
   FOUR STATE PASS
   VT_MIX rvt_cells 51263 lvt_cells 8798 slvt_cells 277 rvt_pct 85.0 slvt_pct 0.5 tt_leakage_uw 24.96
   M7 BANDS PASS

The lock check compared the project with the locked files. The record
check held every figure within its tolerance of ``runs/signoff.csv``, which
held the figures of release 1.2. ``signoff run signoff/lulo_sce.toml
--record`` then ran again on the same build, with a folder of its own, and
wrote this run's figures into ``runs/signoff.csv``::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lulo_sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A third run on the same build, ``signoff run signoff/lulo_sce.toml
--release`` with a folder of its own, applied the release bars and compared
the figures with that record::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lulo_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off
--------

``make handoff`` on a copy of the build wrote every view and ended in
``HANDOFF CHECKS PASS``. The views carry the block's OCV::

   SS  PASS clock_to_output_max: 288 figures, worst view - block +0.32 ps (pslverr fall), 0 beyond 2.0 ps
       PASS clock_to_output_min: 288 figures, worst view - block -0.20 ps (desc_data[4] fall), 0 beyond 2.0 ps
       PASS setup: 506 figures, worst view - block +0.00 ps (luma_tdata[33] fall), 0 beyond 2.0 ps
       PASS hold: 502 figures, worst view - block -0.00 ps (pwdata[28] fall), 0 beyond 2.0 ps
   FF  PASS clock_to_output_max: 288 figures, worst view - block -0.14 ps (desc_data[0] fall), 0 beyond 2.0 ps
       PASS clock_to_output_min: 288 figures, worst view - block -0.13 ps (desc_data[2] fall), 0 beyond 2.0 ps
       PASS setup: 506 figures, worst view - block -0.00 ps (luma_tdata[70] fall), 0 beyond 2.0 ps
       PASS hold: 502 figures, worst view - block +0.00 ps (luma_tdata[90] fall), 0 beyond 2.0 ps
   M7_USE signal_and_clock_um 785.9 free_track_um 290842.1 share_pct 0.27 supply_shapes 819
   M7 BANDS PASS

``runs/release_vt_report.txt`` is the hand-off's Vt report of this run.
Its "after routing, before" row is the leakage recovery's start, after
the ECO's 32 setup swaps (+27.1 ps), not the extracted routed block
(-14.1 ps).

What failed or went unchecked
-----------------------------

- The extracted routed block missed setup by 14.1 ps on three requantizer
  endpoints, which global routing's estimate had put above zero; the ECO's
  Vt swaps repaired it. The ECO log names no endpoint.
- Setup at SS is +1.55 ps and hold at FF +4.08 ps.
- The hold classes of :doc:`hold_buffers` were not counted on this build;
  the hold buffer counts come from the stage logs.
- The run is not bit-identical to any earlier one, and it is the first at
  12 threads; results repeat only at a fixed thread count.
- Port skew rose from 19.0 to 21.8 ps at SS, inside the 47.15 ps limit.

.. image:: route_run9.png
