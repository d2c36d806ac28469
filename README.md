# Lulo-SCE

Lulo-SCE is the region-of-interest skip convolution engine of a surveillance
camera SoC. It runs three fused 3x3 INT8 convolution layers, 8 channels in and
out, on 16x16-pixel tiles of the analytics stream, and recomputes only the
tiles that changed since the last frame (and their neighbours). It is built as
a flat hard macro of 199.746 x 143.91 um in ASAP7 at 1.06 GHz, with ten SRAM
macros and an APB register file on its own 100 MHz clock. The picture shows
the routed block of release 1.1: the input and layer buffers along the north
edge, the weight memory west of the MAC array and the mask memory in the
south west.

![Routed layout, release run](runs/route_run5.png)

**Release 1.1 is commit 6925c4a; its figures are below.** A run of commit
9938c45 with scan chains stitched within clock groups and an 8 ps hold
margin (`runs/route_run6.rst`, `runs/hold_buffers.rst`) gave SIGNOFF PASS
with `--record` (28 checks) and every own check, with 1,508 hold buffers
(6,339 in release 1.1), 7,831.7 um2 of cells, 79.63 mW, setup +2.04 ps and
hold +3.03 ps at FF. It is not a release: its TT leakage of 35.72 uW misses
the 34.38 uW of release 1.1, `make handoff` was not run on it, and
`runs/signoff.csv` now holds its figures.

 The release run built the block from a
fresh clone into an empty build folder on a machine with no earlier build:
commit 54b8671 through detailed routing, then commit 34f3509 for the ECO and
final stages, the sign-off command, the own checks and `make handoff` (no
input of the earlier stages changed in between). Between 34f3509 and the
release commit only the run's records, the documents and the Vt report's
header line changed. The sign-off command gave `SIGNOFF PASS` for
`lulo_sce`, with `--record` and again with the release bars (`--release`,
29 checks), every own check passed (scan shift, four-state, floorplan, Vt
mix, M7 bands, clock report) and the hand-off ended in `HANDOFF CHECKS
PASS`, the Liberty models included. Every figure in the table below comes
from that run (`runs/route_run5.rst`). Nothing is open in
`signoff/pending`. Release 1.0 (commit e4c4ccd, `runs/route_run4.rst`) had
the same design, but its Liberty models failed the comparison with the
block. The RTL is frozen at commit 643cd2e.

## Targets and results

All rows: the release run (`runs/route_run5.rst`), sign-off unless another
check is named. Figures before extraction are estimates, and the SRAMs have
only typical timing views, so their derated timing is an estimate too.

