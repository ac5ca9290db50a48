# LOBLOLLY-TMN

LOBLOLLY-TMN is the HDR tone-mapping block of a control-room video-wall processor,
one instance per 7680x4320 canvas. It takes two pixels per core cycle, linearizes
PQ, HLG and SDR sources, converts them to the wall's primaries, counts each window's
log-luminance histogram, and applies a per-window tone curve that the curve engine
rebuilds in every vertical blanking gap. It is implemented flat in ASAP7 at
1.06 GHz (943 ps) with 24 SRAM macros: the curve tables use sixteen 256x64 macros
in place of the withdrawn 256x128 shape, with no added latency.

![routed layout](doc/images/routed.png)

The picture is the routed layout of run 011 (the flow's own final image, `make pictures`;
memories along the south and north edges, lane 0 west, lane 1 east).

**Status: not signed off.** The RTL is frozen at commit f9fdff7. Run 011 takes it from
synthesis to a routed GDS with no router violation, and a whole `signoff run
signoff/tmn.toml` (both modes, flat) has been made on that GDS. Its open items are slack,
electrical, clocks and IR drop, each in `signoff/pending` with its figure and cause; every
other check passed on its content (the run's verdict line and the rest are in
`runs/011-frozen-rtl-to-gds.rst`). Timing is not
closed: after the tree setup is within 32 ps and hold within 73 ps at FF, but at global
route setup reads -216 ps on the register read decode, and the routed database has had no
timing repair yet. Figures below name the run and commit that produced them (runs are
recorded in `runs/`).

| target | limit | measured | source |
|---|---|---|---|
| pixel latency, fixed | at most 32 cycles, same for every pair | 32, spread 0 | bench, all runs, commit f9fdff7 |
| throughput | 2 pixels a cycle, 1.99 Gpixel/s | 2.0 pixels a cycle, 2.12 Gpixel/s at 943 ps | bench `workload` and `bins`, commit f9fdff7 |
| curve rewrite after `eof` | within the 8,192-cycle gap (plan: 7,000) | 4,391 cycles to the done interrupt | bench, commit f9fdff7 |
| memory initialization after reset | 600 cycles | 264 (specified), first STATUS read that sees it at 267 | bench `init`, commit f9fdff7 |
| no 256x128 memory | none in netlist or GDS | none in the synthesized and final netlists and the GDS | `scripts/check_withdrawn.py`, run 011 |
| core clock, setup at SS with OCV, placed | WNS at least -47 ps (5% of 943 ps) | -40.8 ps, TNS -0.16 ns, after placement repair with ideal clocks | run 011 |
| core clock, setup at SS after the tree | 943 ps | -31.7 ps, TNS -0.24 ns, placement parasitics | run 011 |
| core clock, setup at SS, signed off | 943 ps | open: -390 ps, 179 endpoints, TNS -11.8 ns, on the register read decode; no timing repair after the tree yet | sign-off `slack`, run 011 |
| hold at FF | 8 ps uncertainty | open: -58.5 ps, 846 endpoints at FF (memory write address inputs); -19 ps at SS and -41 ps at TT on scan hops | sign-off `slack`, run 011 |
| configuration clock | 1,887 ps | 1,886 ps, generated from the core clock | `constraints/tmn_func.sdc` |
| outline at 52%, 3.5:1 (locked) | from the frozen RTL's synthesized area | 33,092 um2 (19,609 um2 standard cells, 13,483 um2 memories): core 475.200 x 133.92 um (3.55:1), die 479.52 x 138.24 um | run 011, `make core-size` |
| utilization | 52% at the start | 57.7% after routing (west 60.8%, east 54.6%, histogram band 53.0%) | `scripts/utilization.tcl`, run 011 |
| SLVT share | at most 35% of cells | 11.5% of 164,179 cells after routing | `scripts/slvt_share.tcl`, run 011 |
| routing | no overflow, no violation | global route: no overflow, 1,376,407 um; detailed route: 0 violations, 1,112,239 um | run 011 |
| static IR drop | 2% per rail | open: 4.18% on VDD and 3.17% on VSS at the worst pin, 0.37% on average; the pins over 2% lie in the histogram memories' channels | sign-off `ir`, run 011 |
| power | | 237 mW at TT on the bench workload, with the memories' stated power | sign-off `power`, run 011 |
| cells | about 50,000 planned, 1.5 times that at most by sign-off's count | 153,979 synthesized; sign-off `size` passes | run 011 |
| scan shift through every chain | 8 chains | 8 chains of 2,679 or 2,680 flops shift 64 bits without error | `scripts/scan_shift_sim.sh`, run 011 final netlist |
| no unknown control output after reset | four-state simulation | none unknown in 800 cycles after reset | `scripts/four_state_sim.sh`, run 011 final netlist |
| clock tree | sign-off `clocks`: port registers within 5% of the mean, clock slew at most 60 ps at TT | open: one port register 60 ps after the mean (limit 47); 20 clock pins of the active set at up to 179 ps of slew; insertion 430 ps mean at SS (272 at FF), register skew 135 ps at SS | sign-off `clocks`, `scripts/clock_report.tcl`, run 011 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.7% lines, 99.0% branches; mutants pass | sign-off `coverage`, `mutants`, commit 303d05f (the frozen RTL adds only a keep attribute) |
| DRC, LVS | clean | both pass: LVS traces the metal and vias to the cells' pins (the kit has no LVS deck); the DRC deck ran on 135 of the die's 672 windows, drawn by the tool, and 87,846 markers in 15 rules that stock blocks break too are not judged | sign-off `drc`, `lvs`, run 011 |

