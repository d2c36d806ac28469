Routing ECO on the routed block
===============================

The ECO stage now buffers hold misses on the detailed-routed block and
routes only the nets that the buffers change; every other net keeps its
wires. All runs below used the detailed route of the clean-checkout run of
2970765 (:doc:`route_run3`, ``5_2_route.odb``, 64,673 instances, 62,636
routed nets) and its extraction, copied into a scratch build folder, on 4
threads. The stage's runs are those of commit 19e05f2, apart from the two
faults described under "In the flow", which were found in them. Before the ECO the extracted block met setup at SS and missed hold
at FF on three endpoints (flow constraints, ``scan_en`` free)::

   [INFO FLW-0920] ECO before: setup WNS 3.4 ps, TNS 0.0 ps, hold WNS -0.6 ps
   compute/result_port/entry[2].content[42]$_DFF_P_/SI   -0.64
   compute/buffers/in0_lo/macro/wd_in[5]                  -0.49
   apb_regs/bias_word[2].value[5]$_DFF_P_/SI              -0.10   (pclk)

Each attempt inserted the same ``BUFx2_ASAP7_75t_R`` in front of the three
endpoints with ``insert_buffer -load_pins``, placed at the net's driver.
``detailed_placement`` ran with every other cell ``LOCKED`` and moved the
three buffers by 2.6 um in all. The wires of the six nets on the buffers were
destroyed, and ``global_route -start_incremental`` / ``-end_incremental``
gave them new guides.

First attempt: incremental detailed route
-----------------------------------------

``detailed_route -droute_end_iter 3`` on that database, as the closing notes
describe it. The router ran pin access on every cell, assigned tracks for
all 493,163 guides and then routed the whole block again in its first
iteration::

   [INFO DRT-0267] cpu time = 00:42:57, elapsed time = 00:10:45, memory = 2856.33 (MB)
   [INFO DRT-0184] Done with 229894 vertical wires in 7 frboxes and 155546 horizontal wires in 6 frboxes.
       Completing 20% with 0 violations.
       elapsed time = 00:09:46, memory = 16756.34 (MB).
       Completing 80% with 583 violations.
       elapsed time = 00:38:06, memory = 19929.43 (MB).

We stopped it there, 54 minutes in, at 20.9 GB resident, over the memory
allowed for the run. The first iteration rips up every net in each worker's
box, so a new session's ``detailed_route`` costs a first detailed route
whatever the change (96 minutes on 10 threads, :doc:`route_run3`). DRT-1231
was not reached.

Second attempt: guides for the changed net only
-----------------------------------------------

A probe of the same idea with one net: ``clearGuides`` on every other net,
the net's wire destroyed, and ``detailed_route -no_pin_access``, which reads
the access points that the database holds instead of running pin access.
Pin access and track assignment shrank to seconds::

   [INFO DRT-0157] Number of guides:     6
   [INFO DRT-0184] Done with 2 vertical wires in 7 frboxes and 2 horizontal wires in 6 frboxes.

but the first iteration again went through every worker and routed every
net with wires in it, guides or none::

       Completing 50% with 298 violations.
       elapsed time = 00:24:25, memory = 17855.60 (MB).

Stopped after 26 minutes at 18.7 GB.

Third attempt: every other net held as a special net
----------------------------------------------------

