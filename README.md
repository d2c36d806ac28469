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

**Status: not signed off.** The RTL, bench, constraints and flow through the
clock tree are in place, and the bench, coverage and mutant checks pass.
Global routing has run without overflow; detailed routing, GDS and the full
sign-off run are still open, and so are the Vt mix
(SLVT above its limit) and the clock tree's macro and port-register offsets.
Every open item stands in `signoff/pending` with its figure. `make ci` from a
clean clone of commit 5d33930 passed in about 18 minutes.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core clock at SS, func | 943 ps, WNS at least 0 | +25.9 ps placed (ideal clocks); -0.5 ps after the first tree | placement and clock tree, `runs/place.rst`, `runs/clock_tree.rst` |
| Cycles per changed tile | at most 18,000 | 17,669 | bench `+test=workload` |
| First tile latency, 4 x 2 tiles | at most 32 (columns + 2) + 484 + 18,000 + 40 = 18,716 | 18,373 | bench `+test=workload` |
| Utilization after the scan swap | 54% | 53.9% at the floorplan, 54.0% placed | `scripts/check_floorplan` on the placed database |
| Aspect ratio | 1.4:1 | 1.400:1 (195.4 x 139.6 um core) | `scripts/check_floorplan` |
| SLVT share | at most 32% | 37.6% placed (open) | placement run |
| RVT share | at least 30% | 50.7% placed | placement run |
| Static IR drop | at most 3% per rail | 1.83% VDD, 1.75% VSS (flow estimate, placed) | `runs/power_grid.rst` |
| Macro clock offset | about 40 ps before the registers | 24 ps after (open) | first tree, `scripts/clock_report` |
| Port registers to mean arrival | within 30 ps | up to 140 ps (open) | first tree, `scripts/clock_report` |
| Bench, coverage, mutants | pass | pass; one control mutant survives | `signoff run --only bench,coverage,mutants` |
| Early sign-off on the placed database | pass | SIGNOFF PARTIAL, every check run passes | `signoff run --early` |
| Crossings | pass | pass on the placed database | `signoff run --only crossings` |

The figures come from the commit that last changed this table. Timing after
the tree and the IR figures are estimates from placement parasitics, and the
SRAMs have only typical timing views, so their derated timing is an estimate
too.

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
`make route`, `make final` and `make signoff`, which rebuilds everything to
GDS and runs the sign-off command and the project's own checks.

## Known weaknesses

- One control mutant survives in the APB busy flag. It only moves the fall
  of `STATUS.BUSY` at the end of a frame by one `pclk` cycle, which reads of
  two cycles each cannot pin down.
- The recorded runs bounded `scan_en` into the `pclk` registers to one `clk`
  period in the flow constraints, and repair spent several minutes a stage on
  about 1,200 such endpoints. The flow constraints now give it 4 ns, which no
  run has used yet.
- The stream valid and ready outputs pass through the core reset's fan-out
  on their way out, which makes them the worst placed paths (+25.9 ps). A
  copy of the reset synchronizer's last stage at each port would shorten
  them.
- The clock tree does not yet clock the macros early or keep the port
  registers within 30 ps of the mean arrival.
- The fast and slow RVT libraries disagree on some XOR, XNOR and half-adder
  arcs (STA-1111), so fast-corner figures on those cells are unchecked.
- The leakage recovery script is not yet a stage of the flow.
- The four-state check treats `res_tuser` as payload of the result stream,
  judged only with `res_tvalid`, and leaves `scan_out` to the scan shift
  check.
