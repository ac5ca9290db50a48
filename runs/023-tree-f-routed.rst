Tree F routed, with hold repaired to zero first at global route
===============================================================

Run 023 takes run 022's tree F (run 013's placement, frozen RTL f9fdff7, the tree step with a
fanout limit of 8 and the hold stage at ``clk_cfg`` registers, commit a7e9176) from its global
route through the repair stage on global-route parasitics again, with the hold repair split in
two calls (commit ae3c883), and on into detailed routing, the timing ECO, fill and the final
report. The stages ran one by one from scratch scripts with the flow's own scripts and
settings, 8 threads for the repair stage and 12 for the rest.

Cause
-----

In run 022 the hold repair at global route stopped at its bound of 2,427 buffers with its worst
endpoint, ``scan_in[6]`` into its chain's first flop, at -99.3 ps throughout. The resizer's hold
repair goes over every endpoint within its margin once per pass, worst first, and at each visit
adds at most one buffer per driver on that endpoint's worst path. With a 10 ps margin 3,784
endpoints were in its list, so the whole bound went in the first pass: each miss got one buffer
and no second pass came. From about 2,030 buffers on the total slack did not move, which is what
buffers at endpoints between 0 and 10 ps give. The stage now repairs hold to zero slack first,
so that the misses get their later passes, and then to the margin, each call bounded at 2% of
the instances (``TMN_HOLD_BUFFER_PERCENT``).

Repair at global route
----------------------

Same input as run 022's seventh run of the stage (``5_1_grt_pre_repair.odb``), so the slew and
first setup repairs repeat it exactly (618 buffers in 312 nets, 91 cells resized; setup +0.156
ps with both corners loaded). Then:

.. list-table::
   :header-rows: 1

   * - step
     - endpoints in its list
     - buffers
     - result
   * - hold to 0 ps
     - 1,347
     - 2,092
     - worst +0.002 ps, converged
   * - hold to 10 ps
     - 3,383
     - 3,250
     - worst +10.001 ps, converged
   * - setup again
     - 143 (worst -114.3 ps, both corners)
     - 7 buffers, 62 cells resized
     - -31.4 ps with both corners, at ``u_regs.cfg_irq`` (a ``clk_cfg`` capture that OpenSTA
       reads pessimistic with both loaded)

Neither hold call reached its bound. The stage took 42 minutes at 8 threads.

Read afterwards on the same parasitics, one corner loaded at a time (scratch probes):

- setup at SS, the slow corner alone: -17.7 ps, 4 endpoints, TNS -63 ps, all on ``rst_n`` into
  synchronous-reset registers (``u_lane1.u_knot.channel_active[0]`` worst): the input budget
  of 380 ps from the register mean, a capture register clocked 64 ps before the mean, and
  ``rst_n``'s wire-repeater tree across the strip (two stages of 108 and 95 ps); two hold
  buffers on the trunk of that tree (34 ps) serve a near register's hold check (below);