The method of the closing notes, done on the database in memory
(``flow/eco_route.tcl``). Each routed net but the ECO nets gets its wire
copied into special wires (segments with their width and extensions, vias,
and the router's patches read from the raw wire encoding), its own wire
detached, its pins disconnected and the net marked special. The router then
sees those shapes as fixed and routes the ECO nets alone. Afterwards each
held net gets back its wire, pins, access points and guides. These runs
failed on the way:

.. list-table::
   :header-rows: 1

   * - Tool lines
     - Cause
     - Fix
   * - ``Assertion '__n < this->size()' failed`` in ``GuideProcessor::coverPins``
     - the new buffers have no access points, and pin access is not run
     - copy the access points of a routed cell of the same master and
       orientation at the same offset from the M1 to M3 tracks (four classes
       of ``BUFx2_ASAP7_75t_R``, 1,089 to 1,138 cells each, one access
       pattern each); an offset over all layers found no twin for one buffer
   * - ``[ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker``,
       repeated, with 47 GB resident (killed)
     - the router routes the pins of a special net; with the wires kept as
       regular wires of the special nets, and again with them copied to
       special wires
     - disconnect the held nets' pins for the run
   * - Signal 11 in ``TopLayerBTermHandler::processBTermsAboveTopLayer``
     - port terminals disconnected as well
     - leave ports connected
   * - ``[ERROR DRT-0222] Pin luma_tdata[31] is not visited by any guide``
     - a held net with a port keeps its guides but has no other pin
     - clear and restore the guides of held nets with ports
   * - (after the run) 9 of 199,285 signal pins with access points
     - the router clears the access points of pins without a net
     - keep and restore them

The run that passed, on the three buffers::

   [INFO DRT-0157] Number of guides:     493163
   [INFO DRT-0184] Done with 21 vertical wires in 7 frboxes and 17 horizontal wires in 6 frboxes.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0267] cpu time = 00:04:40, elapsed time = 00:01:19, memory = 5839.17 (MB), peak = 6373.35 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:09:50, elapsed time = 00:02:44, memory = 5909.98 (MB), peak = 6522.31 (MB)

   PASS: 62633 routed nets keep their wires unchanged (0 of them written anew with the same shapes),
   6 nets changed by the ECO are routed: compute/buffers/in0_lo/eco_hold_net_7959, compute/buffers/net6922,
   eco_hold_net_7958, eco_hold_net_7960, net4374, scan_input_7

The router's own iterations still go over the whole block, but with nothing
to route in most workers they take about 80 s each. The session took 6
minutes, the routing 2 minutes 58 seconds, at 6.7 GB.

``flow/check_wires.tcl`` now compares the wires of every net that the ECO
did not change, not only their presence: equal raw encoding, or else equal
sorted shapes. A net counts as changed when it is new, its pins differ, or
one of its cells moved or took another footprint (a Vt swap keeps it). It
also fails on any net of two or more pins without wires. On a copy of the
result with the wires of two nets swapped and one net's wire destroyed it
fails as it should::

   FAIL: 1 routed nets lost their wires: clknet_1_1__leaf_compute\/sequencer\/queue0_clk
   FAIL: 2 nets that the ECO did not change have other wires: clknet_1_0__leaf_compute\/sequencer\/result_index_clk, net6628
   FAIL: 1 nets of two or more pins have no wires: clknet_1_1__leaf_compute\/sequencer\/queue0_clk

The router's checker (``drt::check_drc``) was also run on the result and on
the detailed route, in a box round each ECO net's guides with 3 um around
it (the whole block did not fit in memory, 25.7 GB). The six boxes held 60
markers before and 59 after, all but one on nets that the ECO left alone
(M2 and M3 spacing and end-of-line markers that the detailed route's own
count of 0 did not include). The ECO removed a corner-spacing marker on
``net4374`` and added one of the same kind between the new via on
``eco_hold_net_7960`` and ``scan_input_3``::

   violation type: Corner Spacing
     srcs: net:scan_input_3 net:eco_hold_net_7960
     bbox = (102.6180, 141.5810) - (102.6360, 141.5830) on Layer M3

In the flow
-----------

The ECO stage (``make eco``) now runs: extraction in its own session; Vt
swaps for setup and leakage recovery, as before; one buffer for each
endpoint whose hold slack is below ``ECO_HOLD_MARGIN`` (0 ps by default) and
whose setup slack is at least 40 ps; the routing above; fill; and then
``flow/check_wires.tcl`` and an extraction of the result in a session of its
own, which reports each buffered endpoint and warns (FLW-0937) of any hold
miss left. A rerouted net can come out faster than it was, so a miss left
is buffered again on ``5_route.odb``, up to ``ECO_HOLD_ROUNDS`` (3) rounds in
all. The stage stops if the router leaves a violation or an unrouted ECO
net.

Two faults were found in the first runs of the stage. The leakage recovery
swaps Vt after routing, and a swapped cell keeps the access points of its
former master, so the search for a twin found two access patterns for one
class (FLW-0933); a cell now counts as a twin only if its access points
belong to its own master. And ``flow/vt_recover.tcl`` sets a global
``hold_margin`` of 2.0 ps, which replaced the stage's margin of 0 in the
session, so that run buffered every endpoint under 2 ps. We kept that run as
the demonstration with a margin, since it also buffers the ``in0_lo``
write-data pin, whose slack the leakage recovery had taken from -0.49 to
+1.59 ps; the stage's variable now has a name of its own.

Run with a margin of 2 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

Seven buffers in the first round, one more in the second::

   [INFO FLW-0921] ECO: 7 endpoints below the hold margin of 2.0 ps get a buffer
   [INFO FLW-0936] ECO: access points of 9 cells taken from routed twins
   [INFO FLW-0923] ECO: 14 nets to route, 62629 routed nets held
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0924] ECO routing: 0 violations, 0 of 14 nets unrouted, 0 antenna violations, 367 s
   PASS: 62629 routed nets keep their wires unchanged (0 of them written anew with the same shapes), 14 nets changed by the ECO are routed: ...
   [INFO FLW-0920] ECO result, extracted: setup WNS 3.4 ps, TNS 0.0 ps, hold WNS -4.7 ps
   [WARNING FLW-0937] ECO result: 1 endpoints below the hold margin of 0 ps
   [INFO FLW-0922] ECO: eco_hold_7966 before apb_regs/bias_word[2].value[5]$_DFF_P_/SI (hold -4.72 ps)
   [INFO FLW-0924] ECO routing: 0 violations, 0 of 2 nets unrouted, 0 antenna violations, 229 s
   PASS: 62629 routed nets keep their wires unchanged (0 of them written anew with the same shapes), 15 nets changed by the ECO are routed: ...
   [INFO FLW-0920] ECO result, extracted: setup WNS 1.8 ps, TNS 0.0 ps, hold WNS 2.2 ps

