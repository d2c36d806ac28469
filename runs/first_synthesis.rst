First synthesis and the block outline
=====================================

The first synthesis of the full RTL (``LANES`` = 32) ran with the settings in
``flow/config.mk``: slow corner, RVT then LVT and SLVT, no adder map, ABC's
delay-mapping script (``ABC_AREA = 1``), and hierarchical synthesis with every
module kept. DFFHQx4 was kept out by ``DONT_USE_CELLS`` on the make command
line, and every flop mapped to DFFHQNx1.

Yosys reported the following (``reports/.../synth_stat.txt``)::

   Chip area for top module '\lulo_sce': 14176.867100
     of which used for sequential elements: 1721.898000 (12.15%)
   56440 1.41E+04 lulo_sce
   31772 3.56E+03   $paramod\sce_mac_array\LANES=...

Cell counts
-----------

Areas are the LEF footprints, which is what the floorplan counts.

.. list-table::
   :header-rows: 1

   * - Cell type
     - Cells
     - Area (um2)
   * - Logic gates
     - 39,033
     - 4,417.0
   * - Inverters
     - 9,570
     - 432.8
   * - Flops (DFFHQNx1, all RVT)
     - 5,852
     - 1,706.4
   * - Clock gates (ICGx1)
     - 91
     - 23.9
   * - Buffers from ABC
     - 1,880
     - 181.7
   * - Tie cells
     - 4
     - 0.2
   * - All standard cells
     - 56,430
     - 6,762.0
   * - Without buffers and ties
     - 54,546
     - 6,580.1
   * - SRAM macros
     - 10
     - 7,525.1

By threshold the cells were 26,947 RVT, 5,072 LVT and 24,411 SLVT (43%
SLVT, so the leakage recovery has work to do later). The plan expected about
48,000 cells. The MAC array alone is 31,772, and the inverters are many
because DFFHQN has only an inverted output. A later synthesis of the current
RTL gave 56,731 cells, 5,905 flops and 6,811.7 um2.

Number of lanes
---------------

``LANES`` stays at 32. The count above is 18% over the planned 48,000 cells,
and halving the lanes would take most of the MAC array's 31,772 cells away,
but a tile would then take 35,280 cycles (35,305 measured on the compute
engine alone), about twice the limit of 18,000. At 32 lanes the bench
measures 17,669. The planned cell count now follows this synthesis, well
inside the specification's ceiling of 96,000.

Outline
-------

Utilization is counted on the design after the scan swap, as standard cells
plus macros over the core area, without taps, tree and repair buffers. The
swap replaces every DFFHQNx1 except the four reset synchronizer stages with
SDFHx1, which is 0.0729 um2 larger (0.3645 against 0.2916).

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Standard cells after synthesis
     - 6,762.0 um2
   * - Scan swap, 5,848 flops x 0.0729 um2
     - +426.3 um2
   * - Standard cells after the swap
     - 7,188.3 um2
   * - Macros (8 x 16.72 x 42.0, 33.25 x 46.8, 8.36 x 42.0)
     - 7,525.1 um2
   * - Core area at 54%
     - 14,713.4 / 0.54 = 27,247 um2
   * - Height and width at 1.4:1
     - 139.50 x 195.30 um
   * - On whole rows (0.27 um) and sites (0.054 um)
     - 517 rows = 139.59 um, 3,619 sites = 195.426 um
   * - Core area and utilization
     - 27,279.5 um2, 53.93%

The core sits 2.16 um (8 rows) inside a die of 199.746 x 143.91 um. The
floorplan stage then reported the design after the swap at 14,715 um2 of
cells and macros, 53.94%. With the current RTL the same count gives 54.1%.

The width also has to hold the north row: four buffer pairs of 42.44 um
(two macros and a 9 um channel) take 169.8 um, which leaves a 25.7 um gap in
the middle for the north pins and for rows long enough to be tapped.

Not checked here: the effect of each synthesis setting on its own. They were
taken together from the start and are judged by the placed timing.