- hold at FF, the fast corner alone, in the repair's scope (``clk_cfg`` checks left to the
  one-corner steps, ``scan_en`` released): one endpoint below zero, ``rst_n`` into a register
  at -0.8 ps (run 022's seventh run: 242, worst -86.3 ps at ``scan_in[6]``).

Setup at -17.7 ps is outside the 10 ps at which detailed routing is to start; the route was
started all the same, since the four endpoints are one port's input budget against its tree,
which the ECO after routing is there to mend, and everything else was met.

Detailed routing
----------------

The router (``do-5_2_route``, 12 threads) took 1 h 48 min 48 s and ended with no violation after
its eighth iteration: 61,943 violations after the first (25,055 of them end-of-line keep-outs
and 12,094 shorts, most on M2), 10,240 after the second, 7,893, 435, 57, 19, 19 and then 0.
1,101,543 um of wire and 1,753,561 vias (global route: 1,356,193 um). Its peak resident memory
was 48.9 GB with swap in use (19 to 20 GB of it); the first iteration alone took 29 minutes and
the second 36, while it swapped. The router's summary is excerpted in
``023-excerpts/routing.txt``.

Timing ECO
----------

The ECO stage (``flow/tmn/eco_cfg.tcl`` at the fast corner, then at the slow corner, then
``flow/tmn/eco.tcl`` with both; the first time its main step ran) on the router's output, with
the parasitics extracted from the routed wires in a session of their own:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - repair
   * - hold at ``clk_cfg`` registers, fast corner alone
     - worst hold -33.7 ps over every check; 9 endpoints within the 10 ps margin in the scope
     - 13 buffers; +10.0 ps in the scope
   * - the same, slow corner alone
     - setup -25.3 ps, TNS -101 ps (the register read decode into ``s_axil_rdata[1]``, a
       ``clk_cfg`` path of 1.85 ns); hold +19.6 ps
     - nothing to repair
   * - slew and capacitance, both corners (``scan_en`` released)
     - 42 slew violations (worst 328.9 ps at SS against 320)
     - 40 buffers
   * - setup, both corners
     - -25.3 ps, 15 endpoints, TNS -117 ps
     - 7 cells resized, 3 pin swaps; +0.09 ps
   * - hold outside the ``clk_cfg`` scope, both corners
     - 632 endpoints within the margin, worst -5.7 ps, TNS -86 ps
     - 697 buffers; +10.0 ps

So the routed layout took 757 changed cells (750 new buffers: 13, 40 and 697; 7 resized), where
run 017's ECO on run 015 took 4,938 hold buffers. The wires of the nets on the changed cells and
on the cells beside them were removed (7 nets in the first step; 1,949 in the main step, on 744
changed cells and 506 beside them), and with the new nets 2,715 nets were routed again, along a
global route of the whole design.

The ECO's route did not finish. Its first iteration ended with 6,887 violations, the second
with 526 and the third with 292, and then the router stopped the stage (``DRT-0206
checkConnectivity error``): three nets each had a pin that no wire reached (``net9053``,
``net4209`` and ``_087307_``, 125, 8 and 83 guides). All three kept their wires through the ECO
(none was on a changed cell or beside one in its row), and each has two pins: they drive the
inputs of two AND2x4 gates, ``_240764_`` (from a setup buffer and a hold buffer) and
``_240791_``, the gate before ``u_regs.cfg_irq`` on ``rst_n``'s tree, where the setup repair
had worked. The route ran about an hour at 12 threads, at 46 to 47 GB with up to 19 GB
of swap, as the main route did; nothing was written.

Two causes were weighed. (1) The router is given new guides that need not cover the wires of
nets that keep them; ``signoff help closing`` records that keeping wires while their guides
change stalled run 017. The retry's log shows otherwise: the global route on the routed
database routes only the nets without wires (36,031 um, every other net's wires standing as
blockages), and the router counted guides for the three nets, so nets that keep their wires
keep the guides that they had. (2) As with DRT-1231 in the same notes, a pin of an untouched
net lost its access beside the new cells, and removing that net's wires too mends it. The
ECO's own note on cells beside a changed cell counts only those that abut it in its row. A
retry from the repaired database, with the wires of every net on the five cells of those three
nets removed as well (11 nets, scratch script), tests (2).

The retry (``TMN_ECO_START=repaired``, the same script from the repaired database, 12 threads)
routed 2,726 nets: 6,902 violations after the first iteration, then 557, 324, 6, 4, 4 and 0
after the seventh, in 51 min 39 s, peak 47.8 GB. Removing the wires of the nets on the cells of
the three open nets mended the route, which supports cause (2): the ECO's set of cells beside a
changed cell, those that abut it in its row, is too narrow. The retry is a scratch step, not
yet the flow's; the stage's rule for the nets it unroutes is the change that follows from it.

After the retry's route, on parasitics extracted from its wires with both corners loaded (the
stage's report), setup was -41.7 ps and TNS -831 ps, and the threshold-voltage pass (73 swaps in
two rounds) took it to -22.4 ps, TNS -187 ps. The worst path runs from ``rst_n`` into
``u_axil.reg_wr``, a ``clk_cfg`` capture that OpenSTA reads pessimistic with both corners
loaded; the next, ``rst_n`` into ``u_lane1.u_knot.channel_active[0]`` on ``clk_core``, was
-40.3 ps at SS. Both pass a BUFx2 that the ECO's hold repair put on the trunk of ``rst_n``'s
tree (``hold9131``, 48 ps). The ECO's repairs ran with the routed parasitics read from SPEF, and
the nets that they made had none (``EST-0027 no estimated parasitics``), so neither the setup
repair (+0.09 ps) nor the hold repair's guard against setup loss saw that buffer's delay; and
the stage repairs setup before hold only, where the stage after global routing repairs it again
after hold. Worst hold with both corners loaded was -81.2 ps at FF into an AXI read-data
register, a ``clk_cfg`` capture, which that reading also misjudges; the one-corner steps had
left those checks at +10.0 ps at FF before the main step. Fill and the final report ran after
the stage and wrote the final database (``6_final.odb``, with its netlist and parasitics). The
GDS was not written: the scratch step's ``make finish`` found inputs newer than the synthesized
netlist and began synthesis again, and was stopped before anything past synthesis's first step
was overwritten.

