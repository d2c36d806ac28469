Fourth routing run: closure fixes, clean checkout
=================================================

``make route NUM_CORES=10`` in a fresh clone of commit 9ab402e with an
empty build folder, then ``make final NUM_CORES=12`` and the sign-off
command and the project's own checks, as ``make signoff`` runs them, after
the clone was brought to commit a2a6e70. Between the two commits only the
ECO stage's inputs (``flow/eco.tcl``, ``flow/clock_retune.tcl``), the
hand-off, the bench, documents and records changed. No input of the stages
up to detailed routing changed, and ``make route`` at a2a6e70 found every
stage up to date.

Against the run of 2970765 (:doc:`route_run3`) the run carries the fixes of
:doc:`closure_hold` (hold margin 20 ps), :doc:`closure_slew` (wires cut at
70 um after the tree), :doc:`closure_fast_arcs` (the slow library copy, no
STA-1111 on XOR2 or XNOR2 in any stage log) and, in the ECO stage,
:doc:`closure_sram_clock`.

Detailed routing was killed once by the kernel's out-of-memory killer in
its third iteration (``Command terminated by signal 9``, peak 24.5 GB),
when scratch OpenROAD sessions beside it took the rest of the 47 GB. It was
started again by hand from the kept ``5_1_grt.odb`` with the ORFS call that
``make route`` makes (``do-5_2_route``), and the route stamp was set when
it ended. Its iterations repeated the killed run's figures exactly (11,838,
then 1,017 violations).

Tree and global route
---------------------

::

   [INFO RSZ-0038] Inserted 431 buffers in 396 nets.          (wires cut at 70 um)
   [INFO RSZ-0032] Inserted 6103 hold buffers.                 (margin 20 ps, against 3,147 at 10 ps)
   Round 4: RVT 50894 (79.2%), LVT 11032 (17.2%), SLVT 2346 (3.7%), setup WNS 7.7 ps TNS 0.0 ps (SS), hold WNS 14.2 ps (FF), leakage 50.74 uW (TT)

The tree stage took 35 minutes. Global routing had no overflow on any layer
(M2 33.4%, M3 23.4%, M7 0.23%), found 180 slew violations at the 15%
margin and 225 hold endpoints (235 buffers), and ended at setup -1.1 ps
(TNS -2.6 ps) on its estimate, at 58% utilization, in 16 minutes.

Detailed route
--------------

11,838 / 1,017 / 636 / 25 / 9 / 9 / 0 violations after iterations 0 to 6,
in 103 minutes on 10 threads (peak 23.5 GB), with other runs beside it.

ECO stage
---------

Extraction in its own session, then the ECO session on two corners with the
SPEF read for each::

   [INFO FLW-0920] ECO before: setup WNS 15.7 ps, TNS 0.0 ps, hold WNS 7.7 ps
   [INFO FLW-0931] SRAM compute/buffers/in0_lo/macro at 24.6 ps: clkbranch_sram_8_delay0 to BUFx2_ASAP7_75t_L
   [INFO FLW-0931] SRAM compute/buffers/l1_hi/macro at 71.5 ps: clkbranch_sram_5 to BUFx12f_ASAP7_75t_R
   [WARNING FLW-0932] SRAM compute/buffers/l1_hi/macro at 56.3 ps: no Vt swap left on its branch
   [INFO FLW-0920] ECO after the SRAM clock branches: setup WNS 15.7 ps, TNS 0.0 ps, hold WNS 9.2 ps
   Round 1: RVT 54113 (82.8%), LVT 10196 (15.6%), SLVT 1024 (1.6%), setup WNS 4.1 ps TNS 0.0 ps (SS), hold WNS 7.6 ps (FF), leakage 34.21 uW (TT)
   PASS: all 65978 routed nets keep their wires

Setup and hold were met before the ECO, so it made no setup swap and no hold
repair. The leakage recovery took setup from +15.7 to +4.1 ps at SS, to its
3 ps margin. The ECO session's last hold figure at FF (+7.6 ps in the
recovery's own table, which reads the SPEF without a corner, and +9.16 ps in
the hand-off's per-corner reading of the final database) is compared with
sign-off's below.

Sign-off and own checks
-----------------------

``signoff run signoff/lulo_sce.toml -j 12 --record`` in the clone, with the
locked limits beside it for the lock check::

   PASS  electrical   13 of 13 items passed, 214 s
   PASS  slack        36 of 36 items passed, 216 s
   PASS  clocks       16 of 16 items passed, 565 s
   PASS  drc          3 of 3 items passed, 970 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_tile_cycles=17669 synth_cells=56731 die_area_um2=28745 core_area_um2=27280 cell_area_um2=8177.2 wire_length_um=2.9749e+05 power_mw=79.7
   SIGNOFF PASS lulo_sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - Figure
     - Run of 2970765
     - This run
   * - Setup WNS, func, SS
     - +3.46 ps
     - +4.11 ps
   * - Hold WNS, FF
     - -0.64 ps
     - +10.24 ps
   * - Pins over the 320 ps slew limit at SS
     - 4 (worst 368.6 ps)
     - 0
   * - SRAM clock offsets at SS (own report)
     - 0.4 to 54.5 ps
     - all within 20 to 60 ps, mean 39.8 ps
   * - Register skew at SS
     - 72.3 ps
     - 68.6 ps
   * - Cell area
     - 7,921.0 um2
     - 8,177.2 um2
   * - Power, TT
     - 79.62 mW
     - 79.79 mW
   * - IR drop, VSS
     - 0.99%
     - 0.99%

