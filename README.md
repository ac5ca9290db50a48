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
figures are excerpted in `runs/015-excerpts/routing.txt`.

**Status: not signed off.** The block does not yet sign off on the reduced memory list: the
curve tables sit in sixteen 256x64 banks in place of the withdrawn 256x128 with the pixel
latency unchanged at 32 cycles, but timing and the clock are still open (below). No
release has been made. The RTL is frozen at commit f9fdff7. The last whole sign-off run
is run 015's (`signoff run --record` on its GDS, at ebd08a5): SIGNOFF FAIL, with setup at -4.1 ps,
hold at -115.6 ps at FF behind an overloaded clock net, slew over the limit at 38 pins, and the
clock's port skew and slew over their limits; its routing, DRC and LVS failures came from an
extraction fault that is mended (f130455), and those three checks pass on its router output
through the mended pass. The last `make signoff` in one piece is run 013's (a2d804e, SIGNOFF
OPEN). Since then the clock tree is built to its limits instead of being corrected after the
build (commit 1440504, run 019), since a7e9176 with at most 8 cluster buffers on each
unbuffered net above the leaves (run 022, tree F: register skew 96 ps at SS and 83 ps at FF on
global-route parasitics, against 189.5 and 174.5 ps on run 015 after routing), and hold is
repaired on global-route parasitics, to zero slack and then to its margin (commit ae3c883).
Run 023 took tree F through that repair (5,342 hold buffers, setup -17.7 ps at SS on `rst_n`'s
tree), a detailed route with no violation after eight iterations (1 h 49 min at 12 threads)
and, for the first time, the timing ECO's main step on the routed parasitics: 757 changed cells
took setup from -25.3 ps to +0.09 ps and hold in the repair's scope from -5.7 ps to its 10 ps
margin, but the ECO's own route of 2,715 nets stopped after its third iteration (DRT-0206:
three nets that had kept their wires each left a pin unreached). A retry from the repaired
database with the wires of those nets' cells' 11 nets removed too (a scratch step) routed with
no violation after seven iterations (52 min), but on its extracted parasitics setup was -41.7 ps
(-22.4 ps after the threshold-voltage pass), through a hold buffer that the ECO put on `rst_n`'s
tree without seeing its delay, since the nets it makes have no parasitics until extraction.
Sign-off's slack, clocks and electrical checks on run 023's final database (`--only`, not a recorded
run; no GDS was written): functional hold met at every corner, setup -23.0 ps at SS at 7
endpoints (`rst_n`), shift-mode hold -21.4 ps at 39 to 49 endpoints on AXI inputs, one pin
1.1 ps over the slew limit, port registers up to 53.7 ps after the mean (39 of 307 over 47 ps),
and clock slew at TT within 60 ps at every register pin but one, at 133.7 ps on the active set
(`runs/023-tree-f-routed.rst`).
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
| core clock, setup at SS, signed off | 943 ps | open: -4.1 ps, 2 of 45,211 endpoints, TNS -8 ps (run 013: -255.0 ps, 433 endpoints, on the register read decode, which the repair at global route now mends) | sign-off `slack`, run 015 |
| hold | 8 ps uncertainty | open: -115.6 ps at FF (802 endpoints), -101.9 at TT, -80.8 at SS, on the copy from the staged set into the active set, whose capture clock passes a leaf-split copy with a 170 ps stage at FF (run 013: -59.0 ps at FF) | sign-off `slack`, run 015 |
| configuration clock | 1,887 ps | 1,886 ps, generated from the core clock | `constraints/tmn_func.sdc` |
| outline at 52%, 3.5:1 (locked) | goal `die_area_um2` at most 66,289 um2, fixed at RTL freeze | 33,092 um2 synthesized (19,609 um2 standard cells, 13,483 um2 memories): core 475.200 x 133.92 um (3.55:1), die 479.52 x 138.24 um = 66,288.8 um2 | run 011, `make core-size`; the goal joined the limits after run 015, so sign-off's `goals` check has not yet judged it |
| utilization | 52% at the start | 57.0% after routing (the halves differ by 4.8 points; run 013: 56.7%) | `scripts/utilization.tcl`, run 015 |
| SLVT share | at most 35% of cells | 12.2% of 158,534 cells after routing (run 013: 11.9%) | `scripts/slvt_share.tcl`, run 015 |
| routing | no overflow, no violation | run 013: no overflow, 0 router violations, sign-off `routing` passes. Run 015: no overflow (1,363,508 um), 0 router violations after five iterations (1,101,596 um), but sign-off `routing` fails (45,240 minimum-area violations on M2 and others) on the wires rewritten by its threshold-voltage pass's extraction; through the mended pass (f130455) it passes | router logs and sign-off `routing`, runs 013 and 015 |
| static IR drop | 2% per rail | 1.30% on VDD and 1.19% on VSS at the worst pin (run 013: 1.30% and 1.32%; run 011: 4.18% and 3.17%) | sign-off `ir`, run 015 |
| power | | 234.35 mW at TT on the bench workload, with the memories' stated power (run 013: 233.7) | sign-off `power`, run 015 |
| cells | about 50,000 planned, 1.5 times that at most by sign-off's count | 153,979 synthesized; sign-off `size` passes | run 013 (the same as run 011) |
| scan shift through every chain | 8 chains | 8 chains of 2,679 or 2,680 flops shift 64 bits without error | `scripts/scan_shift_sim.sh`, run 013 and run 015 final netlists |
| no unknown control output after reset | four-state simulation | none unknown in 800 cycles after reset | `scripts/four_state_sim.sh`, run 013 and run 015 final netlists |
| clock tree | sign-off `clocks`: port registers within 5% of the mean, clock slew at most 60 ps at TT | open: `u_lane0.u_hist.update_valid` 59.1 ps after the register mean at SS (3 of 307 port registers over 47 ps); clock slew up to 82.6 ps at TT at 21 pins (run 013: 105 ps at 57 pins, 18 port registers over); insertion 429 ps mean at SS (275 at FF), register skew 189.5 ps at SS (run 013: 137.1); memories 62 ps before the register mean at SS, 44 at FF. The built tree of run 019 (commit 1440504, run 013's placement, global-route parasitics): register skew 120 ps at SS (413 to 533 ps) and 106 ps at FF, every port register within 40 ps of the mean, clock slew up to 75 ps at SS at register pins. Tree F of run 022 (commit a7e9176, the same placement and parasitics): register skew 96 ps at SS (432 to 528 ps) and 83 ps at FF, port registers up to 49 ps after the mean, clock slew up to 121 ps at SS at a register pin, 143 clock pins over 55 ps against 340 for the tree without the fanout limit | sign-off `clocks`, `scripts/clock_report.tcl`, run 015, runs 019 and 022 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage and mutants pass | sign-off `coverage`, `mutants`, runs 013 and 015 |
| DRC, LVS | clean | run 013: both pass (LVS traces the metal and vias to the cells' pins, the kit having no LVS deck; the DRC deck ran on 135 of the die's 672 windows, drawn by the tool, and 150,146 markers in 14 rules that stock blocks break too are not judged). Run 015: both fail, 100 database shapes missing from the GDS and 40,550 V1 enclosures by M2 under 5 nm among others, on the rewritten wires; run 015 through the mended pass (f130455): both pass | sign-off `drc`, `lvs`, runs 013 and 015 |

What is closed: the function (specification, model, RTL, bench passing all ten runs
with coverage and mutants), the RTL freeze and the locked outline, the floorplan with
its checks, the power grid (static IR drop under 2% on both rails, runs 013 and 015), scan
swap, stitch and shift on the final netlist, global routing with no overflow and detailed
routing with no router violation, the GDS, sign-off's routing, DRC and LVS checks (run 013, and
run 015 through the mended threshold-voltage pass), the project's own checks on it (`make
project-checks`, runs 013 and 015), and `make signoff` from a clean checkout in one piece (run
013). Run 015's own GDS failed routing, DRC and LVS: its threshold-voltage pass extracted
parasitics in the OpenROAD session that then wrote the database, and extraction rewrites the
wires of the database it runs on (paths joined across vias, wire ends with an extension of 0),
which gave 45,240 minimum-area violations on M2 among others, 40,550 V1 enclosures under 5 nm
and 100 database shapes missing from the GDS. Since f130455 the extraction runs in an OpenROAD
session of its own on a written database; run 015's router output through the mended pass gave
the same swaps and a GDS on which `signoff run --only routing,drc,lvs` passes every item.
The hand-off views are built by `make views` (part of `make signoff`) and read back by the tools
that take them; on a copy of run 015's final database every view and the timing model's
comparison with the block's own timing passed (doc/integration.rst, Hand-off). The memory plan
(doc/memory_plan.rst) is generated from run 015's final netlist and DEF.

CI aims at 20 minutes. Clean clones with an empty HOME, step times in min:s:

| step | 91da8bf | c5861bc | 1440504 | a7e9176 | ad4f1ab | ae3c883 |
|---|---|---|---|---|---|---|
| function half (tables, model, bench, coverage, mutants), beside the flow half | 7:54 | 8:58 | 8:17 | 8:24 | 6:25 | 5:21 |
| synthesis (ABC alone, one thread, about 10:00) | 14:39 | 14:50 | 13:52 | 13:55 | 9:06 | 7:26 |
| floorplan to global placement, with the scan stitch | 22:15 | 20:44 | 11:03 | 11:37 | 7:45 | 6:06 |
| floorplan check, `signoff run --early`, memory plan | 5:24 | 4:46 | 5:36 | 5:02 | 3:34 | 3:04 |
| whole run | 43:49 | 41:33 | 30:35 | 30:34 | 20:26 | 16:36 |

A clean clone of 9784217 with an empty HOME passed `.ci/run` in 29 min 40 s, beside a tree trial
at eight threads, one of a7e9176 in 30 min 34 s, beside two runs at four threads each, one of
ad4f1ab in 20 min 26 s, beside one run at eight threads, and one of ae3c883 in 16 min 36 s,
beside the timing ECO's repair steps at twelve threads (for the last three the flow-half steps
are sums of the tools' own elapsed times, the checks' time the rest of the half). The same
commands took a third less time with less beside them, synthesis alone 9:06 against 13:55, so
the times in this table measure the machine's load as much as CI's own work. At c5861bc the floorplan and placement stages after the first read only the slow corner's
Liberty (the same databases), and at 1440504 the scan stitch finds a flop's gate from its clock
net's driver instead of from every pin of the ungated clock net (453 s to 4 s standalone). The
1440504 run shared the machine with a detailed route at eight threads. Synthesis is the longest
step (7 to 15 minutes, ABC on one thread); a change of its settings would change the netlist that
every layout run starts from, so it is left as it is. The 20-minute aim was met once, at
ae3c883 (16 min 36 s, beside the ECO's repair steps); beside heavier runs CI took 20 to 44
minutes.

What is open, with the cause found so far (every open item of the last sign-off is in
`signoff/pending` with its figure; details in the run records):

- Hold, -115.6 ps at FF on run 015, behind a clock net overloaded by the copies of the old tree
  step's leaf split. The built tree has no split, and tree F (run 022) fails hold at 1,389
  endpoints on global-route parasitics before any hold repair. The repair on those parasitics
  (the checks that involve `clk_cfg` left to the one-corner steps) now runs to zero slack first
  and then to its 10 ps margin: on run 023 the first converged with 2,092 buffers and the second
  with 3,250, leaving one endpoint below zero in its scope at FF (-0.8 ps, `rst_n`). In run 022 a
  single call to the margin had spent its bound of 2,427 buffers in its first pass over 3,784
  endpoints, one buffer a miss, which left `scan_in[6]` to its chain's first flop at -99.3 ps.
  5,342 hold buffers at global route are fewer than run 015's 6,295 ahead of global routing,
  after which run 017's ECO on that layout needed 4,938 more, but not few; 3,250 of them are
  for the margin. The port hold budgets (minimum input delay 0 from the register mean, with
  the 5% derates on both clocks, which no common path credits) stand as specified.
- Setup, -4.1 ps at SS on run 015, on a histogram write-mask chain of 25 repeaters. The flow puts
  buffer trees on those nets at placement and again at the tree step; on run 022's global route
  setup was +0.2 ps after the repair (run 020, made before the tree step's call: -64.0 ps). 184
  chains of six or more repeaters stood on timed paths of run 015, 20 of them on the mask nets
  (`scripts/repeater_chains.tcl`).
- Clocks: on run 015 three port registers were over 47 ps from the mean and the clock slew was
  82.6 ps at TT. Tree F (run 022) puts port registers up to 49 ps after the mean on global-route
  parasitics, and its worst register clock pin sees 121 ps at SS there, on a leaf of the active
  set (`clknet_leaf_50_u_regs.active_clk`); the fanout limit took the bin stores' nets above the
  leaves from up to 235 ps to at most 149. Trees judged so far: clusters of 30 within 30 um (A),
  the builder's clusters (C), BUFx8 leaf buffers (E), fanout limits of 8 (F, kept), 10 and 12,
  clusters of 20 within 35 um and two levels of sink clustering under the limit (runs 019, 021
  and 022).
- Electrical: 38 pins over the slew limit at SS on run 015 (20 at TT, 18 at FF), the worst at FF
  on the overloaded clock net that the built tree no longer has.
- The timing ECO in `make final`: its repair ran on run 023's routed parasitics (757 changed
  cells; setup met and hold to its margin in its scope, as the repair saw them), but its route stopped with DRT-0206
  after the third iteration, three nets that had kept their wires left with a pin unreached.
  The global route before it routes only the nets without wires (36,031 um on the retry), so
  the nets that keep their wires keep their guides; a pin of an untouched net losing its access
  beside the new cells, as with DRT-1231, is the cause that fits: a retry that removed the wires
  of every net on those three nets' cells too routed clean (run 023). The stage still counts as
  beside a changed cell only the cells that abut it in its row. After that route setup read
  -41.7 ps on the extracted parasitics (-22.4 ps after the threshold-voltage pass), through a
  hold buffer that the ECO put on `rst_n`'s tree: its repairs time the nets that they make with
  no parasitics (EST-0027), and it repairs setup before hold only.
- Detailed routing peaks at about 48 GB whatever its thread count, on a 47 GB machine with swap,
  and its first iteration alone took 1 h 16 min at 8 threads (run 020); it is pinned at 12
  threads. A whole `make signoff` of the current flow, ECO included, has not yet run in one piece.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the implementation flow by stage, in `build/tmn`; `cts` is the tree and the hold repair at the `clk_cfg` registers one corner at a time, `route` is global route, the repair on its parasitics (slew, setup, hold to zero slack and then to the margin, setup again) and detailed route, `eco` is the timing ECO on the routed database (hold at the `clk_cfg` registers one corner at a time, then slew, setup and hold with both corners, the route of the changed nets and threshold-voltage swaps), and `final` adds fill, the final report and the GDS |
| `make views` | the hand-off views of the final database (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, pin order) in `build/tmn/views`, each read back by the tool that takes it, and the timing model held to the block's own timing |
| `make project-checks` | the project's own checks on the final netlist, database and GDS: scan shift, four-state reset, SLVT share, utilization, clock report at both corners, memory plan, withdrawn shape |
| `make pictures RUN=NNN` | the routed-layout picture and the run's IR map of the flow, from the flow's final images |
| `make signoff` | rebuilds the level from a clean checkout to GDS and runs the project's own checks, the views and the whole sign-off with `--record`. Its last run is run 013, on a clean clone of commit a2d804e at eleven threads (`make signoff NUM_CORES=11`), 5 h 38 min, verdict SIGNOFF OPEN |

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
