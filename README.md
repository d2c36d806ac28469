# Lulo-SCE

Lulo-SCE is the region-of-interest skip convolution engine of a surveillance
camera SoC. It runs three fused 3x3 INT8 convolution layers, 8 channels in and
out, on 16x16-pixel tiles of the analytics stream, and recomputes only the
tiles that changed since the last frame (and their neighbours). It is built as
a flat hard macro in ASAP7 at 1.06 GHz: 56,430 standard cells at the first
synthesis (5,852 flip-flops) and ten SRAM macros, with an APB register file on
its own 100 MHz clock. The picture shows the placed design: the input and
layer buffers along the north edge, the weight memory west of the MAC array
and the mask memory in the south west.

![Placed layout](runs/place_small.png)

**Status: not signed off.** `make signoff` rebuilt the block from a clean
checkout of commit 2970765 to GDS and ran the full sign-off in both modes at
SS, TT and FF (`runs/route_run3.rst`): 25 checks pass, among them routing,
the kit's deck, LVS by tracing, equivalence, gate-level simulation,
crossings, clocks (port skew and clock slew), IR drop and power. Open, each
in `signoff/pending` with its figure: one hold miss of 0.64 ps at FF on a
scan input, 4 pins over the data slew limit at SS (worst 368.6 ps against
320), and one SRAM clocked only 0.4 ps before the register mean at SS in the
own clock report. The earlier run of c5a7624 and the ECO faults that its
sign-off found are in `runs/route_run2.rst`.

RTL freeze is proposed at commit 643cd2e, the last that changed `rtl/` and
`sim/`: the runs since then called for no RTL change. The outline that 54%
utilization at 1.4:1 gives is a core of 195.426 x 139.59 um (27,279.5 um2)
in a die of 199.746 x 143.91 um (28,745.4 um2), set in `flow/config.mk` and
written into `flow/floorplan.tcl`, which stops the floorplan on any other
outline (FLW-0912).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core clock, both modes | 943 ps at SS, WNS at least 0 | +3.46 ps | clean-checkout run of 2970765, sign-off, `runs/route_run3.rst` |
| Setup, run of c5a7624 | same | +4.35 ps | run of c5a7624, sign-off, `runs/route_run2.rst` |
| Hold at SS, TT and FF, both modes | at least 0 | -0.64 ps at FF, 1 endpoint (scan input) | clean-checkout run of 2970765, sign-off, `runs/route_run3.rst` |
| Hold, run of c5a7624 | same | -13.1 ps at SS, -5.0 ps at FF; 2 endpoints, both on scan inputs | run of c5a7624, sign-off, `runs/route_run2.rst` |
| Cycles per changed tile | at most 18,000 | 17,669 | bench `+test=workload` |
| First tile latency, 4 x 2 tiles | at most 32 (columns + 2) + 484 + 18,000 + 40 = 18,716 | 18,373 | bench `+test=workload` |
| Utilization after the scan swap | 54% | 53.9% at the floorplan, 54.0% placed | `scripts/check_floorplan` on the placed database |
| Aspect ratio | 1.4:1 | 1.400:1 (195.4 x 139.6 um core) | `scripts/check_floorplan` |
| SLVT share | at most 32% | 1.7% | clean-checkout run of 2970765, `make handoff` Vt report, `runs/handoff.rst` |
| RVT share | at least 30% | 80.9% | clean-checkout run of 2970765, `make handoff` Vt report |
| TT leakage of the standard cells | as low as timing allows | 34.79 uW, 296.38 uW before recovery after the tree | clean-checkout run of 2970765, `make handoff` Vt report |
| Static IR drop | at most 3% per rail | 0.90% VDD, 0.99% VSS | run of c5a7624, sign-off, `runs/route_run2.rst` |
| Power on the workload, TT | reported | 79.65 mW, 60.1 mW of it in the SRAMs' Liberty figures | run of c5a7624, sign-off, `runs/route_run2.rst` |
| Macro clock offset | about 40 ps before the registers (20 to 60) | 36.4 ps on average at SS, in0_lo 0.4 ps; all within at FF and TT | clean-checkout run of 2970765, sign-off, `runs/route_run3.rst`, `scripts/clock_report` |
| Macro clock offset, run of c5a7624 | same | 28.5 ps before on average at SS, in1_hi 5.4 and in1_lo 10.5 ps before | run of c5a7624, `scripts/clock_report` with the SPEF |
| Port registers to mean arrival | within 30 ps | -25.8 ps at SS; sign-off port skew passes | clean-checkout run of 2970765, sign-off, `runs/route_run3.rst` |
| Port registers, run of c5a7624 | within 30 ps | +69.4 ps at SS (own report); sign-off's port skew 70.2 ps against its 47.2 | run of c5a7624, `scripts/clock_report`, sign-off |
| Register skew and insertion | reported | 72.3 ps skew, 411.8 ps mean insertion at SS | clean-checkout run of 2970765, sign-off, `runs/route_run3.rst`, `scripts/clock_report` |
| Register skew, run of c5a7624 | reported | 117.0 ps skew, 416.1 ps mean insertion at SS | run of c5a7624, `scripts/clock_report` |
| Clock slew at TT | at most 60 ps | 49.0 ps; sign-off passes | clean-checkout run of 2970765, sign-off, `runs/route_run3.rst` |
| Clock slew, run of c5a7624 | at most 60 ps | 69.3 ps at 4 pins of one gated branch | run of c5a7624, sign-off, `runs/route_run2.rst` |
| Data slew | at most 320 ps | 4 pins over at SS, worst 368.6 ps | clean-checkout run of 2970765, sign-off, `runs/route_run3.rst` |
| Data slew, run of c5a7624 | at most 320 ps | 59 pins over at SS, worst 358.3 ps | run of c5a7624, sign-off, `runs/route_run2.rst` |
| Routing, DRC, LVS | no violation; no error class beyond a stock block's | pass (deck on 60 of 300 windows) | run of c5a7624, sign-off, `runs/route_run2.rst` |
| M7 bands | empty of block shapes | empty | run of c5a7624, `scripts/m7_bands` on the final database |
| M7 bands in the abstract LEF | open to the top; block shapes on M1 to M7 covered | open, every shape covered | clean-checkout run of 2970765, `scripts/m7_bands` with the LEF |
| Liberty models against the block | within 2 ps | inputs within 0.01 ps; clock-to-output off by up to 30.5 ps (latest) and 268.5 ps (earliest) | clean-checkout run of 2970765, `scripts/liberty_compare`, `runs/handoff.rst` |
| Scan | 8 chains, shift through every chain | pass on the final netlist | run of c5a7624, `scripts/scan_shift_sim` |
| Bench, coverage, mutants | pass; 90% lines and branches | pass; 100% lines, 99.6% branches; one control mutant survives | run of c5a7624, sign-off, `runs/route_run2.rst` |
| Crossings, equivalence, gate-level simulation | pass | pass | run of c5a7624, sign-off, `runs/route_run2.rst` |

