# LOBLOLLY-TMN

LOBLOLLY-TMN is the HDR tone-mapping block of a control-room video-wall processor,
one instance per 7680x4320 canvas. It takes two pixels per core cycle, linearizes
PQ, HLG and SDR sources, converts them to the wall's primaries, counts each window's
log-luminance histogram, and applies a per-window tone curve that the curve engine
rebuilds in every vertical blanking gap. It is implemented flat in ASAP7 at
1.06 GHz (943 ps) with 24 SRAM macros: the curve tables use sixteen 256x64 macros
in place of the withdrawn 256x128 shape, with no added latency.

![routed layout](doc/images/routed.png)

The picture is the routed layout of run 027 (the flow's own final image, `make pictures
RUN=027`; memories along the south and north edges, lane 0 west, lane 1 east); its routing
figures are excerpted in `runs/026-excerpts/congestion.txt` (the global route),
`runs/026-excerpts/routing.txt` (the detailed route) and `runs/027-excerpts/routing.txt` (the
ECO's two routes).

**Status: release 1.0 is signed off (SIGNOFF PASS, run 027) on the RTL frozen at commit
f9fdff7, and the RTL has changed since.** Commit 696b486 makes the histogram clear reach its bank
one edge after the engine's read, so that no read whose data is used meets a write of its own
word, and commit bbf486e makes a CTRL write with update that is accepted at the `clk_cfg` edge of
a copy take effect at the next `sof` instead of being lost. The bench passes on the changed RTL
(commit b692fcc). Its layout, run 029 (`make signoff NUM_CORES=12` from an empty build folder on
bbf486e), has routed with no overflow and no violation, and its timing ECO ended after two rounds
with a hold miss of 8.2 ps at FF in the flow's reading (`runs/029-histogram-clear-and-update-edge.rst`); until it signs off, the layout and sign-off figures below are run 027's, of the RTL before these changes.
Release 1.0 keeps the pixel latency at 32 cycles with the curve tables in sixteen 256x64 banks
in place of the withdrawn 256x128. Timing through the memories rests on their typical-only views
at every corner, so those figures are estimates (doc/integration.rst, Estimates).

**Release 1.0** is run 027's final database, from the flow of commit 2f611c0; the commit that records it is tagged `v1.0`.
`signoff run --release` on it gave SIGNOFF PASS with 28 groups passed (the recorded figures
within 2%); the verdict and the SHA-1 of each hand-off view are in
`runs/027-excerpts/release.txt`. The views are not committed; `make views` writes them from the
final database (doc/integration.rst, Hand-off). Commit bc89e0a later moved the ECO's port-register
procedure into `flow/tmn/routed.tcl` with no change in behaviour (on run 027's databases the clock
step and the check printed the same lines as in the run), so on a kept build `make` runs the ECO
again.

Run 027 (`runs/027-eco-check-and-second-round.rst`) is `make signoff NUM_CORES=12` in run 026's
clone, brought to commit 2f611c0. The flow found every stage up to the detailed route up to
date, since 2f611c0 changed only the timing ECO, and ran the ECO (two rounds), fill, the GDS,
the project checks, the views and `signoff run --record` in 2 h 53 min. Those earlier stages
are therefore run 026's: `make signoff` on a clean clone of 61e31d6, 4 h 20 min in one
invocation (`runs/026-make-signoff-current-flow.rst`), SIGNOFF FAIL on one hold check at FF and
six port registers, which 2f611c0 mended. A `make signoff` of the final flow from an empty build
folder has not been run. The verdict and worst paths are excerpted in `runs/027-excerpts/`.

Figures below name the run and commit that produced them (runs are recorded in `runs/`).

| target | limit | measured | source |
|---|---|---|---|
| pixel latency, fixed | at most 32 cycles, same for every pair | 32, spread 0 | bench, commit b692fcc; sign-off `goals`, run 027 |
| throughput | 2 pixels a cycle, 1.99 Gpixel/s | 2.0 pixels a cycle, 2.12 Gpixel/s at 943 ps | bench `workload` and `bins`, commit b692fcc; sign-off `goals`, run 027 |
| curve rewrite after `eof` | within the 8,192-cycle gap (plan: 7,000) | 4,391 cycles to the done interrupt | bench, commit b692fcc; sign-off `goals`, run 027 |
| memory initialization after reset | 600 cycles | 264 (specified), first STATUS read that sees it at 267 | bench `init`, commit b692fcc |
| no 256x128 memory | none in netlist or GDS | none in the synthesized and final netlists and the GDS | `scripts/check_withdrawn.py` (`make project-checks`), run 027 |
| core clock, setup at SS | 943 ps | met: +6.3 ps in the functional mode (`rst_n` into `u_engine.t[8]`), +5.44 ns in the shift mode; +96.7 ps at TT, +147.9 ps at FF | sign-off `slack`, run 027 |
| hold | 8 ps uncertainty, every corner | met: +21.0 ps at SS, +13.6 ps at TT, +6.8 ps at FF in the functional mode; +3.4 ps at FF in the shift mode (run 026: -0.65 ps at FF at one endpoint) | sign-off `slack`, run 027 |
| slew, capacitance, fanout | 320 ps, the Liberty's capacitance | met in both modes at every corner, worst slew 307.7 ps at SS | sign-off `electrical`, run 027 |
| configuration clock | 1,887 ps | 1,886 ps, generated from the core clock | `constraints/tmn_func.sdc` |
| outline at 52%, 3.5:1 (locked) | goal `die_area_um2` at most 66,289 um2, fixed at RTL freeze | die 479.52 x 138.24 um = 66,288.8 um2, core 475.200 x 133.92 um (3.55:1), from 33,092 um2 synthesized | sign-off `goals`, run 027; `make core-size`, run 011 |
| utilization | 52% at the start | 57.5% after routing (the halves differ by 5.3 points) | `scripts/utilization.tcl`, run 027 |
| SLVT share | at most 35% of cells | 11.7% of 160,098 logic cells after routing | `scripts/slvt_share.tcl`, run 027 |
| routing | no overflow, no violation | no overflow at global route (1,359,514 um, run 026); 0 violations after the detailed route's seventh iteration (run 026) and after each ECO route's last (run 027); sign-off `routing` passes on 160,987 nets | router logs, runs 026 and 027; sign-off `routing`, run 027 |
| static IR drop | 2% per rail | 1.30% on VDD and 1.25% on VSS at the worst pin | sign-off `ir`, run 027 |
| power | | 239.6 mW at TT on the bench workload, with the memories' stated power | sign-off `power`, run 027 |
| cells | at most 1.5 times the limits' 100,000 planned cells, that is 150,000 by sign-off's count (buffers and ties aside); the statement of work estimates about 50,000 | 135,863 by sign-off's count, 154,204 synthesized, about three times the statement of work's estimate; sign-off `size` passes | sign-off `size` on run 029's synthesized netlist (`--only size`), commit bbf486e |
| scan shift through every chain | 8 chains | 8 chains of 2,679 or 2,680 flops shift 64 bits without error | `scripts/scan_shift_sim.sh`, run 027 |
| no unknown control output after reset | four-state simulation | none unknown in 800 cycles after reset | `scripts/four_state_sim.sh`, run 027 |
| clock tree | sign-off `clocks`: port registers within 5% of the mean, clock slew at most 60 ps at TT | met: port registers within 37.4 ps of the mean at SS (`u_regs.event_previous[0]`), 35.4 at TT, 33.6 at FF; clock slew 47.3 ps at TT. Routed tree (`scripts/clock_report.tcl`, with the derates): registers 394.8 to 498.1 ps at SS (skew 103.3 ps) and 95.2 ps of skew at FF, memories 53.4 ps before the register mean at SS (run 015: skew 189.5 ps) | sign-off `clocks`, `scripts/clock_report.tcl`, run 027 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage and mutants pass (720 of 722 lines, 285 of 288 branches; 30 of 30 and 20 of 20 mutants) | sign-off `coverage`, `mutants`, commit b692fcc |
| DRC, LVS | clean | both pass (LVS traces the metal and vias to the cells' pins, the kit having no LVS deck; the DRC deck ran on 135 of the die's 672 windows, drawn by the tool, and the markers in rules that stock blocks break too are not judged) | sign-off `drc`, `lvs`, run 027 |
| hand-off views | every view read back; the Liberty models within the stated tolerance of the block's own timing | all read back; models within 3.98 ps over 60 figures a corner (early clock-to-output within 32.91 ps, tolerance 40) | `make views`, run 027 |

What is closed on the changed RTL: the function (specification, model, RTL, and the bench
passing all twelve runs with coverage and mutants, commit b692fcc), synthesis with sign-off's
`size`, placement, the tree, global routing with no overflow and detailed routing with no
violation (run 029). What is closed
for release 1.0 (run 027, RTL f9fdff7): the locked outline at its goal, the floorplan with its
checks, the power grid (static IR drop under 2% on both rails), scan swap, stitch and shift on
the final netlist, detailed routing with no router violation, the clock tree within sign-off's
limits, the timing ECO as a stage of `make final` that converged in two rounds, timing at every
corner in both modes, the GDS, every sign-off check, the project's own checks and the hand-off
views (`make views`, read back by the tools that take them, doc/integration.rst, Hand-off). The
memory plan (doc/memory_plan.rst) is generated from run 027's final netlist and DEF. The timing
ECO is a stage of `make final` and runs in every layout; no other ECO or metal-change script
exists in the tree.

CI aims at 20 minutes. Clean clones with an empty HOME, step times in min:s:

| step | 91da8bf | c5861bc | 1440504 | a7e9176 | ad4f1ab | ae3c883 | 84a15f4 | 61e31d6 | 7d467d9 | 321cc0f |
|---|---|---|---|---|---|---|---|---|---|---|
| function half (tables, model, bench, coverage, mutants), beside the flow half | 7:54 | 8:58 | 8:17 | 8:24 | 6:25 | 5:21 | 4:40 | 3:12 | 6:25 | 4:24 |
| synthesis (ABC alone, one thread, about 10:00) | 14:39 | 14:50 | 13:52 | 13:55 | 9:06 | 7:26 | 6:43 | 4:50 | 9:31 | 6:12 |
| floorplan to global placement, with the scan stitch | 22:15 | 20:44 | 11:03 | 11:37 | 7:45 | 6:06 | 6:11 | 4:24 | 7:37 | 6:07 |
| floorplan check, `signoff run --early`, memory plan | 5:24 | 4:46 | 5:36 | 5:02 | 3:34 | 3:04 | 3:14 | 1:47 | 3:13 | 2:15 |
| whole run | 43:49 | 41:33 | 30:35 | 30:34 | 20:26 | 16:36 | 16:09 | 11:03 | 20:21 | 14:37 |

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
heavier runs CI took 20 to 44 minutes. A clean clone of 7d467d9 passed in 20 min 21 s beside run 028's tree and global route, and one of 321cc0f in 14 min 37 s beside run 029's second ECO round.

What is open (nothing is pending in `signoff/pending`; details in the run records):

- Sign-off of the changed RTL (696b486, bbf486e). Run 029, `make signoff NUM_CORES=12` from an
  empty build folder on bbf486e, routed clean, and its timing ECO's first round ended with
  setup -0.7 ps at SS, hold -4.3 ps at FF and 7 port registers beyond sign-off's limit, and its
  second round (146 hold buffers, 31 clock moves, route clean) ended with setup +8.6 ps and
  hold +7.9 ps at SS but hold -8.2 ps at FF and 12 clock pins over 60 ps of slew at SS, in the
  flow's reading. The final report and GDS were running when this was written; the project
  checks, the views and sign-off have not run. Its record is
  `runs/029-histogram-clear-and-update-edge.rst`. Run 028, the first layout of 696b486, was
  lost with its machine during the detailed route (`runs/028-histogram-clear-unfinished.rst`).
  A layout repeats exactly only in the same folder at the same thread count: a synthesis of one
  commit in another clone gives the same cells but another order of cells and nets in the
  netlist (Yosys keeps each cell's source path), and every stage after it then differs.
- The ECO adds about a thousand hold buffers (978 in run 027, in two rounds), against the tens
  to a few hundred that a routed-database ECO should need. The repair after global routing
  stops at its bound of 2% of the instances (6,098 buffers), and `rst_n`'s repeater trunk is
  held out of hold repair in the ECO only, not after global routing.
- The ECO's clock step moves port registers on the flow's derated arrivals, which read about 7%
  later than sign-off's, so its second round moved 11 registers that sign-off held inside the
  limit. The tree builder's own port-register set leaves out the scan chains' ends, which the
  clock step then corrects.
- Setup has 6.3 ps to spare at SS; `rst_n`'s input path limits it (a 380 ps budget across the
  475 um strip, 11 repeaters in series).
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
