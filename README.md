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

**Status: not signed off.** RTL, bench, constraints and the flow to GDS are
in place; the bench, coverage (100% of lines, 99.6% of branches) and mutant
checks pass. The run of commit c5a7624 (routing limit of 839e28e) has been
routed with no violation left after detailed routing, and its ECO stage
(ECO script of commit 67309ae, Vt swaps only) closed setup on the
extracted block at +7.2 ps and left two hold misses on scan inputs
(`runs/route_run2.rst`). The final stage, GDS and the full sign-off run on it
have not been run yet. Open besides: the clock tree's SRAM and port-register
offsets and the clock slew at one gated branch (`runs/clock_tree.rst`), and
the routing time. Every open item stands in `signoff/pending` with its
figure.

RTL freeze is proposed at commit 643cd2e, the last that changed `rtl/` and
`sim/`: the runs since then called for no RTL change. The outline that 54%
utilization at 1.4:1 gives is a core of 195.426 x 139.59 um (27,279.5 um2)
in a die of 199.746 x 143.91 um (28,745.4 um2), set in `flow/config.mk` and
used by `flow/floorplan.tcl`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core clock at SS, func | 943 ps, WNS at least 0 | +7.2 ps extracted after the ECO (flow extraction, flow constraints); -4.4 ps before it | run of c5a7624, `runs/route_run2.rst` |
| Hold at SS and FF | at least 0 | -13.2 ps at SS on one scan input (shift paths; flow constraints with `scan_en` free), left open by the ECO | run of c5a7624, `runs/route_run2.rst` |
| Cycles per changed tile | at most 18,000 | 17,669 | bench `+test=workload` |
| First tile latency, 4 x 2 tiles | at most 32 (columns + 2) + 484 + 18,000 + 40 = 18,716 | 18,373 | bench `+test=workload` |
| Utilization after the scan swap | 54% | 53.9% at the floorplan, 54.0% placed | `scripts/check_floorplan` on the placed database |
| Aspect ratio | 1.4:1 | 1.400:1 (195.4 x 139.6 um core) | `scripts/check_floorplan` |
| SLVT share | at most 32% | 4.0% after the tree stage | run of c5a7624, `runs/clock_tree.rst` |
| RVT share | at least 30% | 78.0% after the tree stage | run of c5a7624 |
| TT leakage of the standard cells | as low as timing allows | 52.4 uW after recovery, from 297.0 | run of c5a7624 |
| Static IR drop | at most 3% per rail | 1.83% VDD, 1.75% VSS (flow estimate, placed) | `runs/power_grid.rst` |
| Macro clock offset | about 40 ps before the registers (20 to 60) | 35 ps before on average at SS, two SRAMs 11 and 16 ps before (placement parasitics) | run of c5a7624, `scripts/clock_report` |
| Port registers to mean arrival | within 30 ps | worst +102.6 ps at SS, mean +26.3 (placement parasitics) | run of c5a7624, `scripts/clock_report` |
| Clock slew at TT | at most 60 ps | 87.5 ps at 13 registers of one gated branch | run of c5a7624, `scripts/clock_report` |
| Detailed routing | no violation | 0 after the seventh iteration | run of c5a7624, `runs/route_run2.rst` |
| M7 bands | empty of block shapes | empty at global route (0.49% of M7 used outside them) | run of c5a7624 |
| Bench, coverage, mutants | pass; 90% lines and branches | pass; 100% lines, 99.6% branches; one control mutant survives | `signoff run --only bench,coverage,mutants` |
| Early sign-off on the placed database | pass | SIGNOFF PARTIAL, every check run passes | `signoff run --early` |
| Crossings | pass | pass on the placed database | `signoff run --only crossings` |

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
and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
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
abstract LEF, netlists, SPEF, SDC, one Liberty model per corner and the Vt
report in `build/handoff`, described in `doc/integration.rst`) and
`make signoff`, which rebuilds everything to GDS and runs the sign-off
command and the project's own checks.

## Known weaknesses

- One control mutant survives in the APB busy flag. It only moves the fall
  of `STATUS.BUSY` at the end of a frame by one `pclk` cycle, which reads of
  two cycles each cannot pin down.
- The stream valid and ready outputs pass through the core reset's fan-out
  on their way out, which makes them among the worst paths. A copy of the
  reset synchronizer's last stage at each port would shorten them.
- The clock tree's register skew is about 237 ps at SS: the tree builder
  balances the gated branches coarsely. It costs about 4,600 hold buffers
  after the tree.
- The own clock branches of commit c5a7624 left two port-register branches
  about 90 ps late and two SRAMs less than 20 ps early, and one gated branch
  breaks the clock slew limit. A steadier version and a slew repair are
  tried on a separate branch of the flow (`runs/clock_tree.rst`) and are not
  in the committed flow yet.
- Detailed routing takes about two hours on 12 threads, most of it in the
  first three iterations on M2 and M3. The supply via stacks under the
  2.7 um M5 straps are the suspected cause (`runs/route_trial.rst`).
- The fast and slow RVT libraries disagree on some XOR, XNOR and half-adder
  arcs (STA-1111), so fast-corner figures on those cells are unchecked.
- The four-state check treats `res_tuser` as payload of the result stream,
  judged only with `res_tvalid`, and leaves `scan_out` to the scan shift
  check.
- On the routed block, `repair_timing` restricted to Vt swaps stopped on
  signal 11 unless the incremental global router was running, and an
  incremental detailed route for four hold buffers started from 556,714
  violations. The ECO stage therefore repairs setup by Vt swaps only and
  leaves hold misses open unless `ECO_ROUTING=1` (`runs/route_run2.rst`).
