# LOBLOLLY-TMN

LOBLOLLY-TMN is the HDR tone-mapping block of a control-room video-wall processor,
one instance per 7680x4320 canvas. It takes two pixels per core cycle, linearizes
PQ, HLG and SDR sources, converts them to the wall's primaries, counts each window's
log-luminance histogram, and applies a per-window tone curve that the curve engine
rebuilds in every vertical blanking gap. It is implemented flat in ASAP7 at
1.06 GHz (943 ps) with 24 SRAM macros: the curve tables use sixteen 256x64 macros
in place of the withdrawn 256x128 shape, with no added latency.

![placed layout](doc/images/placement.png)

The picture is the placement density of run 009 (memories grey, cells by density;
lane 0 west, lane 1 east).

**Status: not signed off.** The RTL, the testbench, the reference model and the flow
through detailed placement meet their targets: run 009 places the full design with
WNS -25.5 ps at SS, within 5% of the 943 ps period. After the clock tree, setup is
within 31 ps (run 010) but hold misses by 151 ps at FF, and at global route (run 009,
no overflow) setup reads -187 ps. Detailed routing, the GDS and the whole sign-off
run are open. Figures below name the run and commit that produced
them (runs are recorded in `runs/`).

| target | limit | measured | source |
|---|---|---|---|
| pixel latency, fixed | at most 32 cycles, same for every pair | 32, spread 0 | bench, all runs, commit abce89c |
| throughput | 2 pixels a cycle, 1.99 Gpixel/s | 2.0 pixels a cycle, 2.12 Gpixel/s at 943 ps | bench `workload` and `bins`, commit abce89c |
| curve rewrite after `eof` | within the 8,192-cycle gap (plan: 7,000) | 4,391 cycles to the done interrupt | bench, commit abce89c |
| memory initialization after reset | 600 cycles | 264 (specified), first STATUS read that sees it at 267 | bench `init`, commit abce89c |
| no 256x128 memory | none in netlist or GDS | none in the synthesized netlist; the build stops on a reference to it | `scripts/check_withdrawn.py`, `tests/cases/withdrawn_macro` |
| core clock, setup at SS with OCV, placed | WNS at least -47 ps (5% of 943 ps) | -25.5 ps, TNS -0.27 ns, after placement repair with ideal clocks | run 009, commit abce89c |
| core clock, setup at SS after the tree | 943 ps | -30.5 ps, TNS -1.59 ns, placement parasitics | run 010 |
| core clock, setup at SS, signed off | 943 ps | open: -187 ps at global route (run 009); no routed database yet | |
| hold at FF | 8 ps uncertainty | open: -151 ps after the tree and hold repair, on scan hops between the two clocks | run 010 |
| configuration clock | 1,887 ps | 1,886 ps, generated from the core clock | `constraints/tmn_func.sdc` |
| utilization at the start | 52% | 54.1% after placement repair (west 56.3%, east 51.8%, histogram band 46.8%) | `scripts/utilization.tcl`, run 009 |
| outline | a strip of about 3.5:1 | core 477.79 x 136.08 um (3.51:1), die 482.11 x 140.40 um | run 009 |
| SLVT share | at most 35% of cells | 12.6% after placement repair | `scripts/slvt_share.tcl`, run 009 |
| static IR drop | 2% per rail | not run | |
| cells | about 50,000 planned, 1.5 times that at most by sign-off's count | 154,158 (sign-off `size` counts 154,130 and passes) | run 009 |
| scan shift through every chain | 8 chains | 8 chains of 2,400 or 2,401 flops shift without error | `scripts/scan_shift_sim.sh`, run 005 |
| no unknown control output after reset | four-state simulation | none unknown, RTL and stitched netlist | `scripts/four_state_sim.sh`, run 005 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass, commit abce89c | sign-off `coverage`, `mutants` |
| bench on the synthesized netlist | every run, from random starts | all ten runs pass | sign-off `gatesim`, run 005 |
| DRC, LVS | clean | not run | |

What is closed: the function (specification, model, RTL, bench passing all ten runs
with coverage and mutants), the floorplan as designed with its checks, the scan swap,
stitch and shift, placed timing (run 009), and the CI flow to global placement (a dry
run from a clean clone with an empty HOME at commit 7c370df passed in 23 min 26 s beside a detailed route (21 min 52 s at e1ea12a),
against the 20-minute aim).

What is open: hold after the tree, setup at global route, detailed routing, the GDS
and the whole sign-off run, IR drop and the hand-off views. Runs 009 and 010 name
the causes and next fixes: the staged set's gate enable at the end of the reset's
buffer tree (the next RTL fix: a kept register copy of the reset for the gates), the register
read path with one core cycle, and scan hops between `clk_core` and `clk_cfg`
registers, which hold repair cannot mend without breaking setup. Run 008, the first pass to routing, was made
from the RTL before run 009's fixes and found two faults of the clocking, both
fixed in the flow since: the tree hung each clock gate at leaf level (the `clk_cfg`
registers were clocked 590 ps after the others), and the clock step hung some
memory clock pins on gated branches, which a layout must never do. Every open
sign-off item is listed in `signoff/pending`. The RTL is not frozen: the register
read path and the scan order still call for changes, so the outline at 52% is not
locked. From run 009's synthesized area of 33,120 um2 (19,637 um2 of standard cells,
13,483 um2 of memories), 52% at 3.5:1 gives a core of 475.63 x 133.92 um and a die
of 479.95 x 138.24 um (`make core-size`); runs 008 to 010 use the core of
477.79 x 136.08 um sized from an earlier 33,811 um2.

Known weaknesses of the tests: other mutant draws leave three survivors that no
documented input reaches. With `--seed 2`, a bit of the gain clamp at 65535 in
`tmn_apply` (the engine's curves never reach it, since a slope never exceeds the
next knot's value) and the reset of the AXI slave's read-ready (it shows only with
`arvalid` high during reset, which the integration notes forbid). With `--seed 3`,
a stuck bit of the engine's pass counter that adds a second pass end after the
window is done, which the tool did not prove equal in time. These draws were last
run before commit 6684c30. The gamut and luminance units repeat the same product
stages, which one shared module could serve. The clock step now stops when a memory or gate
clock pin is behind a gate (`flow/tmn/gate_clocks.tcl`), which it did on run 008's
tree (9 of 37 pins).

## Building

| command | what it does |
|---|---|
| `make ci` | the CI test command: the generated tables, the model tests, `signoff run --only lock,design,bench,coverage,mutants`, the withdrawn-shape test, and side by side the flow through global placement with its checks, the floorplan check, `signoff run --early` on the placed database and the memory plan |
| `make model-test` | the reference model's tests |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the implementation flow by stage, in `build/tmn` |
| `make signoff` | rebuilds the level from a clean checkout to GDS and runs the whole sign-off and the project's own checks |

`NUM_CORES` sets the thread count of every tool (default 4); runs repeat exactly at
a fixed count.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 12 or later, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with pytest, `jq` and `bc`. `.ci/run` installs pytest
when it is missing.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/tmn_tables_pkg.sv` is generated by `scripts/gen_tables.py` |
| `tb/` | the self-checking testbench, its reference package, the register-file model and the project's own small benches |
| `model/` | the bit-exact reference model and its tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the Tcl flow on OpenROAD-flow-scripts: setup, floorplan, power grid, scan, placement and clock steps |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, interface, integration notes, floorplan, memory plan and review table |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | test inputs that the project writes itself |