The scan input of ``apb_regs/bias_word[2].value[5]`` got worse with its
first buffer. Its net runs about 100 um from ``scan_input_buffer_7``. Routed
again on M5, the wire's delay fell from 30.6 to 15.8 ps and the slew at the
flop from 106 to 64 ps, which raised the flop's hold time from -4.6 to
-1.1 ps. The second buffer, placed at the first, made up for it. The same
long net, routed again beside ``place2532``, added 0.38 fF to that net and
took setup on ``compute/requant/hold_bias[15]`` from 3.5 to 1.8 ps.

.. list-table:: Hold at FF, extracted (flow constraints)
   :header-rows: 1

   * - Endpoint
     - Before
     - After
   * - ``compute/result_port/entry[2].content[42]`` SI
     - -0.64
     - +10.99
   * - ``compute/buffers/in0_lo/macro/wd_in[5]``
     - +1.59 (-0.49 before leakage recovery)
     - +23.66
   * - ``compute/result_port/entry[3].content[53]`` SI
     - +1.04
     - +12.42
   * - ``apb_regs/bias_word[2].value[5]`` SI
     - -0.10
     - -4.72 after the first round, +3.37 after the second
   * - ``apb_regs/scale_word[5].value[30]`` D
     - +1.14
     - +26.32
   * - ``apb_regs/scale_word[5].value[28]`` D
     - +1.49
     - +24.94
   * - ``apb_regs/bias_word[21].value[11]`` D
     - +1.89
     - +12.42
   * - Whole block, hold WNS (SS and FF)
     - -0.64
     - +2.2
   * - Whole block, setup WNS at SS
     - +3.4
     - +1.8

The buffered endpoints keep at least 618 ps of setup slack at SS.

Default run
~~~~~~~~~~~

