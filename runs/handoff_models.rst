Hand-off timing models: earliest clock-to-output and the port wire
==================================================================

On the release run of a2a6e70 both Liberty models failed
``scripts/liberty_compare`` on clock-to-output (:doc:`handoff`). The earliest
clock-to-output of the models was up to 262.4 ps above the block's at SS
(``res_tvalid``), and the latest up to 29.2 ps above (``desc_data[20]``).
Input setup and hold agreed within 0.01 ps. The first would hide hold misses
at the top, which is the failure a timing model must never have.

Causes
------

We wrote a two-register test block with a short and a long path to one
output and read its ``write_timing_model`` view back in OpenSTA.

- ``write_timing_model`` gives each output one ``rising_edge`` arc, with the
  tables of its latest path. A top that reads the model sees the latest
  arrival for its hold check too. The spread between paths is large here
  (``res_tvalid`` has a long path from the reset synchronizer).
- A second arc with the earliest tables, between the same pins, does not help.
  OpenSTA keeps only the first of two arcs between the same pins: with the
  latest first, min analysis read the latest tables, and with the earliest
  first, max analysis read the earliest. The latest and earliest tables go
  into two views, read with ``read_liberty -max`` and ``-min``. On the test
  block that pair gave exactly the block's latest and earliest arrivals.
- The block's own figures were wrong, not the model's latest tables. Once
  OpenSTA has timed a port net with SPEF parasitics, a ``set_load`` on the
  port no longer times it correctly. On the test block with a 1.35 fF port
  wire, loads below the first one kept the old load (11.35 fF seen by the
  driver for 5.76 fF), and larger loads dropped the wire (no wire delay).
  Reading the SPEF again after the ``set_load`` gave monotonic, correct
  figures. The hand-off session set the 10 fF comparison load after
  ``write_timing_model`` had timed the block, so its figures left out the
  port wire on some outputs.

Fix
---

``flow/handoff.tcl`` now keeps the input arcs of ``write_timing_model`` and
measures every clocked output arc on the block: the latest and the earliest
arrival and the port slew, for both edges, at each of the model's seven
loads, reading the SPEF again after each ``set_load``. A port with arcs from
two clocks is timed with ``-from`` that clock, and a path that starts at a
port other than its clock stops the run. ``flow/model_arcs.py`` replaces each
``rising_edge`` arc of the view with the measured tables and writes the
latest view (``lulo_sce_CORNER_max.lib``) and the earliest
(``lulo_sce_CORNER_min.lib``, library name ``lulo_sce_min``). It stops on a
measured arc without a place in the view, a view arc at a measured pin
without figures, or a table that misses one of the loads. Output pins get no
capacitance, because the tables hold the port net. The block's own
comparison figures are taken after the SPEF is read again too.
``scripts/liberty_compare`` now takes the pair and reads them with ``-max``
and ``-min``.

Rehearsal
---------

Before the release run reached routing, the timing views were written from
its placed database (``3_place.odb``), with the placement estimate written
as SPEF (``estimate_parasitics -placement -spef_file``) and read back as the
extracted parasitics. The clock is unbuffered there, so the figures
themselves mean nothing, and only the agreement counts. Each corner took
about 9 minutes on two threads.

.. code-block:: none

   SS  PASS arcs: 1196 port figures on both sides
       PASS clock_to_output_max: 202 figures, worst model - block +0.13 ps (desc_data[29] fall), 0 beyond 2.0 ps
       PASS clock_to_output_min: 202 figures, worst model - block +0.10 ps (tile_tready fall), 0 beyond 2.0 ps
       PASS setup: 396 figures, worst model - block +0.00 ps (luma_tdata[72] fall), 0 beyond 2.0 ps
       PASS hold: 396 figures, worst model - block -0.00 ps (luma_tdata[126] fall), 0 beyond 2.0 ps
   FF  PASS clock_to_output_max: 202 figures, worst model - block -0.05 ps (desc_data[5] rise), 0 beyond 2.0 ps
       PASS clock_to_output_min: 202 figures, worst model - block +0.06 ps (desc_data[7] fall), 0 beyond 2.0 ps
       PASS setup and hold: 396 figures each, 0 beyond 2.0 ps

