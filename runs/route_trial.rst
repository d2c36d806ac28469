First routing run
=================

The clock tree database of :doc:`clock_tree` (committed constraints, clock
strip, -0.5 ps setup and +1.5 ps hold after its repair) was taken on through
the stock routing stage with 6 threads, as a copy outside the main build
folder so that the tree stage could keep changing.

Global route
------------

Global routing found no overflow on any layer, and M7 stayed almost empty
with its reserved bands taken out of the resources::

   Layer         Resource        Demand        Usage (%)
   M2              562260        185179           32.93%
   M3              704744        167732           23.80%
   M4              549952        100936           18.35%
   M5              581678         27933            4.80%
   M6              466726         41268            8.84%
   M7              310619          1997            0.64%
   Total          3175979        525045           16.53%
   [INFO GRT-0018] Total wirelength: 391911 um

The repair after global routing started from 1,206 setup misses, nearly all
on the ``SE`` pins of the ``pclk`` registers, which the flow constraints
bound from ``scan_en`` to one ``clk`` period. It ended at +0.26 ps after
six minutes, and then inserted 532 hold buffers (most on scan ``SI`` pins and
the SRAM write-data pins)::

   [INFO RSZ-0094] Found 1206 endpoints with setup violations.
   final |  ... |  0.256 | ... | 0 | core_reset_sync/first_stage$_DFF_P_/D
   [INFO RSZ-0032] Inserted 532 hold buffers.
   Design area 15674 um^2 57% utilization.

Antenna repair found nothing (ASAP7 has no antenna rules).

Detailed route
--------------

The first iteration of detailed routing took 55 minutes on 6 threads and
ended with 12,204 violations::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 2469 violations.
       Completing 100% with 7732 violations.
   [INFO DRT-0199]   Number of violations = 12204.
   [INFO DRT-0195] Start 1st optimization iteration.

The run was stopped early in the second iteration, when the session's time
ran out, so the violations were neither resolved nor looked at by type or
place. Nothing after that (fill, GDS, extraction, sign-off) has been seen.

For the next run
----------------

- The flow constraints now bound ``scan_en`` into ``pclk`` to 4 ns, inside
  the 5 ns that the ``shift`` mode leaves it, so that repair does not spend
  its time there. The next run from synthesis will show the effect.
- Give detailed routing 8 threads and start it early in a session. The
  closing notes of the sign-off tool report about 50 minutes of detailed
  routing for 59,000 cells on 8 cores.
- Read the first iteration's violations by rule and place
  (``5_route_drc.rpt``) before another full run. 12,204 after the first
  iteration is high for 16.5% track use, so the SRAM pin channels and the
  clock strip are the first places to look.

Detailed route again, to its stubborn iterations
------------------------------------------------

The same global-route database (``5_1_grt.odb`` of this run) was routed
again with the stock stage on 6 threads. The first iteration repeated the
earlier count exactly (12,204). Pin access took 9 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
   * - 0
     - 12,204
     - 39
   * - 1
     - 1,274
     - 52
   * - 2
     - 883
     - 32
   * - 3
     - 44
     - 20
   * - 4 (guides tiles)
     - 5
     - 7
   * - 5 (guides tiles)
     - 3
     - 3
   * - 6 (guides tiles)
     - 3
     - 3
   * - 7 (stubborn tiles)
     - stopped after 15 minutes at 3
     -

The report written after the fifth iteration shows what was left, all on M3
and all against the supply::

   violation type: Short
     srcs: net:VDD net:clknet_0_apb_regs\/scale_word\[9\].write_clk
     bbox = (80.9070, 7.8130) - (80.9100, 7.8470) on Layer M3
   violation type: Metal Spacing
     srcs: net:apb_regs/_1090_ net:VSS
     bbox = (107.8050, 15.1030) - (107.8200, 15.1370) on Layer M3

Every crossing of an M5 strap with an M2 rail carries a via stack through
M3 and M4, and with the M5 straps at 2.7 um these stand every 1.35 um along
each row. They are the likely cause of both the M2 and M3 spacing work in the
first iterations and of the three that stayed. The stubborn iterations would
have gone on to the stock limit of 64. The run was stopped, so it wrote no
routed database.

What followed
~~~~~~~~~~~~~

- Detailed routing now ends after eight iterations
  (``DETAILED_ROUTE_END_ITERATION``); what is left goes to the ECO stage's
  routing and, failing that, to the DRC list.
- A run with the M5 straps at 4.05 um (two thirds of the via stacks, about
  2.5% expected drop) is on its way, to compare routing time and drop.