``make eco`` with the default margin of 0 ps, after the fix of the margin's
name, buffered the two misses that the leakage recovery had left and then
the scan input once more::

   [INFO FLW-0921] ECO: 2 endpoints below the hold margin of 0 ps get a buffer
   [INFO FLW-0922] ECO: eco_hold_7959 before compute/result_port/entry[2].content[42]$_DFF_P_/SI (hold -0.64 ps)
   [INFO FLW-0922] ECO: eco_hold_7960 before apb_regs/bias_word[2].value[5]$_DFF_P_/SI (hold -0.10 ps)
   [INFO FLW-0923] ECO: 4 nets to route, 62634 routed nets held
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0924] ECO routing: 0 violations, 0 of 4 nets unrouted, 0 antenna violations, 230 s
   [INFO FLW-0920] ECO result, extracted: setup WNS 3.5 ps, TNS 0.0 ps, hold WNS -4.8 ps
   [WARNING FLW-0937] ECO result: 1 endpoints below the hold margin of 0 ps
   [INFO FLW-0922] ECO: eco_hold_7961 before apb_regs/bias_word[2].value[5]$_DFF_P_/SI (hold -4.79 ps)
   [INFO FLW-0924] ECO routing: 0 violations, 0 of 2 nets unrouted, 0 antenna violations, 210 s
   PASS: 62634 routed nets keep their wires unchanged (0 of them written anew with the same shapes),
   5 nets changed by the ECO are routed: eco_hold_net_7958, eco_hold_net_7959, eco_hold_net_7960, net4374, scan_input_7
   [INFO FLW-0920] ECO result, extracted: setup WNS 1.9 ps, TNS 0.0 ps, hold WNS 1.0 ps

.. list-table:: Default run, extracted (flow constraints)
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After
   * - ``compute/result_port/entry[2].content[42]`` SI, hold at FF
     - -0.64
     - +10.99 (+74.52 at SS)
   * - ``apb_regs/bias_word[2].value[5]`` SI, hold at FF
     - -0.10
     - -4.79 after the first round, +3.30 after the second
   * - ``compute/buffers/in0_lo/macro/wd_in[5]``, hold at FF
     - -0.49 (+1.59 after leakage recovery)
     - +1.59, not buffered
   * - Hold WNS, SS and FF
     - -0.64
     - +1.0
   * - Setup WNS at SS
     - +3.4
     - +1.9
   * - Cells added
     -
     - 3 ``BUFx2_ASAP7_75t_R``
   * - Routed nets kept unchanged
     -
     - 62,634 of 62,636 (``net4374`` and ``scan_input_7`` changed pins)

The stage took 27 minutes 44 seconds (peak 7.7 GB): about 10 minutes of
leakage recovery, three extractions of 2 to 3 minutes each, and two routing
ECOs of 3 minutes 50 seconds and 3 minutes 30 seconds, each in a session of
about 6 minutes.

Times
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Detailed routing
     - Session or stage
     - Peak memory
   * - First attempt (3 buffers), stopped
     - 10 min 45 s pin access, 38 min to 80% of the first iteration
     - 54 min
     - 20.9 GB
   * - Second attempt (1 net), stopped
     - 24 min to 50% of the first iteration
     - 26 min
     - 18.7 GB
   * - Third attempt (3 buffers)
     - 2 min 58 s, two iterations
     - 6 min
     - 6.7 GB
   * - ``make eco``, margin 2 ps (7 + 1 buffers)
     - 6 min 7 s and 3 min 49 s, with holding and restoring the nets
     - 29 min, with leakage recovery and three extractions
     - 9.8 GB
   * - ``make eco``, default (2 + 1 buffers)
     - 3 min 50 s and 3 min 30 s
     - 27 min 44 s, with leakage recovery and three extractions
     - 7.7 GB

Sign-off of the default result
------------------------------

