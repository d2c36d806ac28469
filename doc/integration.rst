Integration notes
=================

Lulo-SCE is a flat hard macro of 199.746 x 143.91 um in ASAP7. It takes the
luma and tile streams from the analytics DMA on its west edge, returns result
tiles and fetch descriptors on its east edge, and is programmed over APB on
its south edge. ``clk`` runs at 1.06 GHz and ``pclk`` at 100 MHz. The ports,
registers and their behaviour are in :doc:`interface`, and the floorplan,
grid, clocking and timing plan in :doc:`spec`.

Release 1.3 is the release run of commit f3dbe74 (``runs/route_run9.rst``),
and every table of figures below comes from that run. The die, pins, ports,
supply grid and M7 bands are the same as in the previous release. The RTL
differs in the register file only: the previous values of the done toggle
and of the error levels keep their value while ``presetn`` alone holds the
register file in reset, so a frame that ends in an APB reset sets ``DONE``
on the first ``pclk`` edge out of reset. The run started from a fresh clone
and an empty build folder with 12 threads. ``make route`` ran at commit
6870bd4, and after a fast-forward to f3dbe74, which changed documents only,
``make final`` and ``make signoff`` ran, and ``make handoff`` ran with 4
threads on a copy of the build.

Hand-off views
--------------

``make handoff`` builds the block from the checkout, or takes the flow's
results as they stand when its stamps are current, and writes into
``build/handoff``. ``HANDOFF_STEM`` names the database (``6_final`` by
default, or the best routed one). Each view is written in an OpenROAD session
of its own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lulo_sce.gds``
     - layout with the standard cells merged; the ten SRAM macros are empty
       cells with the kit's abstract names
   * - ``lulo_sce.lef``
     - abstract: outline, pins, obstructions over all of M1 to M6 and over
       M7 between the reserved bands, and the real shapes on M8 and M9
   * - ``lulo_sce.v``, ``lulo_sce_pg.v``
     - final netlist without physical cells and supplies, and with both
   * - ``lulo_sce.spef``
     - extracted parasitics of the final block (the kit has one rule set)
   * - ``lulo_sce_func.sdc``, ``lulo_sce_shift.sdc``
     - the constraints of each mode, resolved on the routed block (port
       delays refer to the register nearest the mean clock arrival)
   * - ``lulo_sce_slow_max.lib``, ``lulo_sce_slow_min.lib``,
       ``lulo_sce_fast_max.lib``, ``lulo_sce_fast_min.lib``
     - timing models at SS and FF with the block's OCV, a view of the latest
       and one of the earliest paths for each corner (see Timing models)
   * - ``lulo_sce_ports_slow.txt``, ``lulo_sce_ports_fast.txt``
     - the block's own clock-to-output (latest and earliest) at every clocked
       output, setup and hold at every clocked input, and the latest and
       earliest clock insertion, each with the block's OCV and without it,
       for a 10 fF load and no clock uncertainty
   * - ``lulo_sce_vt.txt``
     - cells and share per Vt of the final netlist, TT leakage before and
       after each recovery step, and the final timing of both modes

The target then checks the views. ``scripts/m7_bands`` holds the LEF to the
reserved bands (no M7 shape of the LEF inside one) and to the block (every
shape on M1 to M7 covered by an obstruction or a pin of the LEF).
``scripts/liberty_compare`` places each pair of views in a top of the same
ports and holds its timing to the block's own derated timing at that
corner, within 2 ps.

Timing models
-------------

Each corner has a pair of Liberty views of the block: ``lulo_sce_slow_max.lib``
holds the latest paths and ``lulo_sce_slow_min.lib`` the earliest, and the
same for ``fast``. The top reads the first for max and the second for min
analysis (``read_liberty -max`` and ``-min`` in OpenSTA, ``set_min_library``
in PrimeTime). The two views hold the same pins, the same setup and hold arcs
at the inputs and the same clock tree arcs, and differ only in their
clock-to-output tables. One view cannot hold both, because an arc holds one
table and OpenSTA keeps only the first of two arcs between the same pins.

Every arc of the views carries the block's OCV as the block's own analysis
sees it, with 0.95 early and 1.05 late on cells and nets and 0.90 and 1.10
on the SRAM macros. Each arc takes the derates that make it pessimistic in
the view where it is used.

