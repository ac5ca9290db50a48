Repair at global route
======================

Run 015 takes run 013's synthesis, floorplan and placement (the same frozen RTL, f9fdff7, and the
same flow up to placement) through the tree and routing with the flow of commit 9873ddd:

- the clock step splits leaf nets wider than 60 um (commit 623279a);
- after global routing, slew and setup are repaired on global-route parasitics
  (``flow/tmn/grt_repair.tcl``, here still a hook of the global-route step), with
  ``-skip_buffer_removal`` so that the hold step's buffers stay;
- after detailed routing, a threshold-voltage pass (``make vt``) mends what setup still misses
  without touching a wire.

The clock corrections on global-route parasitics (port registers off the mean behind a buffer of
their own, leaf nets with too much clock slew split) are not in it: in the hook their new nets
stopped the slew repair (EST-0104) after an incremental global route and after a whole one, the
incremental one having also stopped once in its detailed placement (signal 11 in
``grt::GlobalRouter::addDirtyNet``). The repair has since become a stage of its own
(``make route``), where the corrections run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result (SS setup with the functional constraints)
   * - tree and clock step (slow corner alone)
     - 4
     - 18 min 6 s
     - 99 of 302 port registers moved, 56 leaf nets split; WNS -31.4 ps, TNS -0.08 ns
       (placement parasitics; run 013: -30.5 ps)
   * - hold repair, global route and the repair on its parasitics (both corners)
     - 14
     - 37 min 34 s
     - hold 4,205 endpoints, 6,295 buffers (placement parasitics); no overflow, 1,363,508 um;
       on global-route parasitics before the repair setup -278.9 ps, TNS -33.9 ns, slew up to
       524 ps; the repair fixed 358 slew violations (618 buffers, 87 resized) and took setup to
       -27.3 ps, TNS -0.32 ns (768 resized, 589 of them to a faster flavour, 38 buffers, 4
       clones); the clock net into ``clkbuf_split_55`` (a copy from the tree step's split) shows
       373 ps of slew there, which no repair touches
   * - detailed route
     - 14
     - 1 h 40 min 48 s
     - 0 violations after five iterations (48,541, 6,992, 5,396, 113, 0); 1,101,596 um,
       1,697,956 vias; 47.8 GB at its peak, with swap
   * - threshold-voltage pass (routed parasitics, both corners)
     - 14
     - about 12 min
     - before the pass setup -43.43 ps, TNS -0.20 ns; one round of 74 swaps on the 15 paths below
       5 ps took it to -4.14 ps, TNS -0.008 ns; the next round found no cell on those paths with a
       faster flavour left. Hold -115.60 ps with both corners loaded, which includes the
       misread of the checks at clk_cfg registers. Slew up to 433 ps at ``_162015_/C`` (limit
       320)

Fill, the final report and the GDS ran next (``6_final.gds`` written). ``make project-checks``
passes on it: 8 chains shift, four-state, SLVT 12.2% of 158,534 cells, utilization, clock
report, memory plan, withdrawn shape; utilization 57.0% (36,266 um2). The clock report at SS: registers on ``clk_core`` from
382.2 to 571.7 ps, mean 429.1, skew 189.5 ps (run 013: 137.1); memories 61.6 ps before the
register mean; the 84 ``clk_cfg`` registers within 7.4 ps. At FF: skew 174.5 ps, memories
44.2 ps early.
The routed setup (-43.4 ps before the pass) is 16 ps worse than the global-route estimate after
the repair (-27.3 ps); on run 013 the routed figure was 18 ps better than the global-route one
(-255.0 against -273.5 ps).

Sign-off
--------

``signoff run signoff/tmn.toml --record -j 10`` on run 015's GDS, from a checkout of ebd08a5, in
1 h 57 min beside other jobs (the routing check ended last, 1 h 51 min after the start, while
the ECO of run 017 routed). Verdict SIGNOFF FAIL: 22 checks pass; routing, drc and lvs fail; slack, clocks and
electrical are open on their pending rows of run 013. ``runs/signoff.csv`` holds its figures
(``--record``). The rows of ``signoff/pending`` were then renewed with this run's figures.

- slack: setup at SS -4.1 ps (2 of 45,211 endpoints, ``u_lane0.u_hist.update_key[0]`` to a
  histogram bank's ``wmask_in``). Hold at FF -115.6 ps (802 endpoints), TT -101.9 (249), SS
  -80.8 (147); in the shift mode the same worst path, 851 endpoints at FF. The worst is
  ``u_regs.staged_coef[1418]`` to ``u_regs.win_cfg[1535]``: the capture clock passes
  ``clkbuf_split_46``, a copy from the tree step's leaf split, whose stage takes 169.7 ps at FF
  (the launch side's leaf stage: 33.1 ps), because its input net
  ``clknet_3_3__leaf_u_regs.active_clk`` drives 20 BUFx24 inputs, 120.9 fF, from one BUFx24
  (below). The hold step ahead of global routing works on placement parasitics, which do not
  show that delay.
- electrical: slew over 320 ps at 38 pins at SS (20 at TT, 18 at FF; run 013: 1,180 at SS),
  worst 433 ps at ``_162015_/C`` (SS) and 401 ps at ``clkbuf_split_55/A`` (FF).
- clocks: ``u_lane0.u_hist.update_valid`` 59.1 ps after the register mean at SS (3 of 307 port
  registers over 47 ps; 54.8 ps at TT, 51.9 at FF). Clock slew at TT up to 82.6 ps at 21 pins
  (worst ``u_lane0.u_hist.bank_active[2]`` on ``clknet_leaf_99_clk_regs``).
- routing: on a layout that the router left with 0 violations, 45,240 minimum-area violations
  on M2, 13,836 corner-spacing violations on M3, 3,419 on M4, 1,665 on M2 and a few dozen others.
- drc: 40,550 V1 enclosures by M2 under 5 nm, 4,130 M3 and 598 M2 corner-to-corner spacings
  under 20 nm, and others, in rules that stock blocks do not break.
- lvs: 100 wires, vias or pins of the database missing from the GDS, the first on M2 at
  (242.256, 41.085) um.
- pass: ir (1.30% on VDD, 1.19% on VSS), power (234.35 mW), grid, gatesim, equiv, mutants,
  coverage and the others.

The routing, drc and lvs failures come from the threshold-voltage pass, which extracted
parasitics in the session that then wrote the database. The extraction rewrites the wires of
the database it runs on: a DEF written from run 015's router output after
``extract_parasitics`` alone shows ``scan_en_net_0_185`` as paths joined across vias with
points of extension 0 (``( 242685 * 0 )``), where one written before it has the router's
separate segments; run 015's final database has the former, and the GDS has that wire ending
3 nm short of where sign-off reads the database's shape (at 242.256 um). So since f130455 the
routed parasitics are extracted in an OpenROAD session of their own from a written database
(``tmn_extract_spef`` in ``flow/tmn/routed.tcl``). Run 015's router output through the mended
pass gave the same result (74 swaps, -43.43 to -4.14 ps) and a database of the router's size
(247.7 MB against 337.1 MB), then fill, the final report and a new GDS. On that GDS,
``signoff run signoff/tmn.toml --only routing,drc,lvs -j 8`` (from a checkout of 41fcf9d) passed
every item of the three checks; each failed only on its pending row, under which nothing failed
any more, and the rows were removed. The DRC deck ran on 135 of the die's 672 windows; 150,679 markers
lay in 15 rules that stock blocks break too, which it does not judge. Timing, power and IR drop
are those of the whole run above: the mended pass made the same swaps on the same wires.

The same rewrite was the first suspect for the ECO's failed routes of runs 012 and 014, which
extracted in the session that then routed. Run 017, the ECO with the mended extraction, bears it
out: its route ended the first iteration with 11,404 violations instead of about two million
(``runs/017-eco-on-run-015.rst``).

Excerpts: ``015-excerpts/paths.txt`` (the worst path of each mode and corner, made by
``scripts/path_excerpts.py`` from the sign-off reports).

The clock net into ``clkbuf_split_55``
--------------------------------------

The 373 ps of slew at ``clkbuf_split_55/A`` (global-route parasitics, SS) come from the tree
step's leaf split. Each copy of a leaf buffer hangs on the leaf buffer's own input net, so the
active set's upper net ``clknet_3_3__leaf_u_regs.active_clk`` now drives nine copies beside its
ten leaf buffers and a dummy load, 19 BUFx24 inputs spread over about 80 x 28 um, from one
BUFx24. The split doubles the load of the net above each leaf it splits, and nothing splits or
buffers that net in turn. Not yet mended: a split of the upper nets whose load the leaf split
has raised, by the same procedure one level up, would be the next step.

Excerpts: ``015-excerpts/routing.txt`` (congestion summary, the repair's and the pass's own
summaries, the router's violations by iteration), taken from the stage logs. The flow's routed
picture is ``doc/images/routed.png`` and its IR map ``doc/images/ir_drop_flow_015.png``
(``make pictures RUN=015``); sign-off's own IR check has not been run on run 015.