The first sign-off run on this build failed only on the pending rows of
slack and electrical, which had nothing left to cover ("nothing fails under
the pending row"). The rows were removed (commit 035a687) and the sign-off
command run again on the same build; that second run is the one above and
in ``runs/signoff.csv``.

The flow's own hold figure at FF on the final database is +9.16 ps (the
hand-off's per-corner reading), against sign-off's +10.24 ps: the flow is
1.1 ps on the safe side. The endpoint behind the difference was not traced.

Own checks (``make own-checks``)::

   PASS scan_shift_sim
   PASS four_state_rtl
   PASS four_state_netlist
   PASS check_floorplan      utilization 53.34%, aspect 1.400:1
   PASS vt_mix               RVT 82.8%, SLVT 1.6%, TT leakage 34.21 uW
   PASS m7_bands
   PASS clock_report         SS: register skew 68.6 ps, insertion 409.8 ps, SRAMs 39.8 ps early on average, port registers -21.1 to +15.9 ps
   OWN CHECKS PASS

What limits setup
-----------------

The worst setup path at SS in ``func`` (+4.1 ps) runs through the 8x8
multiplier of the MAC array, from ``output_row[1].weight_row[24]`` to
``output_row[1].product[62]``::

   0.5964 ^ compute/mac_array/output_row[1].weight_row[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   fan-out 10, slew 193 ps
   0.7258 ^ compute/mac_array/_53440_/Y (XOR2x2_ASAP7_75t_R)
   ...     14 more stages of partial products and carries
   1.2887 v compute/mac_array/_57471_/Y (XNOR2x2_ASAP7_75t_R)
   launch clock 431 ps (operand_clk gated branch), capture clock 376 ps after the edge (product_clk gated branch)

Two things limit it: the multiplier's logic depth with a weight register
that drives ten loads through an x1 scan flop (165 ps clock-to-output), and
55 ps of skew between the gated operand and product branches, in the
direction that costs setup. The next paths are of the same kind (+6.5 ps,
``output_row[0]``) and in the requantizer (+7.1 ps). The leakage recovery
spends what is left down to its 3 ps margin, so +4.1 ps is by design and not
a shortage.

The ECO stage after the routing ECO's merge
-------------------------------------------

After release 1.0 the routing ECO was merged into the ECO stage (commit
b6617ec, :doc:`eco_routing`). That stage was run again, ``make eco
NUM_CORES=8``, on a copy of this run's build, where only the ECO stage's
hash had changed::

   [INFO FLW-0920] ECO after the SRAM clock branches: setup WNS 15.7 ps, TNS 0.0 ps, hold WNS 9.2 ps
   [INFO FLW-0920] ECO after leakage recovery: setup WNS 4.1 ps, TNS 0.0 ps, hold WNS 9.2 ps
   [INFO FLW-0921] ECO: 0 endpoints below the hold margin of 0 ps get a buffer
   PASS: 65978 routed nets keep their wires unchanged (0 of them written anew with the same shapes), 0 nets changed by the ECO are routed:
   [INFO FLW-0920] ECO result, extracted: setup WNS 4.1 ps, TNS 0.0 ps, hold WNS 10.7 ps

The SRAM branch swaps and the leakage recovery gave the same figures as in
the release run, and no buffer was needed. The final stage and sign-off were
not run again on that result. The flow's hold figures on the final block
(+9.16 ps at FF in the hand-off's per-corner reading, +10.7 ps over both
corners in the ECO stage's extraction of its result) lie within 1.1 ps of
sign-off's +10.24 ps at FF.

Hand-off
--------

``make handoff`` on the same build: every view written, ``scripts/m7_bands``
on the abstract LEF passes, and ``scripts/liberty_compare`` fails on
clock-to-output at both corners (``signoff/pending``, :doc:`handoff`)::

   FAIL clock_to_output_max: 202 figures, worst model - block +29.16 ps (desc_data[20] rise), 88 beyond 2.0 ps
   FAIL clock_to_output_min: 202 figures, worst model - block +262.37 ps (res_tvalid rise), 202 beyond 2.0 ps
   PASS setup: 396 figures, worst model - block -0.00 ps (tile_tdata[38] rise), 0 beyond 2.0 ps
   PASS hold: 396 figures, worst model - block +0.00 ps (luma_tdata[89] fall), 0 beyond 2.0 ps

The Vt report of the hand-off is ``runs/release_vt_report.txt``, a copy of
``build/handoff/lulo_sce_vt.txt`` as ``make handoff`` wrote it.

.. image:: route_run4.png