.. list-table:: Arcs of the timing models
   :header-rows: 1

   * - Arc
     - Views
     - Figure on the block
   * - ``rising_edge`` at every clocked output
     - latest path in ``_max``, earliest in ``_min``
     - arrival at the port from the clock pin, clock and data both late in
       ``_max`` and both early in ``_min``, at each load of the table
   * - ``setup_rising`` at every clocked input
     - both
     - late data less early capture clock, plus the library setup time
   * - ``hold_rising`` at every clocked input
     - both
     - late capture clock less early data, plus the library hold time
   * - ``max_clock_tree_path``, ``min_clock_tree_path`` on ``clk`` and
       ``pclk``
     - both
     - latest clock arrival at the registers with late derates, earliest
       with early derates

A path from an input or to an output shares no clock path with anything
inside the block, so the figures hold no common-path credit. The top gives
its own credit for the clock path up to the block's clock pins. The setup
arcs of ``rst_n`` and ``presetn`` stand for the 943 ps bounds into the reset
synchronizers, counted as ``write_timing_model`` counts them (data arrival less
clock arrival at the first stage, plus its setup time). The views carry no clock uncertainty, so
the top sets its own on its clocks.

``flow/handoff.tcl`` writes each pair in an OpenROAD run that loads only its
corner, because with SS and FF loaded together the fast view took the slow
corner's clock-to-output and hid hold misses at the top. The run reads the
final SPEF and the functional constraints as resolved on the routed block,
with every ``set_driving_cell`` and ``-reference_pin`` taken out, since the
top times its own drivers. (``set_drive 0`` does not undo a driving cell in
the installed OpenSTA, so the lines are taken out of the constraint text.)
It then calls ``write_timing_model``, which gives the pins, the arcs and
their table points. That command swaps the derates out while it times the
block, and it keeps only the latest path of each output, so none of its
figures is used. The run times every arc of the view on the block itself
with the derates in place: each clocked output at each load of its own
table (1.44 to 737.28 fF in these views), for the latest and the
earliest path and both edges, every setup and hold arc, and the clock
insertion. ``flow/model_arcs.py`` writes those figures into the two views,
and it stops on an arc of a kind that has no figure from the block, so that
no arc can leave nominal. The output pins carry no capacitance in the views, because
the tables already include the port's own wire.

Once OpenSTA has timed a port net with parasitics, a later ``set_load`` on
the port leaves its delay at the old load or drops the wire altogether. The
run reads the SPEF again after every change of load.

How the views were found and checked is in ``runs/handoff_models.rst``.

Derate at the top
~~~~~~~~~~~~~~~~~

The top keeps its own derate on its own cells and nets but must not apply
it to the block's cell, whose arcs already hold the block's OCV. It sets
1.0 on the block's library cell for cell delays, and for timing checks too
if it derates those:

.. code-block:: tcl

   set_timing_derate -early -cell_delay -cell_check 1.0 [get_lib_cells lulo_sce/lulo_sce]
   set_timing_derate -late -cell_delay -cell_check 1.0 [get_lib_cells lulo_sce/lulo_sce]

OpenSTA takes the derate of the cell that the instance is linked to, which
is the cell of the view read with ``-max``, so the two lines also cover the
``_min`` view (library ``lulo_sce_min``). The wire from the block's pin to
the top's load and the clock path up to the block's clock pins belong to the
top and keep its derate. Without the two lines, a top derate of 0.95 and
1.05 counts the OCV twice. In the test run of commit 584cbd1
(``runs/handoff_models.rst``), the latest clock-to-output at SS then grew
by up to 50.4 ps (``prdata[22]``), and the earliest fell by up to 31.7 ps
(``desc_valid``), which hides hold margin. A check derate below 1.0 also
shrank the block's hold constraints by up to 13.8 ps.

Comparison with the block
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/liberty_compare`` reads each pair in a top of the same ports,
derated as a top would be (0.95 and 1.05 on everything, 1.0 on the block's
cell as above), and holds every figure of the views to the block's own
derated figure within 2 ps. It covers every clocked port on ``clk`` and
``pclk`` at 10 fF and the clock insertion of both clocks. It also holds the
block's figures to their nominal ones, so that views written from
constraints that have lost their derates fail.

