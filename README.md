# LOBLOLLY-TMN

LOBLOLLY-TMN is the HDR tone-mapping block of a control-room video-wall processor,
one instance per 7680x4320 canvas. It takes two pixels per core cycle, linearizes
PQ, HLG and SDR sources, converts them to the wall's primaries, counts each window's
log-luminance histogram, and applies a per-window tone curve that the curve engine
rebuilds in every vertical blanking gap. It is implemented flat in ASAP7 at
1.06 GHz (943 ps) with 24 SRAM macros: the curve tables use sixteen 256x64 macros
in place of the withdrawn 256x128 shape, with no added latency.

![routed layout](doc/images/routed.png)

The picture is the routed layout of run 024 (the flow's own final image, `make pictures
RUN=024`; memories along the south and north edges, lane 0 west, lane 1 east); its routing
figures are excerpted in `runs/024-excerpts/routing.txt`.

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
Run 023 took tree F through that repair (5,342 hold buffers) and a detailed route with no
violation after eight iterations (1 h 49 min at 12 threads). Run 024 (commits 84a15f4 to
e11d9a4) ran the timing ECO on that routed layout in its seven steps
(`runs/024-eco-in-steps.rst`): 831 changed cells (13 hold buffers at the `clk_cfg` registers,
100 in the shift-mode step at the input ports, 718 in the main repair), setup +1.2 ps and hold to zero or
better in every step's scope before its route. Its route of the 2,835 changed nets stopped at
the fourth iteration with the router's DRT-0206 on two nets that kept their wires, two of the three
that broke run 023's ECO route, and the step's fallback routed the whole design again.
The threshold-voltage pass then took setup to +5.2 ps with both corners loaded. Sign-off's slack
and electrical checks on run 024's final database (`signoff run --only
slack,clocks,electrical`, SIGNOFF PARTIAL, not a recorded run, excerpted in
`runs/024-excerpts/signoff.txt`; the GDS was written, the routing,
DRC and LVS checks were not run): setup met in both modes at every corner (+5.2 ps at SS in the
functional mode; run 023: -23.0 ps at 7 endpoints on `rst_n`, run 015: -4.1 ps), functional
hold met at SS (+9.0 ps), and the shift mode's AXI-input misses of run 023 gone; but the full
route laid every net anew after the repairs had been judged on the old wires, and hold now
misses at TT (-12.3 ps, 19 endpoints) and FF (-27.3 ps, 105 endpoints; 130 in the shift mode),
all on short scan hops inside the lanes (`u_lane0.u_hist.bank_select[1]` into
`bank_select[5]`'s scan input), and 146 pins are over the 320 ps slew limit at SS (worst
466 ps at `_156771_/A`; run 023: one pin). Clocks: port registers up to 84.7 ps after the
mean at SS (`u_regs.overrun_flag`, 11 of 307 over 47 ps; run 023: 53.7 ps, 39 over) and clock
slew at TT up to 100.8 ps at 14 of 21,435 pins (`u_regs.win_cfg[1246]`; run 023: one pin at
133.7 ps), on the clock wires that the full route laid again. A second round of the ECO's repairs on the new
wires, with an incremental route, is what these need; it was not run.
Figures below name the run and commit that produced them (runs are recorded in `runs/`).

| target | limit | measured | source |
|---|---|---|---|
| pixel latency, fixed | at most 32 cycles, same for every pair | 32, spread 0 | bench, all runs, commit f9fdff7 |
| throughput | 2 pixels a cycle, 1.99 Gpixel/s | 2.0 pixels a cycle, 2.12 Gpixel/s at 943 ps | bench `workload` and `bins`, commit f9fdff7 |
| curve rewrite after `eof` | within the 8,192-cycle gap (plan: 7,000) | 4,391 cycles to the done interrupt | bench, commit f9fdff7 |
| memory initialization after reset | 600 cycles | 264 (specified), first STATUS read that sees it at 267 | bench `init`, commit f9fdff7 |
| no 256x128 memory | none in netlist or GDS | none in the synthesized and final netlists and the GDS | `scripts/check_withdrawn.py` (`make project-checks`), run 024 (run 013 the same) |
| core clock, setup at SS with OCV, placed | WNS at least -47 ps (5% of 943 ps) | -26.0 ps, TNS -0.03 ns, after placement repair with ideal clocks | run 013 |
| core clock, setup at SS after the tree | 943 ps | -30.5 ps, TNS -0.07 ns, placement parasitics | run 013 |
| core clock, setup at SS, signed off | 943 ps | met: +5.2 ps, in both modes at every corner (run 023: -23.0 ps at 7 endpoints on `rst_n`; run 015: -4.1 ps) | sign-off `slack` alone (`--only`, not recorded), run 024 |
| hold | 8 ps uncertainty | open: met at SS (+9.0 ps); -12.3 ps at TT (19 endpoints) and -27.3 ps at FF (105; 130 in the shift mode), on short scan hops inside the lanes, after the ECO's fallback routed the whole design again (run 023: functional hold met, shift mode about -20 ps on AXI inputs; run 015: -115.6 ps at FF) | sign-off `slack` alone (`--only`, not recorded), run 024 |
| configuration clock | 1,887 ps | 1,886 ps, generated from the core clock | `constraints/tmn_func.sdc` |
| outline at 52%, 3.5:1 (locked) | goal `die_area_um2` at most 66,289 um2, fixed at RTL freeze | 33,092 um2 synthesized (19,609 um2 standard cells, 13,483 um2 memories): core 475.200 x 133.92 um (3.55:1), die 479.52 x 138.24 um = 66,288.8 um2 | run 011, `make core-size`; the goal joined the limits after run 015, so sign-off's `goals` check has not yet judged it |
| utilization | 52% at the start | 57.4% after routing (the halves differ by 5.1 points; run 015: 57.0%) | `scripts/utilization.tcl`, run 024 |
| SLVT share | at most 35% of cells | 11.8% of 159,051 cells after routing (run 015: 12.2%) | `scripts/slvt_share.tcl`, run 024 |
| routing | no overflow, no violation | run 013: no overflow, 0 router violations, sign-off `routing` passes. Run 015: no overflow (1,363,508 um), 0 router violations after five iterations (1,101,596 um), but sign-off `routing` fails (45,240 minimum-area violations on M2 and others) on the wires rewritten by its threshold-voltage pass's extraction; through the mended pass (f130455) it passes | router logs and sign-off `routing`, runs 013 and 015 |
| static IR drop | 2% per rail | 1.30% on VDD and 1.19% on VSS at the worst pin (run 013: 1.30% and 1.32%; run 011: 4.18% and 3.17%) | sign-off `ir`, run 015 |
| power | | 234.35 mW at TT on the bench workload, with the memories' stated power (run 013: 233.7) | sign-off `power`, run 015 |
| cells | about 50,000 planned, 1.5 times that at most by sign-off's count | 153,979 synthesized; sign-off `size` passes | run 013 (the same as run 011) |
| scan shift through every chain | 8 chains | 8 chains of 2,679 or 2,680 flops shift 64 bits without error | `scripts/scan_shift_sim.sh`, run 013, 015 and 024 final netlists |
| no unknown control output after reset | four-state simulation | none unknown in 800 cycles after reset | `scripts/four_state_sim.sh`, run 013, 015 and 024 final netlists |
| clock tree | sign-off `clocks`: port registers within 5% of the mean, clock slew at most 60 ps at TT | open: run 024 (sign-off `clocks` alone, not recorded): `u_regs.overrun_flag` 84.7 ps after the register mean at SS (11 of 307 port registers over 47 ps; 78.0 at TT, 72.9 at FF), clock slew at TT up to 100.8 ps at 14 pins (`u_regs.win_cfg[1246]`); routed tree F of run 024 (`scripts/clock_report.tcl`): register skew 130.4 ps at SS (390 to 521 ps) and 110.0 ps at FF, memories 51.9 ps before the register mean at SS. Run 015: `u_lane0.u_hist.update_valid` 59.1 ps after the register mean at SS (3 of 307 port registers over 47 ps); clock slew up to 82.6 ps at TT at 21 pins (run 013: 105 ps at 57 pins, 18 port registers over); insertion 429 ps mean at SS (275 at FF), register skew 189.5 ps at SS (run 013: 137.1); memories 62 ps before the register mean at SS, 44 at FF. The built tree of run 019 (commit 1440504, run 013's placement, global-route parasitics): register skew 120 ps at SS (413 to 533 ps) and 106 ps at FF, every port register within 40 ps of the mean, clock slew up to 75 ps at SS at register pins. Tree F of run 022 (commit a7e9176, the same placement and parasitics): register skew 96 ps at SS (432 to 528 ps) and 83 ps at FF, port registers up to 49 ps after the mean, clock slew up to 121 ps at SS at a register pin, 143 clock pins over 55 ps against 340 for the tree without the fanout limit | sign-off `clocks`, `scripts/clock_report.tcl`, runs 024 and 015, runs 019 and 022 |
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
(doc/memory_plan.rst) is generated from run 024's final netlist and DEF.

CI aims at 20 minutes. Clean clones with an empty HOME, step times in min:s:

| step | 91da8bf | c5861bc | 1440504 | a7e9176 | ad4f1ab | ae3c883 | 84a15f4 | 61e31d6 |
|---|---|---|---|---|---|---|---|---|
| function half (tables, model, bench, coverage, mutants), beside the flow half | 7:54 | 8:58 | 8:17 | 8:24 | 6:25 | 5:21 | 4:40 | 3:12 |
| synthesis (ABC alone, one thread, about 10:00) | 14:39 | 14:50 | 13:52 | 13:55 | 9:06 | 7:26 | 6:43 | 4:50 |
| floorplan to global placement, with the scan stitch | 22:15 | 20:44 | 11:03 | 11:37 | 7:45 | 6:06 | 6:11 | 4:24 |
| floorplan check, `signoff run --early`, memory plan | 5:24 | 4:46 | 5:36 | 5:02 | 3:34 | 3:04 | 3:14 | 1:47 |
| whole run | 43:49 | 41:33 | 30:35 | 30:34 | 20:26 | 16:36 | 16:09 | 11:03 |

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
heavier runs CI took 20 to 44 minutes.

What is open, with the cause found so far (every open item of the last sign-off is in
`signoff/pending` with its figure; details in the run records):

- Hold: -27.3 ps at FF (105 endpoints) and -12.3 ps at TT (19) on run 024, on short scan hops
  inside the lanes, met at SS. The ECO's repairs had met hold in every scope on the wires before
  its route (831 changed cells), but the route's fallback laid every net anew. Earlier: run 023
  met functional hold at every corner with the same repairs at global route (5,342 hold buffers
  there, 3,250 of them for the 10 ps margin); run 015 missed by 115.6 ps at FF behind a
  leaf-split clock net. The port hold budgets (minimum input delay 0 from the register mean,
  with the 5% derates on both clocks, which no common path credits) stand as specified.
- Setup is met on run 024 (+5.2 ps at SS, sign-off alone). `rst_n`'s input path limits it (a
  380 ps budget across the 475 um strip); the ECO's hold repair now leaves the input ports'
  repeater trunks alone, since a hold buffer there delays every register of the port. 184
  chains of six or more repeaters stood on timed paths of run 015 (`scripts/repeater_chains.tcl`),
  20 of them on the write-mask nets, which now get buffer trees (`flow/tmn/mask_tree.tcl`).
- Clocks: on run 024 port registers up to 84.7 ps after the mean at SS (11 over 47 ps) and
  clock slew up to 100.8 ps at TT at 14 pins, after the ECO's fallback routed the clock nets
  again (run 023, the same tree: 53.7 ps, 39 over, and one pin at 133.7 ps). On run 015 three
  port registers were over 47 ps from the mean and the clock slew was 82.6 ps at TT. Tree F (run 022) puts port registers up to 49 ps after the mean on global-route
  parasitics, and its worst register clock pin sees 121 ps at SS there, on a leaf of the active
  set (`clknet_leaf_50_u_regs.active_clk`); the fanout limit took the bin stores' nets above the
  leaves from up to 235 ps to at most 149. Trees judged so far: clusters of 30 within 30 um (A),
  the builder's clusters (C), BUFx8 leaf buffers (E), fanout limits of 8 (F, kept), 10 and 12,
  clusters of 20 within 35 um and two levels of sink clustering under the limit (runs 019, 021
  and 022).
- Electrical: 146 pins over the slew limit at SS on run 024 (worst 466 ps), on the wires of
  the fallback route, which the ECO's slew repair did not see (run 023: one pin at 321.1 ps).
- The timing ECO in `make final` (seven steps since 84a15f4): its repairs now time the nets
  that they make on placement estimates beside the routed SPEF (run 023's timed them with no
  parasitics, EST-0027, and put a hold buffer on `rst_n`'s trunk unseen), repair setup again
  after hold, leave the input ports' repeater trunks out of the hold repair, and repair
  shift-mode hold from the input ports. Its incremental route fails on two nets of run 023's
  detailed route that keep their wires (`net9053`, `_087307_`, DRT-0206 after the fourth
  iteration in run 024, as after the third in run 023): the router breaks the same kept wires
  each time, 15 to 50 um from any changed cell, so the cause is not the unrouting rule (run
  023's record, Later reading). The stage then routes the whole design again (about two hours
  at 12 threads); a retry with the named nets' wires removed first is not yet in the flow.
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the implementation flow by stage, in `build/tmn`; `cts` is the tree and the hold repair at the `clk_cfg` registers one corner at a time, `route` is global route, the repair on its parasitics (slew, setup, hold to zero slack and then to the margin, setup again) and detailed route, `eco` is the timing ECO on the routed database in eight steps (nets that bear an instance's name renamed; port registers off the register mean and clock pins with slow edges hung on another net of their branch of the tree; hold at the `clk_cfg` registers one corner at a time; hold from the input ports in the shift mode; slew, setup, hold and setup again with both corners; the route of the changed nets, or of the whole design if that route fails; threshold-voltage swaps), with every step after the first run a second time when the route had to lay the whole design again, and `final` adds fill, the final report and the GDS |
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
