Hold at FF after routing
========================

Sign-off of the clean-checkout run of 2970765 left one hold miss in each
mode::

   func FF hold: -0.643 ps  compute/result_port/out_entry[44] QN -> compute/result_port/entry[2].content[42] SI

and the ECO stage's own figures showed ``compute/buffers/in0_lo`` at
``wd_in[5]`` at -0.49 ps. The flow repaired hold to 10 ps after the tree and
again after global routing.

Diagnosis
---------

Hold slack at FF for every endpoint under 20 ps, on the global-route
database with its estimated parasitics and on the detailed-routed database
with its extraction (the ECO stage's SPEF, same netlist), by
``flow/diag/hold_endpoints.tcl``:

.. list-table:: Loss of hold slack from global route to extraction at FF, 2,564 endpoints
   :header-rows: 1

   * - Median
     - 90%
     - 99%
     - Largest
   * - 0.9 ps
     - 4.0 ps
     - 7.8 ps
     - 19.2 ps

.. list-table:: The worst endpoints once extracted, ps
   :header-rows: 1

   * - Endpoint
     - Global route
     - Extracted
     - Launched by
   * - result_port/entry[2].content[42] SI
     - 10.51
     - -0.64
     - result_port/out_entry[44] QN
   * - buffers/in0_lo/macro wd_in[5]
     - 18.66
     - -0.49
     - buffers/write_data[5] QN
   * - apb_regs/bias_word[2].value[5] SI
     - 17.40
     - -0.10
     - scan_in[7]
   * - result_port/entry[3].content[53] SI
     - 11.98
     - 1.04
     - result_port/out_entry[50] QN
   * - apb_regs/scale_word[5].value[30] D
     - 9.40
     - 1.14
     - pwdata[30]
   * - buffers/in0_lo/macro wd_in[6]
     - 18.54
     - 1.65
     - buffers/write_data[6] QN

The margin of 10 ps was met at global route and lost on the endpoints that
routing moved most. The two classes are:

- Scan hops from a port register to a gated register. The worst path
  launches from ``out_entry[44]`` on the port-register branch
  ``clkbranch_port_23`` (clock at 182.9 ps at FF) and captures at
  ``entry[2].content[42]`` behind the ``entry[2].slot_gate`` clock gate
  (248.8 ps): 65.9 ps of skew, of which the common path takes back 14.1 ps.
  Two hold buffers carry the QN to SI hop. Placement stitches the chains by
  location before the tree exists, so such hops between an early and a late
  branch are set by where the registers lie.
- SRAM write inputs of in0_lo, whose clock routing made 31 ps later against
  the register mean than planned (:doc:`closure_sram_clock`), which takes
  the same amount from the hold slack of its ``wd_in`` inputs.

Fix
---

- The hold margin of the repair after the tree and after global routing is
  20 ps (``HOLD_SLACK_MARGIN`` in ``flow/config.mk``), which covers the
  largest loss measured, 19.2 ps.
- The in0_lo branch is moved back in the ECO stage
  (:doc:`closure_sram_clock`), which gives its ``wd_in`` paths about 28 ps.
- A routing ECO that buffers hold misses on the routed block and routes only
  the changed nets, every other net held, was developed beside the release
  run (:doc:`eco_routing`) and merged into the ECO stage after it. The
  release run needed no hold buffer after routing.
- A stitch order that keeps each chain within one clock group was
  considered and not made: the groups are known only once the tree is
  built, after stitching.

Result
------

On the release run (:doc:`route_run4`) the repair after the tree inserted
6,103 hold buffers (3,147 at 10 ps), and the extracted block met hold before
the ECO (+7.7 ps at FF in the ECO session, +9.2 ps after the SRAM branches
were moved back). Sign-off reads +10.24 ps at FF, +11.66 ps at TT and
+10.71 ps at SS, in both modes.