In the release run both pairs passed. Each corner has 1,592 figures on both
sides (288 clock-to-output figures of each kind, 506 setup, 502 hold and 4
clock insertion figures of each kind), and none differs from the block's own
by more than 0.32 ps.

.. list-table:: Timing models against the block with its OCV, release run of commit f3dbe74 (``runs/route_run9.rst``, ``make handoff`` on a copy of its build), 10 fF load, no clock uncertainty
   :header-rows: 1

   * - Corner
     - Figure
     - Worst view - block
     - OCV over nominal, up to
   * - SS
     - Latest clock-to-output
     - +0.32 ps (``pslverr`` fall)
     - 37.64 ps (``luma_tready`` rise)
   * - SS
     - Earliest clock-to-output
     - -0.20 ps (``desc_data[4]`` fall)
     - 33.37 ps (``scan_out[1]`` rise)
   * - SS
     - Input setup
     - +0.00 ps (``luma_tdata[33]`` fall)
     - 64.43 ps (``paddr[3]`` rise)
   * - SS
     - Input hold
     - -0.00 ps (``pwdata[28]`` fall)
     - 27.73 ps (``paddr[4]`` fall)
   * - SS
     - Clock insertion, latest
     - -0.00 ps (``pclk`` fall)
     - 19.11 ps (``clk`` fall)
   * - SS
     - Clock insertion, earliest
     - +0.00 ps (``clk`` fall)
     - 13.66 ps (``clk`` fall)
   * - FF
     - Latest clock-to-output
     - -0.14 ps (``desc_data[0]`` fall)
     - 20.05 ps (``desc_valid`` fall)
   * - FF
     - Earliest clock-to-output
     - -0.13 ps (``desc_data[2]`` fall)
     - 18.18 ps (``scan_out[1]`` fall)
   * - FF
     - Input setup
     - -0.00 ps (``luma_tdata[70]`` fall)
     - 31.79 ps (``paddr[3]`` rise)
   * - FF
     - Input hold
     - +0.00 ps (``luma_tdata[90]`` fall)
     - 15.61 ps (``scan_in[0]`` fall)
   * - FF
     - Clock insertion, latest
     - +0.00 ps (``pclk`` fall)
     - 11.05 ps (``clk`` fall)
   * - FF
     - Clock insertion, earliest
     - +0.00 ps (``clk`` rise)
     - 6.91 ps (``clk`` fall)

Pins
----

Pins sit on the die edge, every fourth track of their layer (0.192 um apart):
on M4 on the west and east edges and on M5 on the south and north edges. The
table of every pin with its layer and position is :doc:`pins`, which
``scripts/pin_table`` generates from the final database. The same positions
can be read from the ``PIN`` records of the abstract LEF. The groups are
summarized here.

.. list-table:: Pin groups, release run of commit f3dbe74 (``runs/route_run9.rst``)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge (um)
   * - west
     - M4
     - ``luma_*``
     - 131
     - y 8.028 to 32.988
   * - west
     - M4
     - ``tile_*``
     - 67
     - y 83.916 to 96.588
   * - east
     - M4
     - ``desc_*``
     - 34
     - y 20.028 to 26.364
   * - east
     - M4
     - ``res_*``
     - 80
     - y 63.948 to 79.116
   * - south
     - M5
     - ``pclk``, ``presetn``, APB, ``irq``
     - 84
     - x 91.836 to 107.772
   * - north
     - M5
     - ``scan_in``, ``test_mode``, ``rst_n``
     - 10
     - x 95.580 to 97.308
   * - north
     - M5
     - ``clk``
     - 1
     - x 99.900
   * - north
     - M5
     - ``scan_en``, ``scan_out``
     - 9
     - x 102.300 to 103.836

Routing layers and the M7 reservation
-------------------------------------

The block routes its signals and clocks on M2 to M7 and its supplies up to
M9, as the routing limits of ``signoff/lulo_sce.limits.toml`` require. M1
and M2 carry the cell rails, M5 and M6 the lower straps, M7 one strap pair
in each gap between the bands, M8 horizontal straps (1.6 um every 10.8 um),
and M9 the supply pins.

