# LOBLOLLY-TMN

LOBLOLLY-TMN is the HDR tone-mapping block of a control-room video-wall processor,
one instance per 7680x4320 canvas. It takes two pixels per core cycle, linearizes
PQ, HLG and SDR sources, converts them to the wall's primaries, counts each window's
log-luminance histogram, and applies a per-window tone curve that the curve engine
rebuilds in every vertical blanking gap. It is implemented flat in ASAP7 at
1.06 GHz (943 ps) with 24 SRAM macros: the curve tables use sixteen 256x64 macros
in place of the withdrawn 256x128 shape, with no added latency.

![routed layout](doc/images/routed.png)

The picture is the routed layout of run 026 (the flow's own final image, `make pictures
RUN=026`; memories along the south and north edges, lane 0 west, lane 1 east); its routing
figures are excerpted in `runs/026-excerpts/routing.txt`.

**Status: not signed off.** The block does not yet sign off on the reduced memory list: the
curve tables sit in sixteen 256x64 banks in place of the withdrawn 256x128 with the pixel
latency unchanged at 32 cycles, and every sign-off check passes but one hold check and the
clock's port-register window (below). No release has been made. The RTL is frozen at commit
f9fdff7.

The last whole sign-off is run 026 (`runs/026-make-signoff-current-flow.rst`): `make signoff
NUM_CORES=12` on a clean clone at commit 61e31d6, every stage from synthesis through the
timing ECO, fill, the GDS, the project checks, the views and `signoff run --record`, in one
invocation of 4 h 20 min. Its verdict, excerpted in `runs/026-excerpts/signoff.txt`:

- SIGNOFF FAIL, with 24 groups passed, among them routing, DRC, LVS, IR drop, power,
  equivalence, gate-level simulation and the goals (the outline at its 66,289 um2 goal).
- Setup met in both modes at every corner (+4.7 ps at SS, `rst_n` into `u_engine.t[8]`).
- Hold met at SS and TT, and 0.65 ps short at FF at one endpoint (two in the shift mode): the
  scan hop into `u_regs.win_cfg[1246]`, a register that the ECO's clock step had moved to
  another net.
- Electrical met (worst slew 309.4 ps at SS against 320); the group fails only because its
  pending row now stands over nothing, and the row is gone.
- Clocks: clock slew met (50.2 ps at TT against 60); 6 of 307 port registers more than
  47.15 ps from the register mean, worst the first register of scan chain 1 at 61.7 ps after
  it at SS.

Both misses come from the ECO's clock step (the cause is in run 026's record, What it decided).
Commit 2f611c0 counts the scan chains' ends as port registers, judges a moved register's new
net by its latest pin, and adds a check of the ECO's routed result at each corner alone that
runs the ECO's steps again when anything misses. Run 027 is that ECO on run 026's routed
layout, in `make signoff` on a clean clone of 2f611c0.

Figures below name the run and commit that produced them (runs are recorded in `runs/`).

| target | limit | measured | source |
|---|---|---|---|
| pixel latency, fixed | at most 32 cycles, same for every pair | 32, spread 0 | bench, all runs, commit f9fdff7; sign-off `goals`, run 026 |
| throughput | 2 pixels a cycle, 1.99 Gpixel/s | 2.0 pixels a cycle, 2.12 Gpixel/s at 943 ps | bench `workload` and `bins`, commit f9fdff7; sign-off `goals`, run 026 |
| curve rewrite after `eof` | within the 8,192-cycle gap (plan: 7,000) | 4,391 cycles to the done interrupt | bench, commit f9fdff7 |
| memory initialization after reset | 600 cycles | 264 (specified), first STATUS read that sees it at 267 | bench `init`, commit f9fdff7 |
| no 256x128 memory | none in netlist or GDS | none in the synthesized and final netlists and the GDS | `scripts/check_withdrawn.py` (`make project-checks`), run 026 |
| core clock, setup at SS, signed off | 943 ps | met: +4.7 ps, in both modes at every corner (run 024: +5.2 ps; run 015: -4.1 ps) | sign-off `slack`, run 026 |
| hold | 8 ps uncertainty | open: met at SS (+21.0 ps) and TT (+8.9 ps); -0.65 ps at FF at one endpoint (2 in the shift mode), `u_regs.win_cfg[1244]` into `u_regs.win_cfg[1246]/SI` (run 024: -27.3 ps at 105 endpoints; run 015: -115.6 ps) | sign-off `slack`, run 026 |
| slew, capacitance, fanout | 320 ps, the Liberty's capacitance | met in both modes at every corner, worst slew 309.4 ps at SS (run 024: 146 pins over) | sign-off `electrical`, run 026 |
| configuration clock | 1,887 ps | 1,886 ps, generated from the core clock | `constraints/tmn_func.sdc` |
| outline at 52%, 3.5:1 (locked) | goal `die_area_um2` at most 66,289 um2, fixed at RTL freeze | die 479.52 x 138.24 um = 66,288.8 um2, core 475.200 x 133.92 um (3.55:1), from 33,092 um2 synthesized | sign-off `goals`, run 026; `make core-size`, run 011 |
| utilization | 52% at the start | 57.5% after routing (the halves differ by 5.3 points) | `scripts/utilization.tcl`, run 026 |
| SLVT share | at most 35% of cells | 11.7% of 159,969 logic cells after routing | `scripts/slvt_share.tcl`, run 026 |
| routing | no overflow, no violation | no overflow at global route (1,359,514 um); 0 violations after the detailed route's seventh iteration (1,104,539 um, 1,733,936 vias) and after the ECO route's sixth; sign-off `routing` passes | router logs and sign-off `routing`, run 026 |
| static IR drop | 2% per rail | 1.30% on VDD and 1.25% on VSS at the worst pin | sign-off `ir`, run 026 |
| power | | 239.6 mW at TT on the bench workload, with the memories' stated power | sign-off `power`, run 026 |
| cells | about 50,000 planned, 1.5 times that at most by sign-off's count | 153,979 synthesized; about 135,600 by sign-off's count (buffers and ties aside); sign-off `size` passes | run 026 |
| scan shift through every chain | 8 chains | 8 chains of 2,679 or 2,680 flops shift 64 bits without error | `scripts/scan_shift_sim.sh`, run 026 |
| no unknown control output after reset | four-state simulation | none unknown in 800 cycles after reset | `scripts/four_state_sim.sh`, run 026 |
| clock tree | sign-off `clocks`: port registers within 5% of the mean, clock slew at most 60 ps at TT | open: 6 of 307 port registers over, worst `u_lane1.g_transport_in.u_transport_in.data_out[23]` (first of scan chain 1) 61.7 ps after the mean at SS, `u_regs.frames[9]` 55.8, four input registers 51.3 to 51.7; clock slew met, 50.2 ps at TT. Routed tree (`scripts/clock_report.tcl`): registers 394.5 to 501.2 ps at SS (skew 106.7 ps, mean 435.6 with the derates), 97.9 ps of skew at FF, memories 53.5 ps before the register mean at SS (run 024: 84.7 ps with 11 over, and 14 pins over 60 ps of slew; run 015: 59.1 ps, skew 189.5 ps) | sign-off `clocks`, `scripts/clock_report.tcl`, run 026 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage and mutants pass | sign-off `coverage`, `mutants`, run 026 |
| DRC, LVS | clean | both pass (LVS traces the metal and vias to the cells' pins, the kit having no LVS deck; the DRC deck ran on 135 of the die's 672 windows, drawn by the tool, and 154,255 markers in 15 rules that stock blocks break too are not judged) | sign-off `drc`, `lvs`, run 026 |
| hand-off views | every view read back; the Liberty models within the stated tolerance of the block's own timing | all read back; models within 3.98 ps over 60 figures a corner | `make views`, run 026 |

What is closed: the function (specification, model, RTL, bench passing all ten runs
with coverage and mutants), the RTL freeze and the locked outline at its goal, the floorplan with
its checks, the power grid (static IR drop under 2% on both rails), scan swap, stitch and shift
on the final netlist, global routing with no overflow and detailed routing with no router
violation, the ECO's incremental route (0 violations, no fallback), the GDS, sign-off's
routing, DRC, LVS, electrical, power and goals checks, the project's own checks, the hand-off
views (`make views`, read back by the tools that take them, doc/integration.rst, Hand-off), and
`make signoff` from a clean checkout in one piece (run 026). The memory plan
(doc/memory_plan.rst) is generated from run 026's final netlist and DEF.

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

- Hold: one check 0.65 ps short at FF on run 026, a scan hop into a register that the ECO's
  clock step had hung on another clock net. The hold repair timed that net on its placement
  estimate, and the route then delivered the clock there 17 ps later (448.4 against 465.5 ps at
  SS). The ECO now checks its routed result at each corner alone and runs its steps again on a
  miss (2f611c0, run 027). The ECO's hold repairs still take 866 buffers, against the tens to
  a few hundred that a routed-database ECO should need; the repair after global routing reaches
  its bound of 2% of the instances (6,098 buffers), and `rst_n`'s repeater trunk is held out of
  hold repair in the ECO only, not after global routing.
- Clocks: 6 of 307 port registers beyond 47.15 ps of the register mean on run 026. The ECO's
  clock step did not count the scan chains' ends as port registers (the first register of chain
  1 was 61.7 ps after the mean), found no net within 40 um for three input registers, and
  judged two moves by the nearest pin of a net whose other pins were 30 ps later. Since
  2f611c0 it counts the chains' ends, judges a new net by its latest pin, moves a port register
  15 ps inside the limit and looks up to 60 um for one (run 027). The tree itself (tree F,
  built to the limits with no correction after it) puts the input registers 50 to 66 ps after
  the mean on the routed wires; the tree builder's own port-register set does not count the
  scan chains' ends either.
- Setup is met with 4.7 ps to spare at SS; `rst_n`'s input path limits it (a 380 ps budget
  across the 475 um strip).
- Detailed routing peaks at about 48 GB whatever its thread count (run 026: 48.97 GB at 12
  threads, the ECO's incremental route 47.66 GB), on a 47 GB machine with 64 GB of swap added
  by hand; nothing large runs beside it.
- No release: release 1.0 waits for SIGNOFF PASS.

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
| `make signoff` | rebuilds the level from a clean checkout to GDS and runs the project's own checks, the views and the whole sign-off with `--record`. Its last complete run is run 026, on a clean clone of commit 61e31d6 at twelve threads (`make signoff NUM_CORES=12`), 4 h 20 min, verdict SIGNOFF FAIL (one hold check at FF, six port registers, and a pending row that stood over nothing) |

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