| Target | Specification | Result |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, none open, lock compared with the locked limits; 29 with the release bars and the record |
| Setup, core clock, both modes | 943 ps at SS, WNS at least 0 | +3.63 ps (func, SS); +706.3 ps (shift, SS) |
| Hold at SS, TT and FF, both modes | at least 0 | +10.49 ps (FF), +12.46 ps (TT), +12.17 ps (SS) |
| Cycles per changed tile | at most 18,000 | 17,669 (bench `+test=workload`) |
| First tile latency, 4 x 2 tiles | at most 18,716 | 18,373 (bench `+test=workload`) |
| Die area | at most 28,746 um2 | 28,745.4 um2 (199.746 x 143.91 um) |
| Utilization and aspect | 54%, 1.4:1 | 53.34% without tree and repair cells, 57.8% with them; 1.400:1 (`scripts/check_floorplan`) |
| SLVT share | at most 32% | 1.6% (`scripts/vt_mix`) |
| RVT share | at least 30% | 83.0% (`scripts/vt_mix`) |
| TT leakage of the standard cells | as low as timing allows | 34.38 uW, from 298.44 uW before recovery (`runs/release_vt_report.txt`) |
| Static IR drop | at most 3% per rail | 0.91% VDD, 0.99% VSS |
| Power on the workload, TT | reported | 79.79 mW, 60.08 mW of it in the SRAMs (their Liberty figures with the 3 mW per macro assumption) |
| Macro clock offset | 20 to 60 ps before the registers | 38.5 ps on average at SS, each within (`scripts/clock_report`) |
| Port registers to mean arrival | within 30 ps | -20.7 to +15.3 ps at SS (`scripts/clock_report`); port skew 21.4 ps |
| Register skew and insertion | reported | 68.1 ps skew, 409.5 ps mean insertion at SS (`scripts/clock_report`) |
| Clock slew | at most 60 ps | 45.9 ps |
| Data slew | at most 320 ps | no pin over the limit at any corner |
| Routing, DRC, LVS | no violation | 0 router violations, 0 deck violations, LVS by tracing passes |
| M7 bands | empty of block shapes | empty in the GDS database and closed to no band in the abstract LEF (`scripts/m7_bands`) |
| Scan | 8 chains, shift through every chain | pass on the final netlist (`scripts/scan_shift_sim`) |
| Bench, coverage, mutants | pass; 90% lines and branches | pass; 100% lines, 99.6% branches; 30 of 30 mutants and 20 of 20 control mutants caught |
| Crossings, equivalence, gate-level simulation | pass | pass |
| Hand-off Liberty models | clock-to-output and port checks within a few ps of the block | pass within 0.25 ps at SS and FF, late and early view per corner (`scripts/liberty_compare`); no OCV in the views |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top `lulo_sce` |
| `sim/` | simulation models of the three SRAM macros |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS settings and the project's floorplan, pin, grid, scan, clock and ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the list of open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs, on the PATH: `signoff` (the sign-off command), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenSTA
(`sta`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3
with NumPy. Only `SIGNOFF PASS` from `signoff run signoff/lulo_sce.toml`
counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/lulo_sce.toml --only lock,design,bench,coverage,mutants`
and, beside it, the flow through global placement with its own checks (no
unconstrained endpoint, no constraint that matches nothing, legal macros,
connected supplies), `signoff run --early` on the globally placed database
and `scripts/check_floorplan`. The flow part takes about 13 minutes from an
empty build folder.

`build/` is best made a link to a cache folder outside the checkout. Each
stage reruns only when the content of its inputs changes.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco` (timing repair and Vt-only leakage recovery on the
extracted, routed block, then fill), `make final`, `make handoff` (GDS,
abstract LEF, netlists, SPEF, SDC of both modes, a late and an early
Liberty view per corner, the block's port timing and the Vt report in
`build/handoff`, then the checks of the LEF and the models, described in
`doc/integration.rst`) and
`make signoff`, which rebuilds everything to GDS and runs the sign-off
command and the project's own checks.

## Known weaknesses

- `STATUS` reads neither `BUSY` nor `DONE` for one `pclk` cycle at the end
  of every frame, because `BUSY` falls one cycle before `DONE` is set. The
  bench checks that cycle exactly (`+test=busy`), and `doc/interface.rst`
  tells software to poll for `DONE`.
- The stream valid and ready outputs pass through the core reset's fan-out
  on their way out, which makes them among the worst paths. A copy of the
  reset synchronizer's last stage at each port would shorten them.
- The tree builder balances the gated branches coarsely: register skew is
  68.1 ps at SS once extracted. With the hold margin of 20 ps this costs
  6,103 hold buffers after the tree (3,147 at 10 ps on the run of 2970765).
- The SRAM clock branches are tuned on placement parasitics and moved by up
  to 33 ps by routing. The ECO stage brings them back by Vt swaps on their
  own buffers (`runs/closure_sram_clock.rst`). On the release run l1_hi
  arrived 72.0 ps early and its branch had no slower Vt left, so it stayed
  at 56.7 ps, inside the 20 to 60 ps window but near its edge.
- The routing ECO (`runs/eco_routing.rst`) buffers hold misses on the
  routed block and routes only their nets, with every other net held as a
  special net and `flow/check_wires.tcl` comparing each untouched net's
  wires. It has buffered and routed hold misses only on the routed block of
  2970765 (3 buffers). On the release run the stage ran end to end and
  needed no buffer.
- Detailed routing takes 90 to 100 minutes on 10 threads and 24 GB; it was
  killed once by the out-of-memory killer with other sessions beside it.
- The two-corner sessions of the flow read the input driving cell 1.2 ps
  slower at FF than sign-off does, on the stream input paths
  (`runs/closure_fast_arcs.rst`). The leakage recovery after routing reads
  its own hold figure from the SPEF without a corner, so its table shows
  +7.4 ps where the ECO stage's per-corner figure is +10.5 ps.
- The Liberty views of the release run carry no OCV. `make handoff` now
  measures every arc of the views on the block with its derates, and the
  top sets its derate on the block's cell to 1.0 (`doc/integration.rst`).
  In a test run of commit 584cbd1 on a copy of the release build, both
  pairs came within 0.35 ps of the block's derated figures and the release
  views failed by up to 60.4 ps (`runs/handoff_models.rst`), but no release
  run has written views with OCV yet. The views carry no clock uncertainty and
  were read back only by OpenSTA.
- In the installed OpenSTA a `set_load` on a port whose net has already been
  timed with SPEF parasitics keeps the old load or drops the wire. The
  hand-off reads the SPEF again after each `set_load`
  (`runs/handoff_models.rst`). Any other script that changes a port load
  after timing must do the same.
- Message numbers FLW-0901, 0902 and 0921 to 0923 are each used by two
  stage scripts (floorplan and clock branches, grid check and ECO), so a
  search for one must be limited to one stage's log. Renumbering them would
  rebuild those stages.
- `make signoff` and `make handoff` must not be started side by side on one
  build, because both refresh the stage hash files and one of them fails.
- The four-state check treats `res_tuser` as payload of the result stream,
  judged only with `res_tvalid`, and leaves `scan_out` to the scan shift
  check.
- On the routed block, `repair_timing` restricted to Vt swaps stopped on
  signal 11 unless the incremental global router was running, so the ECO
  stage makes its own Vt swaps for setup. `extract_parasitics` drops the
  router's patch wires from the database in memory, so the ECO stage
  extracts in a session of its own (`runs/route_run2.rst`).