For chip routes that cross the block, M7 keeps vertical bands of 100 tracks
every 300 tracks, counted from the first M7 track at the west edge, over the
full height of the die. ``flow/floorplan.tcl`` puts an obstruction on each
band before any routing, ``flow/pdn.tcl`` centres the M7 and M9 strap pairs
between the bands, and ``scripts/m7_bands`` checks the final database. The
coordinates of each band are in :doc:`pins`.

.. list-table:: M7 bands, release run of commit f3dbe74 (``runs/route_run9.rst``)
   :header-rows: 1

   * - Item
     - Value
   * - M7 tracks
     - 3,121 vertical, 0.064 um pitch, first at x = 0.016 um
   * - Bands
     - 11, tracks ``300k`` to ``300k + 99``, 6.4 um wide (the first 6.384 um,
       cut at the die edge), from x = 0 to x = 198.384 um
   * - Tracks reserved
     - 1,100 (35.2%)
   * - Tracks left to the block
     - 2,021 (64.8%)
   * - Block shapes inside a band
     - 0 signal, 0 clock, 0 supply, 0 fill, 0 pin (``scripts/m7_bands``)
   * - Block wires on M7 outside the bands
     - 783.5 um of signal and 2.5 um of clock, 0.27% of the free track length

The reserved share is a little above one third because the pattern starts
with a band at the west edge and ends with a whole band at track 3,000.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are each ten M9 straps, 1.6 um wide, running from
y = 2.151 to 141.759 um. A ``VSS`` and a ``VDD`` strap stand with their
centres 3.6 um apart in the middle of each gap between the M7 bands
(positions in :doc:`pins`). The top connects its grid to these straps.

The sign-off analysis feeds each net at its ten M9 straps as ideal sources,
so the drop below is inside the block only. The chip's grid down to the
straps adds to it, and the top may use the rest of the 3% per rail.

.. list-table:: Static IR drop, release run of commit f3dbe74 (``runs/route_run9.rst``, TT, 0.7 V, workload power)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Share of 3% used
     - Left for the top
   * - ``VDD``
     - 6.34 mV (0.91%)
     - ``compute/buffers/l1_lo/macro`` (121.066, 117.648)
     - 30%
     - 2.09% (14.7 mV)
   * - ``VSS``
     - 6.96 mV (0.99%)
     - ``compute/buffers/l2_hi/macro`` (189.226, 117.264)
     - 33%
     - 2.01% (14.0 mV)

The analysis used the power of the sustained workload at TT, 79.7 mW in
total. The SRAM macros have abstract views, so their power is an estimate.
The specification sets 3 mW per macro for IR analysis. The limits file
gives that figure as ``macro_mw``, which sign-off adds to what each macro's
Liberty view gives at the workload (about 3.0 mW). Each macro thus carries
about 6.0 mW, 60.1 mW for the ten, which is on the safe side of the
specification.

.. list-table:: Power on the workload at TT, release run of commit f3dbe74 (``runs/route_run9.rst``)
   :header-rows: 1

   * - Group
     - Power (mW)
   * - Clock network
     - 5.43
   * - Sequential cells
     - 3.76
   * - Combinational cells
     - 10.45
   * - SRAM macros (estimate, including the 3 mW each)
     - 60.07
   * - Total
     - 79.71

Clocks
------

``clk`` (943 ps) and ``pclk`` (10 ns) are asynchronous, and every crossing
is synchronized inside the block. Both clocks enter on their own pins with
no relation assumed between them. The tree roots at the ``clk`` pin on the
north edge.

The stream port budgets count from the mean clock arrival at the block's
registers, so the chip's tree should deliver ``clk`` to the pin early by
that amount, balanced with the DMA's registers. The port registers sit on
branches of their own close to the mean.

.. list-table:: Clock arrival at the registers, release run of commit f3dbe74 (``runs/route_run9.rst``, extracted)
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - ``clk`` mean arrival (sign-off, reference of the port budgets)
     - 379.6 ps
     - 270.7 ps
     - 208.3 ps
   * - ``pclk`` mean arrival (sign-off)
     - 299.0 ps
     - 214.0 ps
     - 166.2 ps
   * - ``clk`` register skew (``scripts/clock_report``)
     - 60.0 ps
     - 46.8 ps
     - 45.0 ps
   * - ``clk`` port registers, worst offset from the mean (``scripts/clock_report``, limit 30 ps)
     - -20.9 ps
     - -22.4 ps
     - -23.4 ps

