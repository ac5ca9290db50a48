# LOBLOLLY-TMN

LOBLOLLY-TMN is the HDR tone-mapping block of a control-room video-wall processor,
one instance per 7680x4320 canvas. It takes two pixels per core cycle, linearizes
PQ, HLG and SDR sources, converts them to the wall's primaries, counts each window's
log-luminance histogram, and applies a per-window tone curve that the curve engine
rebuilds in every vertical blanking gap. It is implemented flat in ASAP7 at
1.06 GHz (943 ps) with 24 SRAM macros: the curve tables use sixteen 256x64 macros
in place of the withdrawn 256x128 shape, with no added latency.

![routed layout](doc/images/routed.png)

The picture is the routed layout of run 015 (the flow's own final image, `make pictures
RUN=015`; memories along the south and north edges, lane 0 west, lane 1 east); its routing
figures are excerpted in `runs/015-excerpts/routing.txt`. The table's signed-off figures are
still run 013's.

**Status: not signed off.** The RTL is frozen at commit f9fdff7. Run 013 is `make signoff` in
one piece on a clean clone of commit a2d804e: synthesis to GDS, `make project-checks` and the
whole `signoff run signoff/tmn.toml --record` (both modes, flat), in 5 h 38 min at eleven
threads (record in `runs/013-make-signoff-one-piece.rst`). Its verdict is SIGNOFF OPEN: 25 checks pass, and all that fails is on the pending list. IR drop, routing, DRC
and LVS pass. Its open items are slack, electrical and clocks (clock slew and port skew), each in `signoff/pending`
with its figure and cause. Since run 013 the flow repairs slew and setup on global-route
parasitics, corrects port-register skew and clock slew there, and ends routing with a
threshold-voltage pass (commits 1b8d85c to 65f1ce7); no sign-off run has yet been made with it
(see below).
Figures below name the run and commit that produced them (runs are recorded in `runs/`).

| target | limit | measured | source |
|---|---|---|---|
| pixel latency, fixed | at most 32 cycles, same for every pair | 32, spread 0 | bench, all runs, commit f9fdff7 |
| throughput | 2 pixels a cycle, 1.99 Gpixel/s | 2.0 pixels a cycle, 2.12 Gpixel/s at 943 ps | bench `workload` and `bins`, commit f9fdff7 |
| curve rewrite after `eof` | within the 8,192-cycle gap (plan: 7,000) | 4,391 cycles to the done interrupt | bench, commit f9fdff7 |
| memory initialization after reset | 600 cycles | 264 (specified), first STATUS read that sees it at 267 | bench `init`, commit f9fdff7 |
| no 256x128 memory | none in netlist or GDS | none in the synthesized and final netlists and the GDS | `scripts/check_withdrawn.py`, run 013 |
| core clock, setup at SS with OCV, placed | WNS at least -47 ps (5% of 943 ps) | -26.0 ps, TNS -0.03 ns, after placement repair with ideal clocks | run 013 |
| core clock, setup at SS after the tree | 943 ps | -30.5 ps, TNS -0.07 ns, placement parasitics | run 013 |
| core clock, setup at SS, signed off | 943 ps | open: -255.0 ps, 433 endpoints, TNS -15.9 ns, on the register read decode; on run 014 the ECO's repair reached -11.75 ps on the routed parasitics, but its route failed | sign-off `slack`, run 013 |
| hold | 8 ps uncertainty | open: -59.0 ps at FF (603 endpoints), -43.9 at TT, -25.2 at SS, on the copy from the staged set into the active set; on run 014 the ECO's repair met it within its scope, but its route failed | sign-off `slack`, run 013 |
| configuration clock | 1,887 ps | 1,886 ps, generated from the core clock | `constraints/tmn_func.sdc` |
| outline at 52%, 3.5:1 (locked) | from the frozen RTL's synthesized area | 33,092 um2 (19,609 um2 standard cells, 13,483 um2 memories): core 475.200 x 133.92 um (3.55:1), die 479.52 x 138.24 um | run 011, `make core-size` |
| utilization | 52% at the start | 56.7% after routing (the halves differ by 4.4 points) | `scripts/utilization.tcl`, run 013 |
| SLVT share | at most 35% of cells | 11.9% of 157,341 cells after routing | `scripts/slvt_share.tcl`, run 013 |
| routing | no overflow, no violation | global route: no overflow, 1,361,568 um; detailed route: 0 violations after eight iterations, 1,103,245 um | run 013 |
| static IR drop | 2% per rail | 1.30% on VDD and 1.32% on VSS at the worst pin (run 011: 4.18% and 3.17%) | sign-off `ir`, run 013 |
| power | | 233.7 mW at TT on the bench workload, with the memories' stated power | sign-off `power`, run 013 |
| cells | about 50,000 planned, 1.5 times that at most by sign-off's count | 153,979 synthesized; sign-off `size` passes | run 013 (the same as run 011) |
| scan shift through every chain | 8 chains | 8 chains of 2,679 or 2,680 flops shift 64 bits without error | `scripts/scan_shift_sim.sh`, run 013 final netlist |
| no unknown control output after reset | four-state simulation | none unknown in 800 cycles after reset | `scripts/four_state_sim.sh`, run 013 final netlist |
| clock tree | sign-off `clocks`: port registers within 5% of the mean, clock slew at most 60 ps at TT | open: 57 clock pins of the active set at up to 105 ps of slew at TT; `u_regs.reset_q` 73 ps after the register mean at SS (18 of 307 port registers over 47 ps); insertion 430 ps mean at SS (277 at FF), register skew 137 ps at SS; memories 60 ps before the register mean at SS, 43 at FF | sign-off `clocks`, `scripts/clock_report.tcl`, run 013 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage and mutants pass | sign-off `coverage`, `mutants`, run 013 |
| DRC, LVS | clean | both pass: LVS traces the metal and vias to the cells' pins (the kit has no LVS deck); the DRC deck ran on 135 of the die's 672 windows, drawn by the tool, and 150,146 markers in 14 rules that stock blocks break too are not judged | sign-off `drc`, `lvs`, run 013 |

What is closed: the function (specification, model, RTL, bench passing all ten runs
with coverage and mutants), the RTL freeze and the locked outline, the floorplan with
its checks, the power grid (static IR drop under 2% on both rails), scan swap, stitch and
shift on the final netlist, routing with no overflow and no router violation, the GDS, the
project's own checks on it (`make project-checks`), and `make signoff`
from a clean checkout in one piece (run 013). A clean clone with an empty HOME passed
`.ci/run` at commit bfc717a in 25 min 29 s, beside run 015's fill and final report (at 1b8d85c
in 26 min 37 s, beside its global route; the aim is 20 minutes).

What is open, with the cause found so far (details in `runs/013-make-signoff-one-piece.rst`,
`runs/014-eco-on-run-013.rst` and `runs/012-grid-clock-and-hold-rework.rst`):

- Setup, -255.0 ps at SS (433 endpoints): the register read decode from the `clk_cfg`
  address register runs through BUFx2 stages of fanout 10 left by synthesis, with slews up to
  646 ps after routing. Placement parasitics understate these nets (-30.5 ps after the tree);
  global-route parasitics read them within 18 ps of the routed ones (-273.5 ps on run 013's
  global route). The flow now repairs slew and setup on those parasitics ahead of detailed
  routing, in a stage of its own between global and detailed routing (`flow/tmn/grt_repair.tcl`,
  commit 65f1ce7): on run 013's global route it fixed 364 slew violations and took setup to
  -43.6 ps (32 endpoints), with the clock corrections below. What setup still misses on the routed
  wires goes to a threshold-voltage pass that changes no wire (`flow/tmn/vt_pass.tcl`, `make vt`,
  part of `make final`): alone on run 013's routed database it took setup from -255.0 to
  -140.2 ps with 1,033 swaps.
- Hold, -59.0 ps at FF (603 endpoints): the copy from the staged set into the active set; the
  capture side's leaf net spread 30 sinks over 84 um, and its stage took 82 ps at FF against
  37 ps on the launch side. Shift-mode hold -59.0 ps at FF as well, and -40.2 ps at SS from the
  AXI input `s_axil_bready` into a `clk_cfg` register, which the hold repair leaves out.
- Electrical: 1,180 pins over the slew limit at SS (run 012: 2,291, before the 20% repair
  margin), the worst on stages like those of the read decode; repaired now on global-route
  parasitics (above).
- Clock slew: 57 clock pins of the active set's branch at up to 105 ps at TT, against 60, on
  that same leaf net. The clock step now splits leaf nets wider than 60 um (commit 623279a),
  and the global-route stage splits again leaf nets with over 55 ps of clock slew on its
  parasitics (14 on run 013's global route).
- Port skew: 18 of 307 port registers 47 to 73 ps after the register mean at SS, `u_regs.reset_q`
  the worst. They lie on leaf nets in one region of the tree that came about 30 ps later after
  routing than at the tree step, where the port registers were moved to leaves within 31 to 34
  ps of the mean. On global-route parasitics, which show the same registers off the mean, those
  further than 30 ps from it now get a clock buffer of their own on a tree net that gives the
  mean (12 buffers on run 013's global route, commit 65f1ce7).
- The timing ECO's route. In run 014, on run 013's routed database, its repair reached setup
  -11.75 ps with hold met in its scope, but its detailed route reported 1,998,689 violations at
  30% of its first iteration (the router on the whole design: 10,337 at that point) and was
  stopped. Run 012's had reported 1,966,525 with the guides of every net, so the guides were
  not the cause, and the cause is not found. The ECO stays out of `make final`.
- Run 015, run 013's placement through the tree, global routing with the repair at global route
  (then a hook, without the clock corrections; commit 9873ddd), detailed routing and the
  threshold-voltage pass (`runs/015-repair-at-global-route.rst`): setup -278.9 ps on
  global-route parasitics before the repair and -27.3 ps after it; detailed route with 0
  violations after five iterations (1 h 41 min at fourteen threads); -43.4 ps (TNS -0.20 ns) on
  the routed parasitics, and -4.14 ps (TNS -0.008 ns) after 74 threshold-voltage swaps, where
  the pass found no faster flavour left on the remaining paths. Its GDS is written; it has no
  sign-off run yet. Its register clock skew at SS is 189.5 ps (run 013: 137.1), the latest
  registers at 571.7 ps against a mean of 429.1, not yet traced (`scripts/clock_report.tcl`). A clock net
  into a buffer copied by the tree step's leaf split shows 373 ps of slew there
  (`clkbuf_split_55`), which no repair touches: each copy hangs on its leaf buffer's input net,
  whose load the split doubles (19 BUFx24 inputs on the active set's upper net). Splitting the
  upper nets in turn is not yet done.
- Every open item is listed with its figure in `signoff/pending`; the worst paths of
  each mode and corner are in `runs/013-excerpts/paths.txt`.

Findings on the flow. With both corners loaded, OpenSTA gives the generated `clk_cfg` the slow
corner's latency up to its gate at the fast corner as well (432 ps at a `clk_cfg` register
against 287 ps with the fast corner alone, run 011's tree). Run 011's hold repair therefore put
buffers on the register read paths, which sign-off, one corner at a time, saw as a 390 ps setup
miss. The flow now repairs setup at the tree with the slow corner alone and hold with both
corners, leaving the checks at `clk_cfg` registers out of the repair (`flow/tmn/hold.tcl`).
On a routed database the resizer's own threshold-voltage swap stops the session (signal 11 in
the global router's `addDirtyNet`, from `swapMaster`), so the pass swaps with `replace_cell`.
Clock nets made by the project's scripts after a global route stop the resizer with EST-0104
(inconsistent parasitics state) unless parasitics are estimated from placement once before
the global-route estimate, and the incremental global route leaves them unrouted unless it is
started before they are made.

Known weaknesses of the tests. Other mutant draws leave survivors that no documented
input reaches (run on commit 0d3c01f, the frozen RTL): with `--seed 2`, four, all within
the allowed count: a bit of the gain clamp at 65535 in `tmn_apply` (the engine's curves
never reach it), the top Booth digit's "two" select of lane 1's blue luminance weight
stuck at 0 (the default weight never sets it and the bench's random weights did not show
it at the outputs), the end of the engine's rotation phase moved from 72 to 104 (rotating
a 32-entry store 32 more steps leaves it as it was, which the tool did not prove in time),
and the reset of the AXI slave's read-ready (it shows only with `arvalid` high during
reset, which the integration notes forbid). With `--seed 3`, one: a stuck bit of the
engine's pass counter that adds a second pass end after the window is done. The gamut and
luminance units repeat the same product stages, and the engine repeats a carry-save tree
followed by a prefix adder, which shared modules could serve. `tmn_root_nets` in the
clock step walks through inverters; the root tree holds none.

## Building

| command | what it does |
|---|---|
| `make ci` | the CI test command: the generated tables, the model tests, `signoff run --only lock,design,bench,coverage,mutants`, the withdrawn-shape test, and side by side the flow through global placement with its checks, the floorplan check, `signoff run --early` on the placed database and the memory plan |
| `make model-test` | the reference model's tests |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `vt`, `final` | the implementation flow by stage, in `build/tmn`; `route` is global route, the repair and clock corrections on its parasitics, and detailed route; `vt` is the threshold-voltage pass on the routed wires, between `route` and the fill of `final` |
| `make eco` | the timing ECO on the routed database, by hand between `route` and `final`; not part of `final`, since its detailed route has not yet worked (run 014: 1,998,689 violations at 30% of its first iteration). `TMN_ECO_START=repaired` restarts it from its repaired database |
| `make project-checks` | the project's own checks on the final netlist, database and GDS: scan shift, four-state reset, SLVT share, utilization, clock report at both corners, memory plan, withdrawn shape |
| `make pictures RUN=NNN` | the routed-layout picture and the run's IR map of the flow, from the flow's final images |
| `make signoff` | rebuilds the level from a clean checkout to GDS and runs the project's own checks and the whole sign-off with `--record`. Its last run is run 013, on a clean clone of commit a2d804e at eleven threads (`make signoff NUM_CORES=11`), 5 h 38 min, verdict SIGNOFF OPEN |

`NUM_CORES` sets the thread count of every tool (default 4); runs repeat exactly at
a fixed count.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 12 or later, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with pytest, `jq`, `bc`, and ImageMagick for `make pictures`. `.ci/run` installs pytest
when it is missing.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/tmn_tables_pkg.sv` is generated by `scripts/gen_tables.py` |
| `tb/` | the self-checking testbench, its reference package, the register-file model and the project's own small benches |
| `model/` | the bit-exact reference model and its tests |
| `constraints/` | SDC by mode (`func`, `shift`), and the functional mode's path exceptions on register pins (`tmn_func_paths.sdc`) |
| `flow/` | the Tcl flow on OpenROAD-flow-scripts: setup, floorplan, power grid, scan, placement, clock and ECO steps |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, interface, integration notes, floorplan, memory plan and review table |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | test inputs that the project writes itself |