Two intermediate attempts on the same database failed and showed the causes
above. With the measured tables but without reading the SPEF again, 16
outputs were up to 5.66 ps off at SS, because their table was flat up to
5.76 fF and then fell (``desc_data[20]``: 1,676.78 ps at 1.44 to 5.76 fF,
1,669.09 ps at 11.52 fF). With the SPEF read again for the tables but not for
the block's figures, the model was up to 34.56 ps above the block
(``desc_data[26]``), and a session that read only the SPEF and the
constraints gave the model's 1,706.74 ps there, against the block figure of
1,672.12 ps.

The comparison fails on a bad pair. With the ``write_timing_model`` view of
the rehearsal as both views, and with the earliest ``res_tvalid`` rise table
of the SS view raised by 10 ps in a scratch copy:

.. code-block:: none

   FAIL clock_to_output_max: 202 figures, worst model - block -8.86 ps (desc_data[17] fall), 62 beyond 2.0 ps
   FAIL clock_to_output_min: 202 figures, worst model - block +1115.02 ps (luma_tready fall), 202 beyond 2.0 ps
   LIBERTY COMPARE FAIL

   FAIL clock_to_output_min: 202 figures, worst model - block +9.97 ps (res_tvalid rise), 1 beyond 2.0 ps
   LIBERTY COMPARE FAIL

What was not checked
--------------------

- The views were read back only by OpenSTA. No other timer was tried, and
  ``set_min_library`` is named in the integration notes from its usual use,
  not from a run.
- The comparison covers the stream ports on ``clk`` at 10 fF. The APB
  outputs on ``pclk`` get the same measured tables, but no figure of theirs
  is compared.
- Loads between the table's points are interpolated by the top. On the test
  block the error at 10 fF was 0.1 ps.

OCV in the views
----------------

The views of the release run of 34f3509 carried no OCV.
``write_timing_model`` swaps the constraints' derates out while it times the
block, and the clock-to-output tables were measured after
``unset_timing_derate`` to match, so the integration notes asked the top to
cover the gap with its own derate. That cannot be exact. The block derates
the SRAM macros by 10% and everything else by 5%, and a derate on a setup
arc scales the whole constraint, where the block derates data late and the
capture clock early. At SS the ``luma_tvalid`` rise setup arc was 79.38 ps,
so a top check derate of 1.05 makes 83.35 ps, while the block with its OCV
needs 113.64 ps.

``flow/handoff.tcl`` now keeps the ``write_timing_model`` view only for its
pins, arcs and table points, and times every arc on the block with the
derates in place. Setup and hold are counted as ``write_timing_model``
counts them (data arrival less capture clock delay plus the library check).
On the nominal block that gave its figures exactly, for instance
-281.814 ps for the ``rst_n`` setup arc at SS, whose path ends on a
``set_max_delay`` bound rather than a clock check. The clock tree arcs come
from ``report_clock_latency -include_internal_latency``, which gave the
view's nominal ``clk`` insertion (274.783 and 379.093 ps at SS, rise) and,
with the derates, 261.043 and 398.048 ps. The output tables are now
measured at the points of each table. Seven outputs whose tables start at
5.76 or 23.04 fF had been measured at 1.44 to 92.16 fF before.
``flow/model_arcs.py`` stops on any arc kind that has no figure from the
block. ``scripts/liberty_compare`` covers every clocked port on ``clk`` and
``pclk`` and the clock insertion (1,592 figures, 1,196 before), reads the
views under a top derate of 0.95 and 1.05 with 1.0 on the block's cell, and
fails a class whose block figures carry no OCV over the nominal ones.

Test run
~~~~~~~~

We ran ``make handoff NUM_CORES=2`` at commit 584cbd1 on a copy of the
release build of 34f3509 (release 1.1), with ``FLOW_WORK`` and
``HANDOFF_DIR`` pointing at the copy. The copy's stage hash files were
refreshed from the checkout and its stamps touched, so that no stage was
rebuilt. The stage inputs that changed after 34f3509 are not read by the
hand-off, and the constraints are the same. The target took 37.6 minutes
and at most 2.1 GB, of which the SS timing session took 17.4 minutes and
the FF session 15.6. It ended with ``HANDOFF CHECKS PASS``.