Resets
------

``rst_n`` resets the core and ``presetn`` the register file. Both are
active low and are taken through two flip-flops on their own clock for
assertion as well as release, so the block sees a reset only while its clock
runs. Both clocks must run during every reset, and each reset must be held
low for at least 4 ``pclk`` cycles (40 ns, about 42 ``clk`` cycles), so that
each side sees its own reset and the other's. The chip must also reset the
DMA's four stream channels with ``rst_n``, because a core reset can end a
result tile without ``res_tlast``.

What each reset does, alone or with the other, and when two resets count as
both, is given in the Resets table of the interface description
(:doc:`interface`, Resets); this page does not repeat it.

In scan test ``test_mode`` = 1 passes both reset pins straight into their
domains.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, stitched by location
after global placement. In shift, ``scan_en`` and ``test_mode`` are 1,
``rst_n`` and ``presetn`` are held high, and both clocks run at 100 MHz. Scan
inputs are sampled and outputs driven with half the period each way. In
functional use ``scan_en`` and ``test_mode`` are 0. Each scan flip-flop
passes data on through its inverting output, so ``scan_out`` shows
``scan_in`` inverted on a chain of odd length.

.. list-table:: Scan chains, release run of commit f3dbe74 (``runs/route_run9.rst``, ``scan_chains.txt``)
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flip-flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 728
     - true
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 728
     - true
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 728
     - true
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 729
     - inverted
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 729
     - inverted
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 729
     - inverted
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``pclk``
     - 765
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 765
     - inverted

The 5,901 scan flip-flops cover every register but the four reset
synchronizer stages. ``scripts/scan_shift_sim`` shifted every chain of the
final netlist with 0 errors. In the shift mode sign-off gives setup slack of
at least +701.4 ps at every corner and hold slack of +4.08 ps at FF, on the
same hold path as the functional mode. Only the functional and shift modes
are timed, so a capture cycle with ``test_mode`` = 1 has no timing of its
own.

Port budgets
------------

The constraints drive every input from ``BUFx2_ASAP7_75t_R`` and load every
output with 10 fF. Budgets are the delay outside the block, counted from
the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``luma_*``, ``tile_*``, ``res_*``, ``desc_*``
     - ``clk``
     - 380 ps
     - 420 ps
   * - ``scan_in[5:0]``, ``scan_out[5:0]`` in functional mode
     - ``clk``
     - 380 ps
     - 420 ps
   * - APB, ``irq``, ``scan_in[7:6]``, ``scan_out[7:6]`` in functional mode
     - ``pclk``
     - 5 ns
     - 5 ns
   * - Every port in shift mode
     - ``clk`` or ``pclk`` at 10 ns
     - 5 ns
     - 5 ns
   * - ``rst_n``, ``presetn``
     - none
     - bounded to 943 ps into the first synchronizer stage
     -

.. list-table:: Port timing at sign-off, release run of commit f3dbe74 (``runs/route_run9.rst``, functional mode)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Worst output setup slack
     - +32.6 ps
     - +189.4 ps
     - +271.9 ps
   * - Worst output hold slack
     - +111.8 ps
     - +67.8 ps
     - +42.9 ps
   * - Worst setup slack over all paths, inputs included
     - +1.6 ps
     - +160.1 ps
     - +237.7 ps

Open items
----------

The sign-off of record, from ``make signoff`` on the release build, gave
SIGNOFF PASS with 29 checks passed, the lock compared and every recorded
figure within its tolerance. Frozen, antenna, rebuilt, levels and faults do
not apply to this block. Every script of ``make own-checks`` passed, ``make
handoff`` ended with HANDOFF CHECKS PASS, and ``signoff/pending`` is empty.
The figures behind this are in ``runs/route_run9.rst``.

What the hand-off leaves to the top:

- The views carry no clock uncertainty and were read back only by OpenSTA.
  ``set_min_library`` and the derate lines of Derate at the top have not
  been tried in another tool.
- Hold at FF is +4.08 ps at sign-off, after the 8 ps hold uncertainty, from
  ``change_detect/beat_data[115]`` to the scan input of ``beat_data[116]``.
  The views hold only port arcs, so only a top that times the block flat
  sees this path, with its own clocks and derates.