Each row names the run it comes from. Figures before extraction are
estimates, and the SRAMs have only typical timing views, so their derated
timing is an estimate too.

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

- One control mutant survives in the APB busy flag. It only moves the fall
  of `STATUS.BUSY` at the end of a frame by one `pclk` cycle, which reads of
  two cycles each cannot pin down.
- The stream valid and ready outputs pass through the core reset's fan-out
  on their way out, which makes them among the worst paths. A copy of the
  reset synchronizer's last stage at each port would shorten them.
- The clock tree's register skew is 117 ps at SS once extracted (237 ps on
  placement parasitics): the tree builder balances the gated branches
  coarsely. It costs about 4,600 hold buffers after the tree.
- The own clock branches of commit c5a7624 left port-register branches up
  to 70 ps late and two SRAMs 5 and 10 ps early at SS, and one gated branch
  breaks the clock slew limit. The flow's steadier version and slew repair
  pass sign-off's clock checks on the clean-checkout run of 2970765
  (register skew 72 ps at SS), where one SRAM is still only 0.4 ps early.
- Detailed routing takes 96 minutes on 10 threads with M5 straps at
  4.05 um (1 hour 55 minutes on 12 threads at 2.7 um), most of it in the
  first three iterations on M2 and M3 (`runs/route_run3.rst`).
- The fast and slow RVT libraries disagree on some XOR, XNOR and half-adder
  arcs (STA-1111), so fast-corner figures on those cells are unchecked.
- The four-state check treats `res_tuser` as payload of the result stream,
  judged only with `res_tvalid`, and leaves `scan_out` to the scan shift
  check.
- On the routed block, `repair_timing` restricted to Vt swaps stopped on
  signal 11 unless the incremental global router was running, and inside it
  the router removed the wires of seven untouched nets. The ECO stage
  therefore makes its own Vt swaps for setup. `detailed_route` on the routed
  database, started in a new session, assigns tracks for every net again:
  for four hold buffers it reached 556,714 violations at 30% of its first
  iteration, and with no change at all it stopped at 20% on a pin without
  access point (DRT-1231). Hold misses are therefore left open unless
  `ECO_ROUTING=1` (`runs/route_run2.rst`).
- The Liberty models from `write_timing_model` give each stream output one
  clock-to-output delay, from the longest path, and carry no OCV, so they
  are optimistic for hold at the top by up to 268 ps at SS and 163 ps at FF
  on `res_tvalid`; `scripts/liberty_compare` fails on them
  (`doc/integration.rst`, `runs/handoff.rst`).
- `extract_parasitics` drops the router's patch wires from the database in
  memory; a database written after it breaks minimum-area and enclosure
  rules by the thousand. The ECO stage extracts in a session of its own.