The table holds the worst difference between views and block, both with
the block's OCV, at 10 fF. Before is the pair of views from the release run
of 34f3509, and after is the pair from the test run.

.. list-table:: Views against the block with its OCV, test run of 584cbd1 on the release build of 34f3509
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - FF before
     - FF after
   * - Latest clock-to-output
     - -48.02 ps (``prdata[22]`` fall)
     - +0.35 ps (``luma_tready`` fall)
     - -25.36 ps (``prdata[22]`` rise)
     - +0.14 ps (``desc_data[20]`` fall)
   * - Earliest clock-to-output
     - +33.40 ps (``desc_valid`` rise)
     - +0.23 ps (``pready`` fall)
     - +18.28 ps (``desc_valid`` fall)
     - -0.13 ps (``desc_data[26]`` fall)
   * - Input setup
     - -60.38 ps (``paddr[5]`` rise)
     - 0.00 ps
     - -29.85 ps (``paddr[5]`` rise)
     - 0.00 ps
   * - Input hold
     - -27.76 ps (``scan_in[4]`` fall)
     - 0.00 ps
     - -15.23 ps (``scan_in[4]`` fall)
     - 0.00 ps
   * - Clock insertion, latest
     - -21.37 ps (``clk`` fall)
     - 0.00 ps
     - -12.80 ps (``clk`` fall)
     - 0.00 ps
   * - Clock insertion, earliest
     - +14.72 ps (``clk`` fall)
     - 0.00 ps
     - +7.44 ps (``clk`` fall)
     - 0.00 ps

The check fails on views without derates. Below, the release views are
held to the test run's block figures at SS (``release/`` holds the hand-off
of the release run and ``test/`` that of the test run, and the NOTE lines
are left out). FF failed the same way.

.. code-block:: none

   $ scripts/liberty_compare release/lulo_sce_slow_max.lib release/lulo_sce_slow_min.lib \
       test/lulo_sce.v test/lulo_sce_ports_slow.txt
   PASS arcs: 1592 port figures on both sides
   FAIL clock_to_output_max: 288 figures, worst view - block -48.02 ps (prdata[22] fall), 288 beyond 2.0 ps
   FAIL clock_to_output_min: 288 figures, worst view - block +33.40 ps (desc_valid rise), 288 beyond 2.0 ps
   FAIL setup: 506 figures, worst view - block -60.38 ps (paddr[5] rise), 506 beyond 2.0 ps
   FAIL hold: 502 figures, worst view - block -27.76 ps (scan_in[4] fall), 502 beyond 2.0 ps
   FAIL clock_tree_max: 4 figures, worst view - block -21.37 ps (clk fall), 4 beyond 2.0 ps
   FAIL clock_tree_min: 4 figures, worst view - block +14.72 ps (clk fall), 4 beyond 2.0 ps
   LIBERTY COMPARE FAIL

Views that the present scripts write from constraints without derates
fail the same way. A scratch SS timing session with the
``set_timing_derate`` lines taken out of the model constraints wrote views
that missed the test run's figures by the same amounts as the release
views. Against the figures of its own session, which then carry no OCV
either, every class agreed within 0.33 ps and still failed:

.. code-block:: none

   PASS setup: 506 figures, worst view - block -0.00 ps (pwdata[7] rise), 0 beyond 2.0 ps
   FAIL setup: the block figures carry no OCV (0 without a nominal figure or below it, up to 0.00 ps)
   ...
   LIBERTY COMPARE FAIL

With the two lines of 1.0 on the block's cell taken out of a scratch copy
of the script, the test run's own views failed too (SS latest
clock-to-output +50.44 ps on ``prdata[22]``, earliest -31.73 ps on
``desc_valid``, hold -13.76 ps on ``tile_tdata[23]``), which shows that the
top must set them.

Not checked:

- The release run has not been repeated, so no views with OCV have been
  written from a release run. The integration notes mark those figures as
  open.
- The views were read back only by OpenSTA, and the derate commands of the
  integration notes were tried only there.
- The views carry no clock uncertainty.
- The setup arcs of ``rst_n`` and ``presetn`` follow ``write_timing_model``
  in turning the 943 ps bounds of the reset inputs into checks against the
  clock. The top should treat both resets as asynchronous inputs.
