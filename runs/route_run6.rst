Run of 9938c45: hold-buffer recovery
====================================

This run was meant as the release run of 1.2 and did not become it: its TT
leakage missed the target and the session ended before ``make handoff``.
The next run, :doc:`route_run7`, was again meant as the release run.

We built the block from a fresh clone of commit 9938c45 into an empty build
folder, with the Makefile's default of 8 threads, by ``make signoff``. The
clone was brought forward to commit fcaed66 while detailed routing ran. Only
the hand-off scripts and their documents changed between the two commits, no
stage input, so every stage hash stayed as it was and the running make
carried on unchanged. The run changes two things against release 1.1
(:doc:`route_run5`), both from the diagnosis in :doc:`hold_buffers`: scan
chains stitched within clock groups, and a hold margin of 8 ps before routing
in place of 20 ps. RTL, die, pins and Vt limits are those of release 1.1.

Synthesis to detailed routing took 2 hours 56 minutes, 102 minutes of it in
detailed routing (peak 22.6 GB). The whole ``make signoff`` took 4 hours
9 minutes. Its sign-off call failed only on the record, since the cell area
had moved by 4.2% against ``runs/signoff.csv``::

   FAIL  record       15 of 16 items passed, 0 s
           fail cell_area_um2: 7831.7, recorded as 8176.9 (within 164)

As the sign-off command asks after a change that moves the figures, we ran
``make signoff SIGNOFF_FLAGS=--record`` on the same build. Every stage was up
to date, so only the sign-off command and the own checks ran again::

   SIGNOFF PASS lulo_sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Placement and tree
------------------

::

   [INFO FLW-0919] Scan stitch: 94 clock groups, 335 hops between groups, 21538 um of hops between flops
   [INFO RSZ-0032] Inserted 1484 hold buffers.
   Start:   RVT 31395 (52.6%), LVT 6849 (11.5%), SLVT 21437 (35.9%), setup WNS 4.7 ps TNS 0.0 ps (SS), hold WNS 7.9 ps (FF), leakage 298.45 uW (TT)
   Round 4: RVT 46147 (77.3%), LVT 11178 (18.7%), SLVT 2356 (3.9%), setup WNS 4.8 ps TNS 0.0 ps (SS), hold WNS 7.0 ps (FF), leakage 50.64 uW (TT)

Global routing ended with no overflow (M2 33.7%, M3 23.8%, M7 0.29%). Its
repair ended setup at +0.020 ps and added 314 buffers for slew and 24 hold
buffers. Detailed routing went from 11,361 violations to 0 in seven
iterations (11,361 / 920 / 482 / 16 / 2 / 2 / 0).

ECO stage
---------

::

   [INFO FLW-0920] ECO before: setup WNS 2.0 ps, TNS 0.0 ps, hold WNS 3.0 ps
   [WARNING FLW-0942] SRAM compute/buffers/l1_hi/macro at 58.1 ps: no Vt swap left on its branch
   [WARNING FLW-0942] SRAM compute/buffers/l2_lo/macro at 57.7 ps: no Vt swap left on its branch
   Round 1: 13834 candidates, 250 conflict edges, 13776 selected (13776 Vt, 0 size), 9540 undone
   Round 1: RVT 49216 (81.3%), LVT 10146 (16.8%), SLVT 1196 (2.0%), setup WNS 2.0 ps TNS 0.0 ps (SS), hold WNS 2.1 ps (FF), leakage 35.72 uW (TT)
   [INFO FLW-0921] ECO: 0 endpoints below the hold margin of 1 ps get a buffer
   [INFO FLW-0920] ECO result, extracted: setup WNS 2.0 ps, TNS 0.0 ps, hold WNS 3.0 ps

No endpoint fell under 1 ps once extracted, so the tail that the smaller
margin left to the routing ECO was empty on this run.

Hold buffers by class
---------------------

