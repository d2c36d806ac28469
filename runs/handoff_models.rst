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
