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

**Release 1.1 is commit 6925c4a; its figures are below.** Release 1.2 is
not made. Its run (`runs/route_run7.rst`: `make route` at d43ec8b in a
fresh clone with an empty build folder at 8 threads, then the ECO and final
stages, `make signoff` and, on a copy of the build, `make handoff` at
3b570b4) gave `SIGNOFF FAIL`: 28 checks pass, the record included, and
`routing` fails on one corner-spacing violation on M3 between a net that
the ECO stage's router routed for a port register branch and a net that it
held. Every own check and `HANDOFF CHECKS PASS` (views with the block's
OCV, within 0.35 ps) passed. Against release 1.1 that run has 1,507 hold
buffers instead of 6,339, 60,561 standard cells instead of 65,331,
7,832.6 um2 of cells instead of 8,176.9, 79.62 mW instead of 79.79, setup
+1.62 ps and hold +2.98 ps at FF, port registers within -19.6 to +11.4 ps
of the register mean at SS, and 35.26 uW of TT leakage, which misses the
34.38 uW of release 1.1. The table in `runs/route_run7.rst` compares the
two in full. The earlier run of 9938c45 (`runs/route_run6.rst`) set the
record in `runs/signoff.csv`.

The release run of 1.1 built the block from a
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
`make route`, `make eco` (on the extracted, routed block: port register
and SRAM clock branches, timing repair, Vt-only leakage recovery and hold
buffers, then fill), `make final`, `make handoff` (GDS,
abstract LEF, netlists, SPEF, SDC of both modes, a late and an early
Liberty view per corner, the block's port timing and the Vt report in
`build/handoff`, then the checks of the LEF and the models, described in
`doc/integration.rst`) and
`make signoff`, which rebuilds everything to GDS and runs the sign-off
command and the project's own checks.

## Known weaknesses

- Sign-off of the run of 3b570b4 fails on one corner-spacing violation
  (M3) left by the ECO router, which holds every net but its own as a
  special net and so does not check that rule against them. The fix, to
  route the held nets near the ECO nets together with them, is not made
  yet (`runs/route_run7.rst`).
- TT leakage of the standard cells is 35.26 uW on the run of 3b570b4, over
  the 34.38 uW of release 1.1, so that target of release 1.2 is missed
  after two attempts: a recovery margin of 1.5 ps over three rounds instead
  of 3 ps over one (34.20 uW on a copy of the build of 9938c45, unsigned,
  and 35.26 uW on the run of 3b570b4), and the port register branches, which lifted the
  ECO stage's start to +24.4 ps of setup without changing the outcome. In
  both, the first round undid about 9,500 of 13,800 swaps
  (`runs/route_run7.rst`). A third attempt would change how the recovery
  undoes swaps, which also runs in the tree stage and so needs a full run.
- Hold at FF is +2.98 ps, since the repair before routing works to
  8 ps and the ECO to 1 ps. Flat timing at a top has read hold inside a
  block 4 to 6 ps worse than the block alone, so a top should time the
  block flat or keep that margin itself (`doc/integration.rst`).
- `STATUS` reads neither `BUSY` nor `DONE` for one `pclk` cycle at the end
  of every frame, because `BUSY` falls one cycle before `DONE` is set. The
  bench checks that cycle exactly (`+test=busy`), and `doc/interface.rst`
  tells software to poll for `DONE`.
- The stream valid and ready outputs pass through the core reset's fan-out
  on their way out, which makes them among the worst paths. A copy of the
  reset synchronizer's last stage at each port would shorten them.
- The tree builder balances the gated branches coarsely: register skew is
  64.4 ps at SS once extracted. Stitching scan within clock groups and
  the 8 ps margin took the hold buffers from 6,339 to 1,507; the tree itself
  is unchanged.
- Clock branches are tuned on placement parasitics and moved by routing.
  The ECO stage brings SRAM branches back by Vt swaps on their own buffers,
  and stream port register branches by faster Vt or one delay stage next to
  the branch buffer, whose delay is taken as 32 ps from a single
  measurement on the build of 9938c45. On the run of 3b570b4 `l1_hi` and
  `l2_lo` stay 55.7 and 58.3 ps early, inside the 20 to 60 ps window, with
  no slower Vt left, and a branch that is late with no faster Vt left would
  stay where it is.
- The routing ECO (`runs/eco_routing.rst`) routes only the nets that it
  changed, with every other net held as a special net and
  `flow/check_wires.tcl` comparing each untouched net's wires. On the
  run of 3b570b4 it routed the 4 nets of two port branch stages; it has
  buffered and routed hold misses only on the routed block of 2970765
  (3 buffers).
- Detailed routing took 128 minutes on 8 threads and 23 GB on the run of
  3b570b4, with other work beside it; it was killed once by the out-of-memory
  killer with other sessions beside it.
- The run is not bit-identical to an earlier one at the same thread count:
  the first difference is in the tree stage, where the timer returns one of
  two delays for the same state (`runs/route_run6.rst`).
- The two-corner sessions of the flow read the input driving cell 1.2 ps
  slower at FF than sign-off does, on the stream input paths
  (`runs/closure_fast_arcs.rst`). The ECO stage reads the flow SDC before
  the SPEF, so its first setup figure (+7.4 ps on the run of 3b570b4) differs
  from the one after the SDC is read again (+10.8 ps).
- The Liberty views of release 1.1 carry no OCV. `make handoff` at the
  current commit measures every arc on the block with its derates, and its
  views passed within 0.35 ps on the run of 3b570b4, which is not signed
  off. The views carry no clock uncertainty and were read back only by
  OpenSTA.
- In the installed OpenSTA a `set_load` on a port whose net has already been
  timed with SPEF parasitics keeps the old load or drops the wire. The
  hand-off reads the SPEF again after each `set_load`
  (`runs/handoff_models.rst`). Any other script that changes a port load
  after timing must do the same.
- `make signoff` and `make handoff` must not be started side by side on one
  build, because both refresh the stage hash files and one of them fails.
  The run of 3b570b4 ran the hand-off on a copy of the build beside the
  sign-off.
- The four-state check treats `res_tuser` as payload of the result stream,
  judged only with `res_tvalid`, and leaves `scan_out` to the scan shift
  check.
- On the routed block, `repair_timing` restricted to Vt swaps stopped on
  signal 11 unless the incremental global router was running, so the ECO
  stage makes its own Vt swaps for setup. `extract_parasitics` drops the
  router's patch wires from the database in memory, so the ECO stage
  extracts in a session of its own (`runs/route_run2.rst`).