``flow/diag/hold_classes.tcl`` on the final database, FF, sign-off
extraction, as in :doc:`hold_buffers`:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - This run
   * - Scan hop within a group
     - 409
     - 33
   * - Scan hop across groups
     - 3,595
     - 177
   * - Functional
     - 1,568
     - 796
   * - SRAM inputs
     - 224
     - 98
   * - Ports
     - 543
     - 404
   * - All (after the tree + after global routing + ECO)
     - 6,339 (6,103 + 236 + 0)
     - 1,508 (1,484 + 24 + 0)
   * - Area of the hold buffers
     - 462.1 um2
     - 109.9 um2

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (:doc:`route_run5`)
     - Run of 9938c45 (this run)
   * - Standard cells (``scripts/vt_mix``)
     - 65,331
     - 60,558
   * - Hold buffers
     - 6,339
     - 1,508
   * - Cell area (sign-off)
     - 8,176.9 um2
     - 7,831.7 um2
   * - TT leakage of the standard cells
     - 34.38 uW
     - 35.72 uW
   * - Power on the workload, TT
     - 79.79 mW
     - 79.63 mW (60.08 mW in the SRAMs)
   * - Register skew / mean insertion, SS (``scripts/clock_report``)
     - 68.1 / 409.5 ps
     - 71.6 / 410.7 ps
   * - Setup, func, SS
     - +3.63 ps
     - +2.04 ps (``sequencer/read_select[1]`` to ``mac_array`` pixel copy)
   * - Hold, FF / TT / SS
     - +10.49 / +12.46 / +12.17 ps
     - +3.03 / +6.95 / +8.17 ps
   * - Setup, shift, SS
     - +706.3 ps
     - +678.0 ps
   * - Scan hop wire (Manhattan, global placement)
     - 12.7 mm
     - 21.5 mm
   * - Routed wire length (sign-off)
     - 297,450 um
     - 300,415 um
   * - Vt mix, RVT / LVT / SLVT
     - 83.0 / 15.4 / 1.6%
     - 81.3 / 16.8 / 2.0%
   * - SRAMs before the register mean, SS
     - 38.5 ps on average
     - 42.1 ps on average, each within 20 to 60
   * - Port registers against the register mean, SS (``scripts/clock_report``)
     - -20.7 to +15.3 ps
     - -34.4 to +22.6 ps
   * - Port skew (sign-off, limit 47.15 ps)
     - 21.4 ps
     - 30.4 ps
   * - Clock slew, TT
     - 45.9 ps
     - 50.2 ps

Own checks
----------

All pass: scan shift, four-state on RTL and netlist, floorplan, Vt mix, M7
bands, clock report::

   CLOCK SS registers 4373 insertion_min_ps 376.3 insertion_mean_ps 410.7 insertion_max_ps 447.9 skew_ps 71.6
   PASS SS macro_offset: macros 42.1 ps before the register mean on average, each within 20.0 to 60.0 ps early
   CLOCK SS port_registers 326 offset_min_ps -34.4 offset_mean_ps -7.5 offset_max_ps 22.6 worst compute/result_port/out_entry[38]$_DFFE_PP_ on res_tdata[43]
   NOTE SS port_register_offset: worst -34.4 ps from the register mean, the specification's limit is 30 ps

Run to run
----------

A second clone of 9938c45 built synthesis to global routing beside the
run at the same 8 threads, and ``flow/diag/odb_digest.tcl`` compared
each stage's database. Synthesis (apart from the source paths in the
netlist's attributes), floorplan and every placement step are identical. The
first difference is in the tree stage: two cells of 62,368 end on another Vt
(``compute/mac_array/_46462_``, ``compute/requant/place2761``).

The leakage recovery had a cause of its own, fixed in 9938c45 before this
run: its arrays keyed by instance handles list cells in an order set by
memory addresses, and that order broke ties in the selection. With the cells
in name order, two more CTS runs from the same placement with a trace of
every round showed the remaining cause. In the first round the trial-swap
penalty of a few cells differs between runs for the same netlist and the
same swaps, for example ``change_detect/_3456_`` at 6.774 or 6.797 ps, and
the two values recur across runs. Invalidating every delay before each
measurement did not remove it. The timer itself therefore returns one of two
delays for that state on 8 threads, and we record it as the tool's. From
there the rounds drift apart by a few cells (1,836 against 1,835 candidates
in the third round of this run and its twin).

What failed or went unchecked
-----------------------------

- TT leakage misses its target: 35.72 uW against 34.38 uW in release 1.1.
  The ECO stage started at +2.0 ps of setup where release 1.1 had +5.8 ps,
  and its recovery keeps a 3 ps setup margin, so 9,540 of 13,776 swaps were
  undone. A trial on a copy of this build (branch ``eco-leakage``, commit
  1cd3a47: margin 1.5 ps, three rounds) reached 34.20 uW with setup at
  +0.3 ps once extracted and hold at +3.0 ps. It was not signed off and is
  not in this release. That is one attempt of the three.
- ``scripts/clock_report`` puts the worst stream port register 34.4 ps
  before the register mean at SS and 30.9 ps at TT, over the plan's 30 ps.
  The script only notes that figure, because sign-off judges the port
  registers. Sign-off's port skew counts from the port registers' own mean,
  30.4 ps against its 47.15 ps limit, and passes.
- Hold at FF is +3.03 ps, against +10.49 ps in release 1.1, because the
  margin before routing is now 8 ps.
- ``l1_hi`` and ``l2_lo`` stay 58.1 and 57.7 ps early at SS in the ECO
  stage's measure, inside the window but with no slower Vt left on their
  branches.
- The routing ECO had nothing to buffer, so this run did not exercise it.

.. image:: route_run6.png
