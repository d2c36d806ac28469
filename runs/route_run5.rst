Release run: fresh clone, sign-off and hand-off
===============================================

We built the whole block in a fresh clone with an empty build folder, on a
machine whose caches held nothing of earlier runs. ``make route
NUM_CORES=10`` ran at commit 54b8671. The clone was then brought forward to
commit 34f3509, and ``make final NUM_CORES=12``, the sign-off command, the
project's own checks and ``make handoff NUM_CORES=4`` ran there. Between the
two commits only the hand-off scripts (``flow/handoff.tcl``,
``flow/model_arcs.py``, ``scripts/liberty_compare``), the CI check messages,
documents and records changed, so every stage from synthesis to routing is
the one that 34f3509 builds. Against the release run of a2a6e70
(:doc:`route_run4`) the ECO stage carries the routing ECO, which had not run
end to end before.

Synthesis to detailed routing took 171 minutes, 92 of them in detailed
routing (peak 23.6 GB). The ECO and final stages took 25 minutes, the
sign-off command 21 minutes on 12 threads, the own checks 12 minutes and the
hand-off 25 minutes. ``make signoff`` started its sign-off call with
``--record --release``, which the command refuses (a release run compares
with the record and may not write it), so the sign-off of record is
``signoff run signoff/lulo_sce.toml -j 12 --record``, run beside the own
checks. ``make signoff`` and ``make handoff``, first started side by side,
raced on the stage hash files, and the sign-off half was started again once
the hand-off had passed them.

Tree and global route
---------------------

::

   [INFO RSZ-0038] Inserted 431 buffers in 396 nets.
   [INFO RSZ-0032] Inserted 6103 hold buffers.
   Start:   RVT 36027 (56.1%), LVT 6837 (10.6%), SLVT 21408 (33.3%), setup WNS 3.2 ps TNS 0.0 ps (SS), hold WNS 18.6 ps (FF), leakage 298.44 uW (TT)
   Round 4: RVT 50889 (79.2%), LVT 11037 (17.2%), SLVT 2346 (3.7%), setup WNS 7.7 ps TNS 0.0 ps (SS), hold WNS 14.2 ps (FF), leakage 50.75 uW (TT)

Global routing ended with no overflow on any layer (M2 33.4%, M3 23.4%, M7
0.23%) and its repair added 310 buffers for slew and 236 hold buffers. The
run is close to that of a2a6e70 but not identical: the tree's recovery ended
five cells apart, and detailed routing started from 11,687 violations instead
of 11,838.

Detailed route
--------------

11,687 / 1,077 / 694 / 40 / 2 / 2 / 0 violations after iterations 0 to 6.

ECO stage
---------

::

   [INFO FLW-0920] ECO before: setup WNS 5.8 ps, TNS 0.0 ps, hold WNS 7.5 ps
   [INFO FLW-0941] SRAM compute/buffers/in0_lo/macro at 23.9 ps: clkbranch_sram_8_delay0 to BUFx2_ASAP7_75t_L
   [INFO FLW-0941] SRAM compute/buffers/l1_hi/macro at 72.0 ps: clkbranch_sram_5 to BUFx12f_ASAP7_75t_R
   [WARNING FLW-0942] SRAM compute/buffers/l1_hi/macro at 56.7 ps: no Vt swap left on its branch
   Round 1: RVT 54204 (83.0%), LVT 10091 (15.4%), SLVT 1036 (1.6%), setup WNS 3.6 ps TNS 0.0 ps (SS), hold WNS 7.4 ps (FF), leakage 34.38 uW (TT)
   [INFO FLW-0921] ECO: 0 endpoints below the hold margin of 0 ps get a buffer
   PASS: 65976 routed nets keep their wires unchanged (0 of them written anew with the same shapes), 0 nets changed by the ECO are routed
   [INFO FLW-0920] ECO result, extracted: setup WNS 3.6 ps, TNS 0.0 ps, hold WNS 10.5 ps

Sign-off
--------

