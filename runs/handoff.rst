Hand-off views and Vt report from the clean-checkout run of 2970765
===================================================================

``make handoff`` was run on a copy of the results, logs, reports and stamps
of the clean-checkout run of commit 2970765 (:doc:`route_run3`), on two
threads:

.. code-block:: none

   make -o $WORK/stamps/final.done handoff FLOW_WORK=$WORK NUM_CORES=2 \
       HANDOFF_DIR=... HANDOFF_RUN="clean-checkout run of commit 2970765"

The stamps of that run matched this branch's stage hashes before the change
to ``flow/vt_recover.tcl``. That change alters the hash of the clock-tree and
ECO stages, so a plain ``make handoff`` would have rebuilt the tree, routing,
ECO and final stages. ``-o`` takes the final stamp as current, and the views
come from the run's own ``6_final.odb``, ``6_final.spef`` and
``6_final.gds``. The target took 12 minutes.

Vt report
---------

The run predates the recovery records, so we rebuilt them in a scratch
folder. Cell counts and TT leakage come from the recovery's own lines in
``4_1_cts.log`` and ``5_3_eco.log``. The tree step's timing is the log's, on
placement parasitics. The routing step's timing was measured as the flow now
records it, with the new ``flow/vt_recover.tcl`` run without rounds on
``5_2_route.odb`` (before) and ``5_route.odb`` (after) and ``5_eco.spef`` read
for each corner. ``scripts/vt_mix`` on ``4_cts.odb`` gave exactly the log's
counts and leakage after the tree, and the same run without rounds on
``4_cts.odb`` read setup -0.42 ps and hold +4.66 ps against the log's -0.4
and +5.1 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - RVT / LVT / SLVT cells
     - TT leakage (uW)
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - Before recovery (tree, timing repaired)
     - 32,966 / 6,551 / 21,369 (35.1% SLVT)
     - 296.38
     - +1.6
     - +9.8
   * - After the tree's recovery
     - 47,028 / 11,319 / 2,539 (4.2% SLVT)
     - 52.95
     - -0.4
     - +5.1
   * - Before the routed recovery
     - 47,353 / 11,941 / 2,692 (4.3% SLVT)
     - 56.73
     - +3.42
     - -0.64
   * - After the routed recovery
     - 50,147 / 10,792 / 1,047 (1.7% SLVT)
     - 34.79
     - +3.46
     - -0.64
   * - Final netlist, sign-off constraints, func
     - 50,147 (80.9%) / 10,792 (17.4%) / 1,047 (1.7%)
     - 34.79
     - +3.46
     - -0.64

In shift mode the final netlist has +704.66 ps of setup and +1.59 ps of hold,
on a path through an SRAM, so that hold figure is an estimate. The SRAMs'
leakage is not included. The recovery met its own goal only in part: after
the tree it left setup at -0.4 ps on placement parasitics, which routing
recovered, and the routed recovery kept the one hold miss of 0.64 ps at FF
that was there before it (the open item in ``signoff/pending``).

Two figures changed their method. ``scripts/vt_mix`` read 23.48 uW for the
final netlist through OpenSTA's power report, which weighs the conditional
leakage groups and takes the output in a condition as independent of the
inputs, so an inverter reads half its leakage. It now sums the unconditional
groups of the TT Liberty, as the recovery does, and reads 34.79 uW. The
recovery read the SPEF without a corner, which after routing gave hold at FF
of -3.9 ps before and -1.8 ps after against -0.64 ps with the SPEF read for
each corner (sign-off reads -0.64 ps). Its record now reads the SPEF for each
corner after the rounds. The rounds themselves are unchanged.

Abstract LEF
------------

The earlier ``flow/handoff.tcl`` wrote the abstract straight from the
database, which holds the reserved bands as M7 obstructions. Written that
way from this run, its LEF has 17 M7 obstructions inside the bands, 10,266
um2 of them, which would have closed the bands to the top. The bands are now
taken out in the session, and the abstract covers M1 to M6 whole and M7
between the bands::

   [INFO FLW-0930] Abstract: 11 M7 bands left open, M1 to M6 covered.
   PASS abstract_bands: 11 M7 shapes in lulo_sce.lef, 0 of them inside the bands
   PASS abstract_pins: 418 block pins, 0 of them missing from the LEF
   PASS abstract_cover: 3169346 block shapes on M1 to M7 (M1 1670345, M2 743061, M3 590041, M4 120331, M5 37607, M6 6965, M7 996), 0 of them not covered by the LEF's obstructions or pins
   M7 BANDS PASS

