Fast-corner arcs of RVT XOR2 and XNOR2 cells
============================================

Every two-corner session of the flow (the tree, global route, the ECO and
the final report) warned 14 times per session::

   [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x2_ASAP7_75t_R A -> Y timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XOR2x2_ASAP7_75t_R.

What sign-off loads
-------------------

Sign-off times each mode and corner in a session of its own. Its script for
``func`` at FF (``timing/func/FF/sta.tcl`` in the sign-off folder) reads the
kit's FF Liberty of all three Vt flavours (AO, INVBUF, OA, SIMPLE), its own
copies of the three FF SEQ libraries (in which the clock gate arcs carry no
``when`` condition), the three fakeram views, then the database and the FF
SPEF, and nothing of the slow corner. So at FF sign-off links every cell to
its FF model.

The flow links every cell to its slow model and maps the fast corner's arcs
onto it. The kit's fast RVT SIMPLE library (its header names it 250407) has,
for each input of XOR2 and XNOR2, three arcs: a positive-unate and a
negative-unate arc with a ``when`` condition, as in the slow library, and
an unconditional non-unate arc that the slow library lacks. OpenSTA maps the
two conditional arcs and drops the third. For XOR2x1 the third arc repeats
the negative-unate tables, so at sign-off a rising input can give a rising
output at the speed of the falling one (A to Y: 8.0 ps against 12.8 ps at
the table's first point). The flow's fast corner never sees that. The HAxp5
arcs in the warnings repeat the slower arc and change no minimum delay, and
the design has no HA cell.

Measurement
-----------

Hold at FF on the final database of the clean-checkout run of 2970765
(``6_final.odb`` with its SPEF), for every endpoint under 20 ps, by
``flow/diag/hold_endpoints.tcl`` (FF alone, as sign-off) and
``flow/diag/hold_two_corners.tcl`` (slow and fast, as the flow):

.. list-table::
   :header-rows: 1

   * - Session
     - Worst hold
     - Endpoints that differ from FF alone
     - Largest difference
   * - FF alone
     - -0.64 ps
     -
     -
   * - Slow and fast, kit libraries
     - -0.64 ps
     - 47
     - +5.72 ps (``change_detect/pixel_difference[4].magnitude[5]``)
   * - Slow and fast, with the copy below
     - -0.64 ps
     - 32
     - +1.20 ps

The worst endpoint agreed, but on the pixel difference paths, which are
built of XOR2 cells, the flow saw up to 5.7 ps more hold slack than sign-off.

Fix
---

``flow/slow_liberty.py`` writes a run-time copy of the slow RVT SIMPLE
library into the build folder, and ``flow/config.mk`` puts it in place of the
kit's file for the slow corner. The copy adds the unconditional non-unate
arc to each XOR2 and XNOR2 input that the fast library has it on. Its tables
take, point by point, the smaller value of the cell's two conditional arcs,
so the new arc never sets a maximum delay or slew at the slow corner and
setup there is unchanged, while slow-corner minimum delays become slightly
more pessimistic. The fast corner then maps the fast library's own arc. The
hand-off's slow Liberty model is still written from the kit's file.

With the copy, the STA-1111 warnings on XOR2 and XNOR2 are gone (none in the
logs of the fourth run's stages), and all XOR differences vanished. The 32
endpoints left are all paths from the stream inputs (``luma_tdata``,
``tile_tdata``), 1.19 to 1.20 ps more slack in the two-corner session, which
comes from the input driving cell. That is on the safe side of the 20 ps
hold margin and stays as it is.

The flow's own FF hold figure on the final database is the ECO stage's last
summary (FLW-0920, two corners, the extracted SPEF read for each). On the
fourth run it is compared with sign-off's in :doc:`route_run4`.
