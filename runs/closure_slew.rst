Data slew at SS after routing
=============================

Sign-off of the clean-checkout run of 2970765 found four pins over the
320 ps slew limit at SS, on two nets::

   compute/sequencer/_1362_/B              0.320000    0.368649   -0.048649 (VIOLATED)
   compute/sequencer/_1361_/Y              0.320000    0.360255   -0.040255 (VIOLATED)
   compute/sequencer/_1274_/C              0.320000    0.344036   -0.024036 (VIOLATED)
   compute/sequencer/_1273_/Y              0.320000    0.340599   -0.020599 (VIOLATED)

Diagnosis
---------

Both nets are two-pin nets from an AO22x1 in the sequencer's read-data
select, placed by the SRAM outputs on the west side, to one AO21x1 or OR3x1
load about 90 um to the east by the pixel registers. ``report_net`` and the
routed DEF (``flow/diag/sram_clock.tcl``, ``flow/diag/def_net_layers.py``)
give::

   Net compute/sequencer/_0458_   driver _1361_/Y AO22x1 at (15, 94), load _1362_/B at (90, 105)
    Wire capacitance: 22.0-22.0          routed: M2 3.0, M3 11.9, M4 72.4 um
   Net compute/sequencer/_0382_   driver _1273_/Y AO22x1, 94.1 um half-perimeter
                                        routed: M3 0.1, M4 6.9, M5 18.5, M6 68.6 um

.. list-table:: Slew at SS, ps
   :header-rows: 1

   * - Pin
     - Global route
     - Extracted
   * - _1362_/B
     - 265.9
     - 368.6
   * - _1274_/C
     - 271.0
     - 344.0

At global route both stood just under the repair's limit with its 15%
margin (272 ps), and extraction read them 27 to 39% higher. Over the
whole block only these two nets crossed the limit. No fan-out or register
duplication would help, since each net has one load: the cause is an x1
gate driving 90 um of wire. On the global-route database 412 signal nets
were longer than 70 um by half-perimeter, 267 of them driven by standard
cells, mostly buffers; eight of the longest were AO22x1 outputs of the same
select logic (80 to 95 um).

Fix
---

After the tree, ``flow/cts_post.tcl`` runs ``repair_design -max_wire_length
70`` before the timing repair, so that no wire longer than 70 um is left to
a single driver. The slew margin after global routing stays at 15%.

On the release run (:doc:`route_run4`) the cut inserted 431 buffers in 396
nets, and sign-off found no pin over the slew limit at any corner.
