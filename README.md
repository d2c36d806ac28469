# Lulo-SCE

Lulo-SCE is the region-of-interest skip convolution engine of a surveillance
camera SoC. It runs three fused 3x3 INT8 convolution layers, 8 channels in and
out, on 16x16-pixel tiles of the analytics stream, and recomputes only the
tiles that changed since the last frame (and their neighbours). It is built as
a flat hard macro of 199.746 x 143.91 um in ASAP7 at 1.06 GHz, with ten SRAM
macros and an APB register file on its own 100 MHz clock. The picture shows
the routed block of release 1.3: the input and layer buffers along the north
edge, the weight memory west of the MAC array and the mask memory in the
south west.

![Routed layout, release run 1.3](runs/route_run9.png)

**Release 1.3 is commit f3dbe74; its figures are below** (`runs/route_run9.rst`).
It changes the RTL once against release 1.2 (commit 6870bd4): the register
file's done and error previous-value registers keep their value while the
APB reset alone holds the register file, so a frame that ends in such a
reset sets `DONE`, with its error flags, once the register file leaves
reset. The bench's `apb_reset` run checks this with three frames whose last
result beat leaves inside an APB reset; it failed before the change and
passes on the RTL, on the netlist after synthesis and on the final netlist.

Release 1.3 is a new run from RTL, built from a fresh clone into an empty
build folder with 12 threads: `make route NUM_CORES=12` at 6870bd4, then,
after a fast-forward that changed documents only, `make final`, `make
signoff` and, on a copy of the build, `make handoff` at f3dbe74. The
sign-off command gave `SIGNOFF PASS` for `lulo_sce` (29 checks, the lock
compared and the record within its tolerance; again with the release bars,
`--release`, on the same build), and the hand-off ended in
`HANDOFF CHECKS PASS`, its Liberty views carrying the block's OCV within
0.32 ps. Every own check passed (`OWN CHECKS PASS`: scan shift,
four-state, floorplan, Vt mix, M7 bands, clock report). Between f3dbe74 and
the release commit only the run's records, the documents and the Vt report
changed. Nothing is open in `signoff/pending`. The table in
`runs/route_run9.rst` compares release 1.3 with 1.2 in full.

Release 1.2 (commit bf302ad, `runs/route_run8.rst`) and release 1.1
(commit 6925c4a, `runs/route_run5.rst`) build from their commits and have
the register file without the change above. The RTL was frozen
at commit 643cd2e and has changed once since, at 6870bd4. No script or
patch of an ECO or metal change outside the flow exists: the ECO stage
(`make eco`) is part of every run.

## Targets and results

All rows: the release run of 1.3 (`runs/route_run9.rst`), sign-off unless
another check is named. Figures before extraction are estimates, and the
SRAMs have only typical timing views, so their derated timing is an
estimate too.

| Target | Specification | Result |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, none open, lock compared with the locked limits, record within its tolerance |
| Setup, core clock, both modes | 943 ps at SS, WNS at least 0 | +1.55 ps (func, SS, `compute/mac_array/output_row[1].pixel_copy[38]` to `product[78]`); +701.4 ps (shift, SS) |
| Hold at SS, TT and FF, both modes | at least 0 | +4.08 ps (FF), +12.01 ps (TT), +17.42 ps (SS) |
| Cycles per changed tile | at most 18,000 | 17,669 (bench `+test=workload`) |
| Die area | at most 28,746 um2 | 28,745.4 um2 (199.746 x 143.91 um) |
| Standard cells and their area | reported | 60,338 cells, 7,802.5 um2 (release 1.2: 60,567 and 7,832.5 um2) |
| Hold buffers | reported | 1,213: 1,189 after the tree, 23 after global routing, 1 in the ECO (release 1.2: 1,507) |
| SLVT share | at most 32% | 0.5% (`scripts/vt_mix` in the hand-off) |
| RVT share | at least 30% | 85.0% (`scripts/vt_mix` in the hand-off) |
| TT leakage of the standard cells | as low as timing allows | 24.96 uW, from 298.63 uW before recovery (`runs/release_vt_report.txt`; release 1.2: 28.00 uW) |
| Static IR drop | at most 3% per rail | 0.91% VDD, 0.99% VSS |
| Power on the workload, TT | reported | 79.71 mW, 60.07 mW of it in the SRAMs (their Liberty figures with the 3 mW per macro assumption; release 1.2: 79.57 mW) |
| Utilization and aspect | 54%, 1.4:1 | 53.35% without tree and repair cells, 56.5% with them; 1.400:1 (`scripts/check_floorplan`) |
| Macro clock offset | 20 to 60 ps before the registers | 40.4 ps on average at SS, each within (`scripts/clock_report`) |
| Port registers to mean arrival | within 30 ps | -20.9 to +17.7 ps at SS (`scripts/clock_report`); port skew 21.8 ps at SS, 21.4 ps at FF (sign-off, limit 47.15 ps) |
| Register skew and insertion | reported | 60.0 ps skew, 391.5 ps mean insertion at SS (`scripts/clock_report`); clock skew 56.3 ps (sign-off) |
| Clock slew | at most 60 ps | 35.2 ps |
| Routing, DRC, LVS | no violation | 0 router violations, 0 deck violations, LVS by tracing passes |
| M7 bands | empty of block shapes | empty in the GDS database and closed to no band in the abstract LEF (`scripts/m7_bands` in the hand-off) |
| Scan | 8 chains, shift through every chain | pass on the final netlist (`scripts/scan_shift_sim`); chains of 728 to 765 flops |
| Bench, coverage, mutants | pass; 90% lines and branches | pass; 100% lines, 99.6% branches; 30 of 30 mutants and 20 of 20 control mutants caught |
| Crossings, equivalence, gate-level simulation | pass | pass |
| Hand-off Liberty models | within 2 ps of the block with its OCV | pass within 0.32 ps at SS and FF, late and early view per corner (`scripts/liberty_compare`) |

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

