M5 strap pitch from the first static IR drop
============================================

The grid was first built with the stock M5 straps (0.12 um, 5.4 um pitch)
under the M6, M7, M8 and M9 straps of ``flow/pdn.tcl``. The placed design of
the first full placement, with 3 mW charged to each SRAM, gave at the slow
corner (0.63 V)::

   Net              : VDD
   Total power      : 7.67e-02 W
   Worstcase IR drop: 2.16e-02 V
   Percentage drop  : 3.42 %

   Net              : VSS
   Worstcase IR drop: 1.91e-02 V
   Percentage drop  : 3.02 %

The median cell saw 3.1 mV and the worst 0.1% of cells 16 mV. The low spot
was a hump about 30 um across, centred on the requantizer at (157, 37) um,
not a single starved rail. Binned by 5.4 x 2.7 um, the drop rose smoothly
from 5 mV at its edge to 21.6 mV at its centre, so the straps feeding the
rails were too sparse there rather than one via stack missing.

To find the layer that limits, the grid of that placed database was ripped up
and rebuilt in one session with one change at a time, each analysed at the
same power. This session had no placement parasitics, so its switching power
and its base figure are lower than above.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop
   * - As built
     - 2.72%
   * - M5 straps at 2.7 um pitch
     - 1.92%
   * - M6 straps 0.544 um wide
     - 2.26%

Halving the M5 pitch took the most off. The straps then cover about 13% of
the M5 tracks instead of 7%, which the vertical routing out of the pin channels can spare. The M6
change would have cost more horizontal tracks for less. ``flow/pdn.tcl`` now
puts the core grid's M5 straps at 2.7 um.

With that grid, the placed design of the current RTL reads 2.16% on VDD and
2.06% on VSS at the slow corner (76 mW). These figures use the platform's
layer resistances, the flow's M8 and M9 values, default switching activity
and the SRAMs' 3 mW. They are estimates. Sign-off computes the drop at the
typical corner with the workload's activity and the kit's resistances, and
that run has not been made yet.

Band check
----------

``flow/pdn_check.tcl`` fails the floorplan stage when a supply shape on M7
enters a reserved band. On a floorplan database with one VDD strap added
by hand at x = 22 um, inside the band from 19.2 to 25.6 um, it stopped with::

   [ERROR FLW-0922] VDD M7 shape at x 22.0 enters a reserved band.

pdngen itself keeps out of the bands, because they are obstructions on M7.
With the M7 pitch cut to a third, it made 39 strap pieces, all between the
bands.