::

   SIGNOFF PASS lulo_sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.003631 hold_slack_ns=0.01049 cell_area_um2=8176.9 power_mw=79.79 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of a2a6e70
     - This run
   * - Setup, func, SS
     - +4.11 ps
     - +3.63 ps (``mac_array`` weight row to product register)
   * - Hold, FF / TT / SS
     - +10.24 / +11.66 / +10.71 ps
     - +10.49 / +12.46 / +12.17 ps
   * - Output setup and hold at SS
     -
     - +56.5 ps (``res_tvalid``), +115.3 ps
   * - Setup, shift, SS
     - +706.4 ps
     - +706.3 ps
   * - IR drop, VDD / VSS
     - 0.91% / 0.99%
     - 0.91% (6.34 mV) / 0.99% (6.96 mV)
   * - Power on the workload, TT
     - 79.79 mW
     - 79.79 mW, 60.08 mW of it in the SRAMs
   * - Cell area, utilization
     - 8,177.2 um2, 57.8%
     - 8,176.9 um2, 57.8%
   * - Clock slew, port skew
     - 43.7 ps, 21.2 ps
     - 45.9 ps, 21.4 ps
   * - Router and deck violations
     - 0, 0
     - 0, 0

The sign-off command with ``--release --out build/signoff_release`` was run
again on the same build once the record was written. It applies the release
bars and compares the figures with the record::

   SIGNOFF PASS lulo_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

All pass: scan shift, four-state on RTL and netlist, floorplan, Vt mix, M7
bands, clock report.

::

   CLOCK SS registers 4373 insertion_min_ps 379.8 insertion_mean_ps 409.5 insertion_max_ps 447.9 skew_ps 68.1
   PASS SS macro_offset: macros 38.5 ps before the register mean on average, each within 20.0 to 60.0 ps early
   CLOCK SS port_registers 326 offset_min_ps -20.7 offset_mean_ps -6.0 offset_max_ps 15.3
   NOTE TT clock_slew: 45.9 ps at most at register clock pins, the specification's limit is 60 ps
   VT_MIX rvt_cells 54204 lvt_cells 10091 slvt_cells 1036 rvt_pct 83.0 slvt_pct 1.6 tt_leakage_uw 34.38

Hand-off
--------

``make handoff`` wrote every view and ended in ``HANDOFF CHECKS PASS``. The
Vt report is ``release_vt_report.txt``, from the same logs (the copy carries
the generator's line, added after the run).

::

   [INFO FLW-0950] Abstract: 11 M7 bands left open, M1 to M6 covered.
   PASS abstract_bands: 11 M7 shapes in lulo_sce.lef, 0 of them inside the bands
   PASS abstract_pins: 418 block pins, 0 of them missing from the LEF
   M7 BANDS PASS

   SS  PASS clock_to_output_max: 202 figures, worst model - block +0.25 ps (desc_data[21] fall), 0 beyond 2.0 ps
       PASS clock_to_output_min: 202 figures, worst model - block -0.18 ps (desc_data[20] fall), 0 beyond 2.0 ps
       PASS setup: 396 figures, worst model - block +0.00 ps (luma_tdata[38] fall), 0 beyond 2.0 ps
       PASS hold: 396 figures, worst model - block +0.00 ps (luma_tdata[107] rise), 0 beyond 2.0 ps
   FF  PASS clock_to_output_max: 202 figures, worst model - block -0.13 ps (desc_data[26] fall), 0 beyond 2.0 ps
       PASS clock_to_output_min: 202 figures, worst model - block -0.14 ps (desc_data[26] fall), 0 beyond 2.0 ps
       PASS setup and hold: 396 figures each, 0 beyond 2.0 ps

Against the block with its 5% OCV the views are up to 37.8 ps optimistic on
the latest clock-to-output and 33.4 ps on the earliest at SS (21.1 and 18.3
ps at FF), and 34.3 ps on input setup and 27.3 ps on input hold at SS. The
views carry no OCV, so the top must cover these margins.

What failed or went unchecked
-----------------------------

- ``make signoff`` as such ended in an error, because its sign-off call had
  both ``--record`` and ``--release``; the sign-off was run by hand with
  ``--record`` on the same build.
- The run is not bit-identical to the release run of a2a6e70 at the same
  thread count; the figures differ by a few tenths of a ps to 2 ps.
- ``l1_hi`` stays 56.7 ps early at SS, inside the window but with no slower
  Vt left on its branch.

.. image:: route_run5.png
