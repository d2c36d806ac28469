Hold buffers of release 1.1
===========================

Release 1.1 (:doc:`route_run5`) carries 6,339 hold buffers, about a tenth of
its 65,331 standard cells: 6,103 from the repair after the tree and 236 from
the repair after global routing. Both repairs worked to a hold margin of
20 ps at FF. We classed every one of them on the release build before
changing anything.

Method
------

``flow/diag/hold_classes.tcl`` reads the final database of the release run
with sign-off's FF extraction and the flow constraints, which leave
``scan_en`` free as the repair saw it. The names of the buffers present after
the tree (``4_cts.odb``) tell the two repairs apart. For each buffer it
follows the chain of hold buffers forward to the pins it serves and back to
the pin that drives it, and gives it the first class that fits:

- **SRAM**: it serves an SRAM input pin.
- **Port**: it is driven from an input port or serves an output port.
- **Scan hop within a group**: it serves scan inputs only, driven by a flop
  in the same clock group.
- **Scan hop across groups**: it serves scan inputs only, some in another
  clock group.
- **Functional**: anything else, including chains that serve a scan input
  and a data pin together.

A register's clock group is what its clock pin reaches first going back
through clock buffers: a clock gate, a stream port-register branch of
``flow/clock_branches.tcl``, or the ungated tree of ``clk`` or ``pclk``. The
block has 94 such groups among its scan flops (91 clock gates). The hold
skew of an endpoint is what its worst hold check sees: the capture clock's
late arrival less the launch clock's early arrival less the common-path
credit, with the 5% OCV of the flow constraints.

Result
------

.. list-table:: Hold buffers of the release run by class, FF, sign-off extraction
   :header-rows: 1

   * - Class
     - After the tree
     - After global routing
     - Total
     - Area (um2)
     - Endpoints
     - Hold skew, median / 90% / largest (ps)
   * - Scan hop within a group
     - 363
     - 46
     - 409
     - 29.8
     - 375
     - 6.2 / 16.3 / 26.2
   * - Scan hop across groups
     - 3,469
     - 126
     - 3,595
     - 262.1
     - 2,161
     - 16.9 / 28.1 / 83.5
   * - Functional
     - 1,507
     - 61
     - 1,568
     - 114.3
     - 1,378
     - 25.4 / 84.0 / 87.0 (255 register endpoints)
   * - SRAM inputs
     - 224
     - 0
     - 224
     - 16.3
     - 224
     - 3.7 / 6.0 / 6.8
   * - Ports
     - 540
     - 3
     - 543
     - 39.6
     - 233
     - (from input ports, no launch clock)
   * - All
     - 6,103
     - 236
     - 6,339
     - 462.1
     -
     -

Every hold buffer is a ``BUFx2_ASAP7_75t_R``. The median endpoint behind
them ends at 26 to 39 ps of hold slack once extracted, well above the
margin, because routed wires add delay to the short paths that the
placement estimate does not show.

Cause
-----

Scan hops take 4,004 of the 6,339 buffers, and 3,595 of those sit on hops
between clock groups. Placement stitches each chain by location, so a chain
walks through whatever groups lie side by side: on the global placement of
the release run, 2,454 of its 5,893 hops change group. A scan hop has no
logic, so its hold slack is the flop's clock-to-output (about 36 ps at FF)
less the hold time, the 8 ps uncertainty, the skew and the margin. With
17 ps of skew and the 20 ps margin a hop needs one or two buffers. Within a
group the skew is about 6 ps, and a hop at an 8 ps margin needs none.

The 20 ps margin is the second cause, and it costs every class. The margin
was set to cover the single worst loss from global route to extraction
(19.2 ps, :doc:`closure_hold`), where 99% of endpoints lost 7.8 ps or less.
The earlier run at 10 ps had 3,147 hold buffers after the tree.

Functional paths with large skew run from port-register branches to
registers behind deep gated or leaf branches. The largest, 87 ps, captures
behind ``clkbuf_leaf_1_clk_regs``, a leaf buffer with 101 ps of delay at FF.

Fix
---

- ``flow/scan_stitch.tcl`` orders each clock's flops group by group. The
  core is cut into ten columns, and a chain runs through the flops of one
  group within one column before it moves on, so that it leaves a group only
  at the end of such a segment. Chains are cut from that sequence at equal
  lengths. Dry runs of the new order on the release run's global placement
  (``SCAN_STITCH_DRY=1``):

  .. list-table::
     :header-rows: 1

     * - Order
       - Hops between groups
       - Scan hop wire (Manhattan, mm)
     * - By location (release 1.1)
       - 2,454
       - 12.7
     * - Groups in 6 columns
       - 238
       - 25.5
     * - Groups in 10 columns
       - 335
       - 21.5
     * - Groups in 16 columns
       - 450
       - 19.7
     * - Groups in 24 columns
       - 616
       - 18.3

  Ten columns keep the hops between groups near 300 for 9 mm more scan wire.
- The repair after the tree and after global routing works to 8 ps
  (``HOLD_SLACK_MARGIN``), the 99th percentile of the measured loss. The ECO
  stage buffers every endpoint that falls under 1 ps after extraction and
  routes only their nets (:doc:`eco_routing`).
- The tree itself was left as it is for this run. The slow leaf buffer and
  the port-to-gated skew act on functional paths, which the smaller margin
  already relieves.

The run of 9938c45 (:doc:`route_run6`) ended with 1,508 hold buffers in
all, 210 of them on scan hops.
The run of 3b570b4 (:doc:`route_run7`) ended with 1,507, 209 of them on
scan hops.