What is closed: the function (specification, model, RTL, bench passing all ten runs
with coverage and mutants), the RTL freeze and the locked outline, the floorplan with
its checks, scan swap, stitch and shift on the final netlist, routing with no overflow
and no router violation, the GDS, and the project's own checks on it (`make
project-checks`). A clean clone with an empty HOME passed `.ci/run` at commit a0c17aa in
25 min 17 s, beside a whole sign-off run (at c8d843c in 26 min 18 s; the aim is 20
minutes).

What is open, with the cause found so far (details in `runs/011-frozen-rtl-to-gds.rst`):

- Setup. The register read decode from the `clk_cfg` address register runs through
  BUFx2 stages of fanout 10 with slews up to 250 ps, and hold buffers of the FF repair
  sit on the same paths. No stage after the tree repairs slew. The timing ECO stage
  (`flow/tmn/eco.tcl`, `make eco`) was written for this and has not been run yet.
- Hold at FF. The clock step balances the gated branches at SS, but the gated branches
  hang from a short tree and the `clk_cfg` gate from the long register tree, and the two
  scale differently: at FF the `clk_cfg` registers are clocked about 210 ps after the
  staged set. The memories come 6 ps after the register mean after routing, where the
  clock step aimed them 50 ps before it.
- Clocks: one port register over the port skew limit and 20 clock pins of the active
  set's branch over the clock slew limit at TT.
- IR drop: the rows in the histogram memories' channels reach too few M5 straps
  (derivation in `doc/floorplan.rst`, Power grid); the grid needs straps in the channels.
- Every open item is listed with its figure in `signoff/pending`; the worst paths of
  each mode and corner are in `runs/011-excerpts/paths.txt`.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the implementation flow by stage, in `build/tmn` |
| `make eco` | the timing ECO on the routed database, between `route` and `final` (not run yet) |
| `make project-checks` | the project's own checks on the final netlist, database and GDS: scan shift, four-state reset, SLVT share, utilization, clock report at both corners, memory plan, withdrawn shape |
| `make pictures` | the routed-layout and IR pictures of the documents, from the flow's final images |
| `make signoff` | rebuilds the level from a clean checkout to GDS and runs the project's own checks and the whole sign-off. It has not been run in one piece: run 011 ran its steps one by one (synthesis to global route at commit e5b8470 with the RTL of f9fdff7, then `route` and `finish`, `project-checks` and `signoff run` at c8d843c, whose flow is the same) |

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