``make final`` on the default run's ``5_route.odb``, then ``signoff run
signoff/lulo_sce.toml -j 4 --only routing,antenna,drc,slack,placement`` with
``results`` pointed at the scratch build (the rest of sign-off was not
run)::

   PASS  placement    4 of 4 items passed, 19 s
   FAIL  slack        36 of 37 items passed, 656 s
           fail pending/*: nothing fails under the pending row lulo_sce:slack: remove the row
   PASS  routing      6 of 6 items passed, 827 s
   PASS  drc          3 of 3 items passed, 1442 s
           note: the deck ran on 60 of the die's 300 windows; --seed draws others
   figures: ... setup_slack_ns=0.001902 hold_slack_ns=0.001046

Every timing item passed; the slack group failed only on the pending row
of the old hold miss, which this branch removes. Routing found 0 of 62,641
signal nets open, 0 shorts and 0 rule violations.

.. list-table:: Sign-off slack on the default result (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +0.0019 (``compute/requant/hold_bias[15]``)
     - +0.0050
   * - func, FF
     - +0.2352
     - +0.0010 (``compute/result_port/entry[3].content[53]`` SI)
   * - shift, SS / TT / FF
     - +0.7040 / +0.7902 / +0.8351
     - +0.0050 / +0.0102 / +0.0010
   * - ``entry[2].content[42]`` SI, func FF
     -
     - +0.0110 (-0.00064 in the sign-off of 2970765)
   * - ``bias_word[2].value[5]`` SI, func FF
     -
     - +0.0129

Not checked
-----------

The deck's 60 windows held none of the ECO buffers or their new wires, so
the kit's DRC deck has not judged the ECO's own shapes; the routing check's
LEF rules, which cover the whole block, have. ``drt::check_drc`` ran in boxes
round the ECO nets only. LVS, equivalence, gate-level simulation and the
other sign-off groups were not run on this result, and the margin-2 run was
not taken to the final stage.

Rule check around the ECO nets
------------------------------

The run of 3b570b4 (``runs/route_run7.rst``) failed sign-off's routing
check on one corner-spacing violation on M3, between
``clkbranch_port_27_eco_delay_net6541``, routed by the ECO for a port
branch delay stage, and ``compute/buffers/net5248``, which the ECO router
held. The router had counted 5 violations after its first iteration and 0
after its second.

What was tried, on the ECO result of that run (``5_route.odb``), in
sessions of their own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - ``drt::check_drc`` in a 13 x 13 um box round the violation
     - 1 marker, Corner Spacing on M3 between the two nets, (91.314,
       131.896) to (91.332, 131.899) um
   * - The same after every other net is held as the ECO router holds it
       (special wires)
     - the same marker: the checker sees the rule against held nets, so the
       router's count of 0 is what missed it
   * - The rule check, then ``detailed_route`` on the two nets, in one
       session
     - the router took up every checked net as its own and worked on the
       whole block: 212,292 violations after 13 minutes, 23 GB, stopped
   * - ``detailed_route`` on the two nets alone, in a new session, the other
       61,202 nets held
     - 0 violations; a rule check in a further session round both nets found
       none

So the rule check runs in a session of its own after each ECO step that
routes, and the nets that a violation names are routed again in another,
the held neighbour from its guides (``ECO_STEP=drc`` and
``ECO_STEP=reroute`` of ``flow/eco.tcl``, looped by ``eco_rule_check`` in the
Makefile, up to ``ECO_DRC_ROUNDS`` = 4 rounds). The check covers the box of
each routed net's guides and pins with 1 um round it, and takes only
violations that name a net routed by the ECO, since a box edge can cut
other nets' shapes. A net routed again is listed in
``5_eco_rerouted.txt``, and ``flow/check_wires.tcl`` accepts new wires only
on a listed net that kept its pins.

On a copy of the build of the run of 3b570b4, with the result of that run
and its four ECO nets listed (``make`` with the Makefile's ``eco_rule_check``
on ``5_route.odb``, 4 threads, 6 minutes)::

   [INFO FLW-0957] ECO rule check: Corner Spacing on M3 at (91.3140, 131.8960) - (91.3320, 131.8990) between compute/buffers/net5248, clkbranch_port_27_eco_delay_net6541
   [INFO FLW-0958] ECO rule check around 4 nets routed by the ECO in 5_route.odb: 1 violations, 2 nets to route again
   [INFO FLW-0923] ECO: 2 nets to route, 61202 routed nets held
   [INFO FLW-0924] ECO routing: 0 violations, 0 of 2 nets unrouted, 0 antenna violations, 124 s
   [INFO FLW-0958] ECO rule check around 5 nets routed by the ECO in 5_route.odb: 0 violations, 0 nets to route again

The wire check on that result, against the detailed route, with the list,
with an empty list and with none::

   PASS: 61199 routed nets keep their wires unchanged (0 of them written anew with the same shapes), 4 nets changed by the ECO are routed: clkbranch_port_23_delay1_net, clkbranch_port_23_eco_delay_net6540, clkbranch_port_27_delay0_net, clkbranch_port_27_eco_delay_net6541; 1 of 2 listed neighbours have new wires: compute/buffers/net5248
   FAIL: 1 nets that the ECO did not change have other wires: compute/buffers/net5248
   FAIL: no list of nets routed again (CHECK_WIRES_REROUTED)

The whole ECO stage at 4 threads on a further copy of that build, from
its detailed route, met the same violation after the port branch step and
cleared it in one round (98 s of routing)::

   [INFO FLW-0924] ECO routing: 0 violations, 0 of 4 nets unrouted, 0 antenna violations, 239 s
   [INFO FLW-0957] ECO rule check: Corner Spacing on M3 at (91.3140, 131.8960) - (91.3320, 131.8990) between compute/buffers/net5248, clkbranch_port_27_eco_delay_net6541
   [INFO FLW-0958] ECO rule check around 4 nets routed by the ECO in 5_2_eco.odb: 1 violations, 2 nets to route again
   [INFO FLW-0924] ECO routing: 0 violations, 0 of 2 nets unrouted, 0 antenna violations, 98 s
   [INFO FLW-0958] ECO rule check around 5 nets routed by the ECO in 5_2_eco.odb: 0 violations, 0 nets to route again

On that whole-stage trial the repair step read +1.7 ps of setup after its
leakage recovery, and the extraction of its result, in a session of its
own, read -0.6 ps (-0.38 ps in the final stage's report), on the path from
the input port ``res_tready`` through ``input209`` and the result port's
ready logic to ``compute/result_port/out_entry[51]``. The total capacitance
of every net was the same in the two SPEF files, so the difference lies in
the repair session's timing state after its many swaps and SPEF reads, not
in the wires; it was not traced further. The run of 3b570b4 had agreed
(+1.6 and +1.6 ps), so the miss is not bound to the rerouted neighbour.

``ECO_STEP=check`` now also warns when setup is below zero (FLW-0938), and
the Makefile's hold rounds then run ``ECO_STEP=hold``, which repairs setup
by Vt swaps on the failing paths (as the repair step does before its
leakage recovery, to a 1 ps margin) on the extraction of the result,
before it buffers hold misses. ``ECO_STEP=check`` on the result of that
trial, as the stage left it, gave the warning::

   [INFO FLW-0920] ECO result, extracted: setup WNS -0.6 ps, TNS -0.6 ps, hold WNS 3.0 ps
   [WARNING FLW-0938] ECO result: setup WNS -0.55 ps, below zero

and ``ECO_STEP=hold`` on it, then the rule check, the wire check and
``ECO_STEP=check`` again::

   [INFO FLW-0920] ECO before: setup WNS -0.6 ps, TNS -0.6 ps, hold WNS 3.0 ps
   [INFO FLW-0920] ECO setup round 1, 9 Vt swaps: setup WNS 1.7 ps, TNS 0.0 ps, hold WNS 3.0 ps
   [INFO FLW-0921] ECO: 0 endpoints below the hold margin of 1 ps get a buffer
   [INFO FLW-0958] ECO rule check around 5 nets routed by the ECO in 5_route.odb: 0 violations, 0 nets to route again
   PASS: 61199 routed nets keep their wires unchanged (0 of them written anew with the same shapes), 4 nets changed by the ECO are routed: ...; 1 of 2 listed neighbours have new wires: compute/buffers/net5248
   [INFO FLW-0920] ECO result, extracted: setup WNS 1.7 ps, TNS 0.0 ps, hold WNS 3.0 ps

``make final`` on that result, then ``signoff run signoff/lulo_sce.toml -j 2
--only routing,slack`` into a folder of its own (the other groups were not
run on it)::

   PASS  slack        36 of 36 items passed, 1033 s
   PASS  routing      6 of 6 items passed, 1398 s
   figures: wire_length_um=3.0041e+05 period_ns=0.943 setup_slack_ns=0.001651 hold_slack_ns=0.002983
