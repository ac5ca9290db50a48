# LOBLOLLY-TMN

LOBLOLLY-TMN is the HDR tone-mapping block of a control-room video-wall processor,
one instance per 7680x4320 canvas. It takes two pixels per core cycle, linearizes
PQ, HLG and SDR sources, converts them to the wall's primaries, counts each window's
log-luminance histogram, and applies a per-window tone curve that the curve engine
rebuilds in every vertical blanking gap. It is implemented flat in ASAP7 at
1.06 GHz (943 ps) with 24 SRAM macros: the curve tables use sixteen 256x64 macros
in place of the withdrawn 256x128 shape, with no added latency.

![routed layout](doc/images/routed.png)

The picture is the routed layout of run 029 (the flow's own final image, `make pictures
RUN=029`; memories along the south and north edges, lane 0 west, lane 1 east); its routing
figures are excerpted in `runs/029-excerpts/global-route.txt` (the global route and the repair
on its parasitics) and `runs/029-excerpts/routing.txt` (the detailed route and the ECO's
route in each of its three rounds).

**Status: the current RTL (commit bbf486e) is signed off: SIGNOFF PASS in run 029, in both
modes at every corner, with the project's own checks passing and the views read back.** Against
the RTL frozen for release 1.0 (f9fdff7) it carries two changes: commit 696b486 makes the
histogram clear reach its bank one edge after the engine's read, so that no read whose data is
used meets a write of its own word, and commit bbf486e makes a CTRL write with update that is
accepted at the `clk_cfg` edge of a copy take effect at the next `sof` instead of being lost.
The bench figures come from commit b692fcc. Run 029 (`runs/029-histogram-clear-and-update-edge.rst`)
is `make signoff NUM_CORES=12` from an empty build folder on bbf486e through the timing ECO's
second round. Its first sign-off failed on hold at FF (-8.2 ps at `pair_eol`) and on clock slew
at TT (73.0 ps on 8 pins), both left by the ECO's clock step, which hangs port registers on
nets up to 60 um away. Commit da6ba5c adds a last ECO round that takes slow clock pins to their
nearest net before one more hold repair; it ran on the run's saved round-2 database by the ECO
stage's own per-step commands, and the final database that it gave signed off (excerpts in
`runs/029-excerpts/signoff.txt` and `paths.txt`; the first sign-off in
`signoff-two-rounds.txt`). A `make signoff` of da6ba5c from an empty build folder, which would
run the three rounds in one invocation, has not been run. The pixel latency stays at 32 cycles
with the curve tables in sixteen 256x64 banks in place of the withdrawn 256x128. Timing through
the memories rests on their typical-only views at every corner, so those figures are estimates
(doc/integration.rst, Estimates).

**Release 1.0** is run 027's final database of the RTL frozen at f9fdff7, from the flow of commit
2f611c0; the commit that records it is tagged `v1.0`. `signoff run --release` on it gave SIGNOFF
PASS with 28 groups passed (the recorded figures within 2%); the verdict and the SHA-1 of each
hand-off view are in `runs/027-excerpts/release.txt`. Run 029's database has had no `signoff run
--release`, so no release carries the changed RTL yet. The views are not committed; `make views`
writes them from the final database (doc/integration.rst, Hand-off).

Figures below name the run and commit that produced them (runs are recorded in `runs/`).

| target | limit | measured | source |
|---|---|---|---|
| pixel latency, fixed | at most 32 cycles, same for every pair | 32, spread 0 | bench, commit b692fcc; sign-off `goals`, run 029 |
| throughput | 2 pixels a cycle, 1.99 Gpixel/s | 2.0 pixels a cycle, 2.12 Gpixel/s at 943 ps | bench `workload` and `bins`, commit b692fcc; sign-off `goals`, run 029 |
| curve rewrite after `eof` | within the 8,192-cycle gap (plan: 7,000) | 4,391 cycles to the done interrupt | bench, commit b692fcc; sign-off `goals`, run 029 |
| memory initialization after reset | 600 cycles | 264 (specified), first STATUS read that sees it at 267 | bench `init`, commit b692fcc |
| no 256x128 memory | none in netlist or GDS | none in the synthesized and final netlists and the GDS | `scripts/check_withdrawn.py` (`make project-checks`), run 029 |
| core clock, setup at SS | 943 ps | met: +7.7 ps in the functional mode (`u_lane0.coef_win_copy[8]` into `u_lane0.coef[67]`), +5.45 ns in the shift mode; +94.9 ps at TT, +138.1 ps at FF | sign-off `slack`, run 029 |
| hold | 8 ps uncertainty, every corner | met: +27.7 ps at SS, +16.3 ps at TT, +7.3 ps at FF in the functional mode; +1.4 ps at FF in the shift mode (`s_axil_wdata[0]`) | sign-off `slack`, run 029 |
| slew, capacitance, fanout | 320 ps, the Liberty's capacitance | met in both modes at every corner, worst slew 286.6 ps at SS | sign-off `electrical`, run 029 |
| configuration clock | 1,887 ps | 1,886 ps, generated from the core clock | `constraints/tmn_func.sdc` |
| outline at 52%, 3.5:1 (locked) | goal `die_area_um2` at most 66,289 um2, fixed at RTL freeze | die 479.52 x 138.24 um = 66,288.8 um2, core 475.200 x 133.92 um (3.55:1), from 33,119 um2 synthesized | sign-off `goals`, run 029; `make core-size`, run 011 |
| utilization | 52% at the start | 57.4% after routing (the halves differ by 4.5 points) | `scripts/utilization.tcl`, run 029 |
| SLVT share | at most 35% of cells | 12.3% of 158,786 standard cells after routing | `scripts/slvt_share.tcl`, run 029 |
| routing | no overflow, no violation | no overflow at global route (1,358,666 um); 0 violations after the detailed route's eighth iteration and after each ECO route's last; sign-off `routing` passes on 159,684 nets | router logs and sign-off `routing`, run 029 |
| static IR drop | 2% per rail | 1.31% on VDD and 1.18% on VSS at the worst pin | sign-off `ir`, run 029 |
| power | | 239.5 mW at TT on the bench workload, with the memories' stated power | sign-off `power`, run 029 |
| cells | at most 1.5 times the limits' 100,000 planned cells, that is 150,000 by sign-off's count (buffers and ties aside); the statement of work estimates about 50,000 | 135,863 by sign-off's count, 154,204 synthesized, about three times the statement of work's estimate; sign-off `size` passes | sign-off `size`, run 029 (commit bbf486e) |
| scan shift through every chain | 8 chains | 8 chains shift 64 bits without error | `scripts/scan_shift_sim.sh`, run 029 |
| no unknown control output after reset | four-state simulation | none unknown in 800 cycles after reset | `scripts/four_state_sim.sh`, run 029 |
| clock tree | sign-off `clocks`: port registers within 5% of the mean, clock slew at most 60 ps at TT | met: port registers within 44.2 ps of the mean at SS (`pair_eol`, limit 47.15), 40.1 at TT, 37.7 at FF; clock slew 50.4 ps at TT. Routed tree (`scripts/clock_report.tcl`, with the derates): registers 376.3 to 496.5 ps at SS (skew 120.2 ps) and 96.1 ps of skew at FF, memories 49.0 ps before the register mean at SS | sign-off `clocks`, `scripts/clock_report.tcl`, run 029 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage and mutants pass (720 of 722 lines, 285 of 288 branches; 30 of 30 and 20 of 20 mutants) | sign-off `coverage`, `mutants`, commit b692fcc |
| DRC, LVS | clean | both pass (LVS traces the metal and vias to the cells' pins, the kit having no LVS deck; the DRC deck ran on 135 of the die's 672 windows, drawn by the tool, and the markers in rules that stock blocks break too are not judged) | sign-off `drc`, `lvs`, run 029 |
| hand-off views | every view read back; the Liberty models within the stated tolerance of the block's own timing | all read back; models within 2.39 ps over 60 figures a corner (early clock-to-output within 33.46 ps, tolerance 40) | `make views`, run 029 |

What is closed on the current RTL (bbf486e, run 029): the function (specification, model,
RTL, and the bench passing all twelve runs with coverage and mutants, commit b692fcc), the locked
outline at its goal, the floorplan with its checks, the power grid (static IR drop under 2% on
both rails), scan swap, stitch and shift on the final netlist, global routing with no overflow,
detailed routing with no router violation, the clock tree within sign-off's limits, the timing
ECO as a stage of `make final` (three rounds in this run), timing at every corner in both modes,
the GDS, every sign-off check, the project's own checks and the hand-off views (`make views`,
read back by the tools that take them, doc/integration.rst, Hand-off). The memory plan
(doc/memory_plan.rst) is generated from run 029's final netlist and DEF. The timing ECO is a
stage of `make final` and runs in every layout; no other ECO or metal-change script exists in
the tree.

CI aims at 20 minutes. Clean clones with an empty HOME, step times in min:s:

| step | 91da8bf | c5861bc | 1440504 | a7e9176 | ad4f1ab | ae3c883 | 84a15f4 | 61e31d6 | 7d467d9 | 321cc0f | 96c528a |
|---|---|---|---|---|---|---|---|---|---|---|---|
| function half (tables, model, bench, coverage, mutants), beside the flow half | 7:54 | 8:58 | 8:17 | 8:24 | 6:25 | 5:21 | 4:40 | 3:12 | 6:25 | 4:24 | 4:32 |
| synthesis (ABC alone, one thread, about 10:00) | 14:39 | 14:50 | 13:52 | 13:55 | 9:06 | 7:26 | 6:43 | 4:50 | 9:31 | 6:12 | 6:01 |
| floorplan to global placement, with the scan stitch | 22:15 | 20:44 | 11:03 | 11:37 | 7:45 | 6:06 | 6:11 | 4:24 | 7:37 | 6:07 | 5:51 |
| floorplan check, `signoff run --early`, memory plan | 5:24 | 4:46 | 5:36 | 5:02 | 3:34 | 3:04 | 3:14 | 1:47 | 3:13 | 2:15 | 2:23 |
| whole run | 43:49 | 41:33 | 30:35 | 30:34 | 20:26 | 16:36 | 16:09 | 11:03 | 20:21 | 14:37 | 14:16 |

A clean clone of 9784217 with an empty HOME passed `.ci/run` in 29 min 40 s, beside a tree trial
at eight threads, one of a7e9176 in 30 min 34 s, beside two runs at four threads each, one of
ad4f1ab in 20 min 26 s, beside one run at eight threads, one of ae3c883 in 16 min 36 s,
beside the timing ECO's repair steps at twelve threads, and one of 84a15f4 in 16 min 9 s, beside
the same ECO steps of run 024, and one of 61e31d6 in 11 min 3 s on a new machine of the same
kind, beside run 026's synthesis, placement and tree at twelve threads (for the last five the flow-half steps
are sums of the tools' own elapsed times, the checks' time the rest of the half). The same
commands took a third less time with less beside them, synthesis alone 9:06 against 13:55, so
the times in this table measure the machine's load as much as CI's own work. At c5861bc the floorplan and placement stages after the first read only the slow corner's
Liberty (the same databases), and at 1440504 the scan stitch finds a flop's gate from its clock
net's driver instead of from every pin of the ungated clock net (453 s to 4 s standalone). The
1440504 run shared the machine with a detailed route at eight threads. Synthesis is the longest
step (7 to 15 minutes, ABC on one thread); a change of its settings would change the netlist that
every layout run starts from, so it is left as it is. The 20-minute aim was met at
ae3c883 (16 min 36 s) and 84a15f4 (16 min 9 s), each beside the ECO's repair steps, and at
61e31d6 (11 min 3 s) beside a layout run; beside
heavier runs CI took 20 to 44 minutes. A clean clone of 7d467d9 passed in 20 min 21 s beside run 028's tree and global route, one of 321cc0f in 14 min 37 s beside run 029's second ECO round, and one of 96c528a in 14 min 16 s with no layout run beside it.

What is open (nothing is pending in `signoff/pending`; details in the run records):

- A `make signoff` of commit da6ba5c from an empty build folder has not been run. Run 029's
  stages up to the ECO's second round ran in one such invocation on bbf486e; its last ECO round
  (da6ba5c) ran on the saved round-2 database by the stage's own per-step commands, so the
  signed-off database is what `make` gives only if the folder and thread count are the same. A
  layout repeats exactly only in the same folder at the same thread count: a synthesis of one
  commit in another clone gives the same cells but another order of cells and nets in the
  netlist (Yosys keeps each cell's source path), and every stage after it then differs.
- No `signoff run --release` has been made on run 029's database, so release 1.0 (run 027) is
  still the only release, and it carries the RTL before 696b486 and bbf486e.
- Margins in run 029's sign-off are thin in three places: the port registers at SS (44.2 ps
  against 47.15, `pair_eol`), hold at FF in the shift mode (+1.4 ps) and setup at SS (+7.7 ps).
- The ECO adds about a thousand hold buffers (956 in run 029's three rounds, 978 in run 027's two), against the tens
  to a few hundred that a routed-database ECO should need. The repair after global routing
  stops at its bound of 2% of the instances (6,098 buffers), and `rst_n`'s repeater trunk is
  held out of hold repair in the ECO only, not after global routing.
- The ECO's clock step moves port registers on the flow's derated arrivals, which read about 7%
  later than sign-off's (run 027's second round moved 11 registers that sign-off held inside the
  limit), and onto nets up to 60 um away, whose new wires it judges on placement estimates; in
  run 029 that left the clock slew and hold misses that the last round mended. The tree builder's own port-register set leaves out the scan chains' ends, which the
  clock step then corrects.
- Detailed routing peaks at about 48 GB whatever its thread count (run 026: 48.97 GB at 12
  threads; each ECO route 47.7 GB), on a 47 GB machine with 64 GB of swap added by hand;
  nothing large runs beside it.

Findings on the flow. With both corners loaded, OpenSTA gives the generated `clk_cfg` the slow
corner's latency up to its gate at the fast corner as well (432 ps at a `clk_cfg` register
against 287 ps with the fast corner alone, run 011's tree). Run 011's hold repair therefore put
buffers on the register read paths, which sign-off, one corner at a time, saw as a 390 ps setup
miss. The flow now repairs setup at the tree with the slow corner alone, hold at the `clk_cfg`
registers with one corner loaded at a time (`flow/tmn/hold_cfg.tcl`, `flow/tmn/eco_cfg.tcl`)
and every other hold check with both corners (`flow/tmn/grt_repair.tcl`, `flow/tmn/eco.tcl`).
The misreading also moves the launch of paths from `clk_cfg` registers (run 022: an AXI
read-data register launched at 290 ps at SS into a bin-store scan input captured at 525 ps,
-162 ps where the slow corner alone reads no miss), so those checks are in the one-corner scope
too. The same generated clock hid
the `clk_cfg` branch from the tree builder's latency balancer (CTS-0179 at each of its
registers), which left it 310 ps late; it is taken out while the tree is built.
On a routed database the resizer's own threshold-voltage swap stops the session (signal 11 in
the global router's `addDirtyNet`, from `swapMaster`), so the pass swaps with `replace_cell`.
Clock nets made by the project's scripts after a global route stop the resizer with EST-0104
(inconsistent parasitics state) unless parasitics are estimated from placement once before
the global-route estimate, and the incremental global route leaves them unrouted unless it is
started before they are made. OpenROAD's parasitic extraction rewrites the wires of the database
it runs on (run 015: a GDS out of step with its database), so the flow extracts in a session
of its own and reads the SPEF.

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
| `make ci` | the CI test command: the generated tables, the model tests, `signoff run --only lock,design,bench,coverage,mutants`, the withdrawn-shape test, the failure tests of the memory plan, the timing model's check and the chain script, and side by side the flow through global placement with its checks, the floorplan check, `signoff run --early` on the placed database and the memory plan |
| `make model-test` | the reference model's tests |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the implementation flow by stage, in `build/tmn`; `cts` is the tree and the hold repair at the `clk_cfg` registers one corner at a time, `route` is global route, the repair on its parasitics (slew, setup, hold to zero slack and then to the margin, setup again) and detailed route, `eco` is the timing ECO on the routed database in ten steps (nets that bear an instance's name renamed; port registers off the register mean, the scan chains' ends among them, and clock pins with slow edges hung on another net of their branch of the tree; hold at the `clk_cfg` registers one corner at a time; hold from the input ports in the shift mode; slew, setup, hold and setup again with both corners; the route of the changed nets, or of the whole design if that route fails; threshold-voltage swaps; a check of the routed result at each corner alone), with every step after the first run a second time when the route had to lay the whole design again or the check found a miss, and `final` adds fill, the final report and the GDS |
| `make views` | the hand-off views of the final database (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, pin order) in `build/tmn/views`, each read back by the tool that takes it, and the timing model held to the block's own timing |
| `make project-checks` | the project's own checks on the final netlist, database and GDS: scan shift, four-state reset, SLVT share, utilization, clock report at both corners, memory plan, withdrawn shape |
| `make pictures RUN=NNN` | the routed-layout picture and the run's IR map of the flow, from the flow's final images |
| `make signoff` | rebuilds the level from a clean checkout to GDS and runs the project's own checks, the views and the whole sign-off with `--record`; a stage whose inputs are unchanged is kept. Its last run is run 027, in run 026's clone brought to commit 2f611c0 at twelve threads (`make signoff NUM_CORES=12`), 2 h 53 min with the stages up to the detailed route kept from run 026 (4 h 20 min from an empty build folder at 61e31d6), verdict SIGNOFF PASS |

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