- Setup at SS is +1.55 ps. In release 1.3 the extracted routed block
  missed setup by 14.1 ps on three requantizer endpoints that global
  routing's estimate had put above zero; the ECO's Vt swaps repaired them
  (`runs/route_run9.rst`).
- The leakage recovery's conflict search misses long paths whose cells
  each have ample slack, so its first round is undone by two thirds (10,102
  of 15,148 swaps in release 1.3). A second pass takes up part of what was
  undone (30.49 to 24.96 uW in release 1.3).
- Hold at FF is +4.08 ps, since the repair before routing works to
  8 ps and the ECO to 1 ps. The block keeps no further hold margin for a
  top that times it flat, with the top's own parasitics and derates; such
  a top has to check hold inside the block itself. No flat timing of the
  block inside a top was run here.
- The bench checks `DONE` for frames that end inside an APB reset alone
  (`+test=apb_reset`), but no run checks the error flags of such a frame:
  that `LUMA_ERR` or `TILE_ERR` comes with `DONE` after the reset rests on
  the register file's logic (the done event records the error levels) and
  was not simulated.
- `STATUS` reads neither `BUSY` nor `DONE` for one `pclk` cycle at the end
  of every frame, because `BUSY` falls one cycle before `DONE` is set. The
  bench checks that cycle exactly (`+test=busy`), and `doc/interface.rst`
  tells software to poll for `DONE`.
- The stream valid and ready outputs pass through the core reset's fan-out
  on their way out, which makes them among the worst paths. A copy of the
  reset synchronizer's last stage at each port would shorten them.
- The tree builder balances the gated branches coarsely: register skew is
  60.0 ps at SS once extracted (clock skew 56.3 ps at sign-off). Stitching
  scan within clock groups and the 8 ps margin took the hold buffers from
  6,339 in release 1.1 to 1,213 in release 1.3; the tree itself is
  unchanged.
- Clock branches are tuned on placement parasitics and moved by routing.
  The ECO stage brings SRAM branches back by Vt swaps on their own buffers,
  and stream port register branches by faster Vt or one delay stage next to
  the branch buffer, whose delay is taken as 32 ps from a single
  measurement on the build of 9938c45. In release 1.3 the ECO took
  `in0_lo` from 11.9 to 34.2 ps early and `l1_lo` from 61.3 to 48.9 ps; a
  branch outside the 20 to 60 ps window with no other Vt left would stay
  where it is.
- The routing ECO (`runs/eco_routing.rst`) routes only the nets that it
  changed, with every other net held as a special net, so the router can
  neither see every rule against a held net nor move one. A rule check
  round each routed net, in a session of its own, and routing again with
  the neighbours that a violation names make up for it;
  `flow/check_wires.tcl` compares the wires of every other net. It has
  buffered and routed hold misses on the routed block of 2970765
  (3 buffers) and in release 1.3 (1 buffer); the other runs routed port
  branch stages only.
- After its leakage recovery the ECO's repair session read +1.7 ps of setup
  where the extraction of its result in a new session read -0.6 ps, on a
  path from the port `res_tready`, in a trial on a copy of the build of
  3b570b4; the SPEF totals were equal, and the cause in the session's
  timing state was not traced. The ECO's check now warns of setup below
  zero and its hold rounds repair it by Vt swaps (`runs/eco_routing.rst`).
  In release 1.3 the two agreed (+1.6 ps).
- Detailed routing took 52 minutes on 12 threads and 24.6 GB in the
  release run of 1.3, and 135 minutes on 8 threads and 22.2 GB in that of
  1.2, with other work beside it; it was killed once by the out-of-memory
  killer with other sessions beside it.
- The run is not bit-identical to an earlier one at the same thread count:
  the first difference is in the tree stage, where the timer returns one of
  two delays for the same state (`runs/route_run6.rst`).
- The two-corner sessions of the flow read the input driving cell 1.2 ps
  slower at FF than sign-off does, on the stream input paths
  (`runs/closure_fast_arcs.rst`). The ECO stage reads the flow SDC before
  the SPEF, so its first setup figure (+7.4 ps on the run of 3b570b4) differs
  from the one after the SDC is read again (+10.8 ps).
- The Liberty views carry the block's OCV, within 0.32 ps of the block in
  release 1.3. They carry no clock uncertainty and were read back only by
  OpenSTA.
- In the installed OpenSTA a `set_load` on a port whose net has already been
  timed with SPEF parasitics keeps the old load or drops the wire. The
  hand-off reads the SPEF again after each `set_load`
  (`runs/handoff_models.rst`). Any other script that changes a port load
  after timing must do the same.
- `make signoff` and `make handoff` must not be started side by side on one
  build, because both refresh the stage hash files and one of them fails.
  The release run of 1.3 ran the hand-off on a copy of the build beside
  the sign-off.
- The four-state check treats `res_tuser` as payload of the result stream,
  judged only with `res_tvalid`, and leaves `scan_out` to the scan shift
  check.
- On the routed block, `repair_timing` restricted to Vt swaps stopped on
  signal 11 unless the incremental global router was running, so the ECO
  stage makes its own Vt swaps for setup. `extract_parasitics` drops the
  router's patch wires from the database in memory, so the ECO stage
  extracts in a session of its own (`runs/route_run2.rst`).