A scratch script added one M7 obstruction inside the band of tracks 1,500
to 1,599, and another removed the M3 obstruction::

   FAIL abstract_bands: 12 M7 shapes in bad_band_handoff.lef, 1 of them inside the bands
     obstruction at x 97.000 to 97.500 um, y 20.000 to 30.000 um
   FAIL abstract_cover: 3169346 block shapes on M1 to M7 (...), 590041 of them not covered by the LEF's obstructions or pins

On the database alone the extended script gives the earlier script's
figures (153 signal, 24 clock and 819 supply shapes on M7, none in a band).
The earlier wire decoder could not read patch rectangles (a wrong number of arguments
to ``getRect``), which never occurred on M7 but does on the lower layers, so
the wires are now read with the path iterator.

Timing models
-------------

The models were written from the resolved functional constraints without
any ``set_driving_cell`` (259 taken out, ``clk`` and ``pclk`` among them).
``scripts/liberty_compare`` places each model in a top of the same ports and
compares its port timing with the block's, both without OCV and clock
uncertainty, which ``write_timing_model`` leaves out. The tolerance is 2 ps:
the model and the block share every delay, and only the model's load table
and rounding separate them, under 1 ps here on the inputs.

.. code-block:: none

   SS  FAIL clock_to_output_max: 202 figures, worst model - block +30.48 ps (desc_data[19] rise), 88 beyond 2.0 ps
       FAIL clock_to_output_min: 202 figures, worst model - block +268.49 ps (res_tvalid rise), 202 beyond 2.0 ps
       PASS setup: 396 figures, worst model - block +0.00 ps (tile_tdata[32] rise), 0 beyond 2.0 ps
       PASS hold: 396 figures, worst model - block +0.00 ps (tile_tdata[53] fall), 0 beyond 2.0 ps
   FF  FAIL clock_to_output_max: 202 figures, worst model - block +16.23 ps (desc_data[19] rise), 63 beyond 2.0 ps
       FAIL clock_to_output_min: 202 figures, worst model - block +162.57 ps (res_tvalid fall), 202 beyond 2.0 ps
       PASS setup and hold: 396 figures each, 0 beyond 2.0 ps

Each output arc of the model holds one delay, from the longest path, so the
earliest clock-to-output is off by the spread between paths (``res_tvalid``
has a long path from the reset synchronizer). The output pins carry up to
14 fF of capacitance, which the top adds to the load of the table lookup;
that explains most of the latest clock-to-output excess. Against the block
with its 5% OCV the models are up to 37.1 ps optimistic on clock-to-output
and 33.9 ps on input setup at SS. The integration notes say how the top
should cover this, and ``make handoff`` ends in ``HANDOFF CHECKS FAIL``.

A scratch copy of the SS model with the ``luma_tvalid`` setup arc 10 ps
smaller failed as it should::

   FAIL setup: 396 figures, worst model - block -10.00 ps (luma_tvalid rise), 1 beyond 2.0 ps

In an earlier trial the SS model was written from the unresolved functional
constraints after a slack report in the same session. It gave ``desc_valid``
29 ps more than a model written first thing from the resolved constraints,
which agrees with the block. We did not find out which of the two made the
difference, so the hand-off writes the model first from the resolved file.

Changed lines in the flow stages
--------------------------------

Only ``flow/vt_recover.tcl`` changed among the stage inputs, in reporting
lines: the timing as the calling stage left it is read before the first
parasitic refresh, and after the summary table the SPEF is read for each
corner (routed block only) and ``REPORTS_DIR/vt_recovery_cts.txt`` or
``vt_recovery_route.txt`` is written. ``flow/eco.tcl`` and
``flow/cts_post.tcl`` are unchanged; the ECO stage's summary after the
recovery now reads the per-corner parasitics.

What failed or went unchecked
-----------------------------

- Both Liberty models fail ``scripts/liberty_compare`` on clock-to-output.
- The recovery after the tree left setup at -0.4 ps, and the routed block
  keeps the 0.64 ps hold miss at FF.
- The records of this run were rebuilt from its logs and scratch OpenROAD runs;
  no flow run has yet written them itself.
- The GDS is the run's ``6_final.gds``, copied; it was not checked again
  here. The netlists and SPEF were not simulated or read back.
- ``scripts/m7_bands`` did not finish within 20 minutes on an abstract with
  real shapes on every layer (1.8 million rectangles); it serves the
  project's own abstract in a minute.
- The LEF's obstructions on the implant layers (about 30,000 rectangles)
  come from ``write_abstract_lef`` and were left in.
