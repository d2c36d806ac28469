# Lulo-SCE

Lulo-SCE is the region-of-interest skip convolution engine of a surveillance
camera SoC. It runs three fused 3x3 INT8 convolution layers, 8 channels in and
out, on 16x16-pixel tiles of the analytics stream, and recomputes only the
tiles that changed since the last frame (and their neighbours). It is built as
a flat hard macro of 199.746 x 143.91 um in ASAP7 at 1.06 GHz, with ten SRAM
macros and an APB register file on its own 100 MHz clock. The picture shows
the routed block of release 1.0: the input and layer buffers along the north
edge, the weight memory west of the MAC array and the mask memory in the
south west.

![Routed layout, release run](runs/route_run4.png)

**Release 1.0 is commit e4c4ccd.** Later commits merged the routing ECO
into the ECO stage (see Known weaknesses). The release run built the block from a fresh clone into an
empty build folder: commit 9ab402e through detailed routing, then commit
a2a6e70 from the ECO stage on (no input of the earlier stages changed in
between, and `make route` found them up to date), which also ran the own
checks and `make handoff`. The sign-off command was run again at commit
035a687, which only took the covered rows out of `signoff/pending`
(`runs/route_run4.rst`). The sign-off
command gave `SIGNOFF PASS` for `lulo_sce`, and every own check passed (scan
shift, four-state, floorplan, Vt mix, M7 bands, clock report). Every figure
in the table below comes from that run. Open is the hand-off's Liberty
models, whose clock-to-output arcs fail the project's comparison with the
block's own timing (`signoff/pending`, `runs/handoff.rst`). The RTL is
frozen at commit 643cd2e.

## Targets and results

All rows: the release run (`runs/route_run4.rst`), sign-off
unless another check is named. Figures before extraction are estimates, and
the SRAMs have only typical timing views, so their derated timing is an
estimate too.

| Target | Specification | Result |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, none open; lock compared with the locked limits |
| Setup, core clock, both modes | 943 ps at SS, WNS at least 0 | +4.11 ps (func, SS); +706.4 ps (shift, SS) |
| Hold at SS, TT and FF, both modes | at least 0 | +10.24 ps (FF), +11.66 ps (TT), +10.71 ps (SS) |
| Cycles per changed tile | at most 18,000 | 17,669 (bench `+test=workload`) |
| First tile latency, 4 x 2 tiles | at most 18,716 | 18,373 (bench `+test=workload`) |
| Die area | at most 28,746 um2 | 28,745.4 um2 (199.746 x 143.91 um) |
| Utilization and aspect | 54%, 1.4:1 | 53.34% without tree and repair cells, 57.8% with them; 1.400:1 (`scripts/check_floorplan`) |
| SLVT share | at most 32% | 1.6% (`scripts/vt_mix`) |
| RVT share | at least 30% | 82.8% (`scripts/vt_mix`) |
| TT leakage of the standard cells | as low as timing allows | 34.21 uW, from 298.44 uW before recovery (`runs/release_vt_report.txt`) |
| Static IR drop | at most 3% per rail | 0.91% VDD, 0.99% VSS |
| Power on the workload, TT | reported | 79.79 mW, 60.08 mW of it in the SRAMs' Liberty figures |
| Macro clock offset | 20 to 60 ps before the registers | 39.8 ps on average at SS, each within (`scripts/clock_report`) |
| Port registers to mean arrival | within 30 ps | -21.1 to +15.9 ps at SS (`scripts/clock_report`); port skew 21.2 ps |
| Register skew and insertion | reported | 68.6 ps skew, 409.8 ps mean insertion at SS (`scripts/clock_report`) |
| Clock slew | at most 60 ps | 43.7 ps |
| Data slew | at most 320 ps | no pin over the limit at any corner |
| Routing, DRC, LVS | no violation | 0 router violations, 0 deck violations, LVS by tracing passes |
| M7 bands | empty of block shapes | empty in the GDS database and closed to no band in the abstract LEF (`scripts/m7_bands`) |
| Scan | 8 chains, shift through every chain | pass on the final netlist (`scripts/scan_shift_sim`) |
| Bench, coverage, mutants | pass; 90% lines and branches | pass; 100% lines, 99.6% branches; 30 of 30 mutants and 20 of 20 control mutants caught |
| Crossings, equivalence, gate-level simulation | pass | pass |
| Hand-off Liberty models | clock-to-output and port checks within 2 ps of the block | open: clock-to-output off by up to +29.2 ps (latest) and +262.4 ps (earliest) at SS; setup and hold at the inputs within 0.01 ps (`scripts/liberty_compare`) |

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
abstract LEF, netlists, SPEF, SDC of both modes, one Liberty model per
corner, the block's port timing and the Vt report in `build/handoff`, then
the checks of the LEF and the models, described in `doc/integration.rst`) and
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
  68.6 ps at SS once extracted. With the hold margin of 20 ps this costs
  6,103 hold buffers after the tree (3,147 at 10 ps on the run of 2970765).
- The SRAM clock branches are tuned on placement parasitics and moved by up
  to 31 ps by routing. The ECO stage brings them back by Vt swaps on their
  own buffers (`runs/closure_sram_clock.rst`). On the release run l1_hi
  arrived 71.5 ps early and its branch had no slower Vt left, so it stayed
  at 56.3 ps, inside the 20 to 60 ps window but near its edge.
- The routing ECO (`runs/eco_routing.rst`) buffers hold misses on the
  routed block and routes only their nets, with every other net held as a
  special net for the run and `flow/check_wires.tcl` comparing each
  untouched net's wires. It was shown on the routed block of 2970765 (3
  buffers, hold from -0.64 to +1.0 ps, 62,634 of 62,636 nets unchanged) and
  merged into the ECO stage after release 1.0, whose run needed no hold
  buffer. The merged stage was run again on the release run's detailed
  route (same figures, no buffer, every net's wires unchanged), but the
  final stage and sign-off were not run again on that result
  (`runs/route_run4.rst`).
- Detailed routing takes about 100 minutes on 10 threads and 24 GB; it was
  killed once by the out-of-memory killer with other sessions beside it.
- The two-corner sessions of the flow read the input driving cell 1.2 ps
  slower at FF than sign-off does, on the stream input paths
  (`runs/closure_fast_arcs.rst`). The leakage recovery after routing reads
  its own hold figure from the SPEF without a corner, so its table shows
  +5.5 ps where the ECO stage's per-corner figure is +9.2 ps.
- The Liberty models from `write_timing_model` give each stream output one
  clock-to-output delay, from the longest path, and carry no OCV, so they
  are optimistic for hold at the top by up to 262 ps at SS and 158 ps at FF;
  `scripts/liberty_compare` fails on them. The top takes output timing from
  `lulo_sce_ports_slow.txt` and `lulo_sce_ports_fast.txt` until the models
  are rebuilt (`doc/integration.rst`, `runs/handoff.rst`).
- `doc/integration.rst`, `doc/spec.rst` and `doc/design_review.rst` still
  give the figures of the clean-checkout run of 2970765, not those of the
  release run.
- The four-state check treats `res_tuser` as payload of the result stream,
  judged only with `res_tvalid`, and leaves `scan_out` to the scan shift
  check.
- On the routed block, `repair_timing` restricted to Vt swaps stopped on
  signal 11 unless the incremental global router was running, so the ECO
  stage makes its own Vt swaps for setup. `extract_parasitics` drops the
  router's patch wires from the database in memory, so the ECO stage
  extracts in a session of its own (`runs/route_run2.rst`).