Sign-off
--------

``signoff run --only slack,clocks,electrical`` (version 1.6d, 6 threads, its own extraction) on
the final database, with the flow of ae3c883: SIGNOFF PARTIAL, no other check run. Slack: 32 of 36 items passed, hold in the functional
mode at every corner among them. Setup at SS in the functional mode -23.0 ps, 7 of 45,211
endpoints, 103 ps in all (``rst_n`` into ``u_lane1.u_knot.channel_active[0]``); hold in the
shift mode -21.4 ps at SS (39 endpoints), -19.2 at TT (49) and -19.0 at FF (49), on AXI inputs
into their registers (``s_axil_wstrb[1]`` into ``u_axil.reg_wr_strb[1]``, ``s_axil_araddr[5]``
into ``u_axil.reg_rd_addr[5]``). Electrical: 11 of 13 items passed; one pin over the 320 ps
slew limit at SS in each mode (``u_axil.reg_wr_data[5]`` scan input, 321.1 ps). Against run
015's sign-off (setup -4.1 ps, hold -115.6 ps at FF over 802 endpoints, 38 pins over the slew
limit) the built tree and the repairs at global route leave functional hold met. Clocks: 9 of
13 items passed; port registers up to 53.7 ps after the mean at SS (``u_regs.overrun_flag``, 39
of 307 over 47 ps) and 50.2 ps at TT (17 over); clock slew at TT 133.7 ps at one of 21,435
pins (``u_regs.win_cfg[1246]``, on the active set), every other pin within 60 ps.


Later reading
-------------

Run 024 read the ECO's repaired database again (scratch probes) and found the reading of the
route's failure above wrong. No cell within 3 um of the three unreached pins had been added or
resized by the ECO, so cause (2), lost pin access beside a new cell, does not fit; and the wire
pieces that the router's report listed as unvisited lay 15 to 50 um from those pins, along the
nets' own routes. The router had laid parts of those nets again where they crossed its work in
later iterations and left them open, a fault of the router's connectivity on kept wires
(OpenROAD's issue "DRT fails with checkConnectivity break error" reports the same error in the
middle of an ECO flow). The retry routed clean because those nets had no wires left to break, not because their
neighbours' nets were unrouted. Which nets the router will break cannot be told ahead of a
route, so the ECO now routes in a session of its own and routes the whole design again if the
incremental route fails (run 024).

Run 025's reading of run 024's databases found that reading wrong in turn. Both nets that the
router named in runs 023 and 024 (``net9053`` and ``_087307_``) run into AND2x4 cells whose A
and B inputs the ECO's setup repair had swapped (RSZ-0043). The cells kept their masters and
places, so the ECO did not remove those nets' wires, and each wire still ended at the old pin,
the one that the router reported as not visited. The fault was the ECO's unrouting rule, which
looked at masters only; it now removes the wires of any net that moved between a kept cell's
pins (design review R27). The third net of this run's failure was not read again.

