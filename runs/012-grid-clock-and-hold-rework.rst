Grid, clock and hold rework
===========================

Run 012 (``build/tmn12``) takes the frozen RTL (commit f9fdff7) through the reworked power
grid, clock step and hold repair to a routed database. It starts from run 011's synthesis,
floorplan, scan swap and taps, and runs the flow's steps one by one from the power grid on,
with the flow's own make targets (``do-`` steps of ORFS with the project's settings, as
``flow/flow.mk`` calls them). The RTL, the synthesis settings and ``flow/tmn/floorplan.tcl``
and ``scan.tcl`` are those of run 011; one input of those steps is not: the floorplan step
reads the path exceptions after the scan swap, and run 011's floorplan step ran before commit
ede1fae added the multicycles of the register writes into the staged set. This run's stage
constraints therefore carry the reads' multicycles only, which makes the flow stricter than
sign-off on the writes; the ECO reads the path file again. Placement ran at eight threads, the tree
and global route at eight, detailed routing at twelve.

It adds to run 011:

- the grid with M7 straps every 5.4 um and M8 and M9 every 10.8 um (commit 310a317; derivation
  in ``doc/floorplan.rst``, Power grid);
- the tree step with the slow corner alone, slew repair with ``scan_en`` released, memory clock
  buffers, port registers moved towards the register mean, and leaf clusters of 30 sinks within
  30 um (commit 4390687);
- hold repaired ahead of global routing with both corners loaded, the checks at ``clk_cfg``
  registers left out (commit 04d529d).

Two findings made the rework:

- With both corners loaded, OpenSTA gives the generated ``clk_cfg`` the slow corner's latency
  up to its gate at the fast corner as well. On run 011's tree a ``clk_cfg`` register's clock
  came at 432 ps at FF with both corners loaded and at 287 ps with the fast corner alone. Run
  011's hold repair therefore put buffers on the register read paths into ``clk_cfg``
  registers; sign-off, one corner at a time, saw no hold miss there and a 390 ps setup miss.
- ``scan_en`` is held at 0 by case analysis in the functional mode, so no repair touched its
  buffer tree (1.0 ns of slew at sign-off) and the shift paths got no hold repair. Released
  for setup as well, its 380 ps input budget binds at every SE pin (-472 ps at FF on run 011's
  tree), so it is released for the slew and hold repairs only.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (SS setup with the functional constraints)
   * - power grid
     - 27 s
     - M1 to M9 as in ``flow/tmn/pdn.tcl``
   * - global placement with the stitch and checks
     - 14 min 14 s
     - every placement check passes; 8 chains of 2,679 or 2,680 flops, ``scan_en`` through
       3 buffer levels
   * - repair, detailed placement and placement repair
     - 8 min 6 s and 10 min 3 s
     - WNS -280 ps before the placement repair, -16.7 ps after, TNS -0.02 ns (ideal clocks);
       35,142 um2, 55%
   * - tree, clock step, slew and setup repair (slow corner alone)
     - 11 min 39 s
     - gates moved in two passes; 24 memory clock buffers, the memories' clock pins at 302
       to 465 ps against a target of 378 ps and a register mean of 428 ps; 115 of 302 port
       registers moved; slew repair 39 buffers on 14 nets (the ``scan_en`` tree among them);
       setup WNS -32.8 ps, TNS -0.36 ns (placement parasitics, clock wires on M5)
   * - hold repair and global route (both corners)
     - 29 min 59 s
     - hold: 5,315 endpoints, worst -110 ps before, 6,862 buffers, +10 ps after within the
       repair's scope; global route with no overflow, 1,358,674 um; 36,064 um2, 57%

The first global route of this run repaired hold with the fast corner alone. Its repair took
the platform's HB delay cells, since the global route step sets its list of cells not to use
only after the hook, and at SS with global-route parasitics setup read WNS -410 ps and TNS
-86 ns, on paths through four HB4xp67 cells of about 110 ps each. Its detailed route was
stopped after four minutes, and the stage was run again with both corners.

At global route, with both corners and global-route parasitics (a session of its own on
``5_1_grt.odb`` with the path file read again), setup reads WNS -239 ps and TNS -29.9 ns and
hold -27 ps. The worst setup paths start at ``rst_n``, whose input budget refers to
``u_regs.win_cfg[281]``, a register of the active set chosen at the tree step as the one at the
mean arrival; with global-route parasitics its clock comes at 543 ps, about 100 ps after the
mean. The ECO reads the SDC again on the routed parasitics, which picks the register again.

The hold exclusion was lifted with ``unset_path_exceptions``, which also took out the hold
multicycle of the staged set's reads: the stage SDC after global routing has only the setup
multicycle. Since commit 4b05e35 the hold step and the ECO read the path file again after it.

Detailed route and ECO
----------------------

Detailed routing (twelve threads) ended with no violation after seven iterations (48,517 after
the first, 7,111 after the second) in 1 h 45 min of routing and 1 h 56 min for the step,
47.8 GB at its peak, which the 47 GB machine held with 19 GB of swap: 1,099,980 um of wire,
1,687,024 vias, no antenna violation (``runs/012-excerpts/routing.txt``).

The ECO (``make eco``, commit 7bd1dda's ``flow/tmn/eco.tcl``) read the routed database with
both corners and the functional SDC read again on the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before repair (SS setup, both corners' hold)
     - setup WNS -230.6 ps, TNS -16.5 ns; hold -123.6 ps, the checks at ``clk_cfg``
       registers included; worst slew 716 ps against 320 at ``_168124_/A1``; one pin over
       its capacitance
   * - slew and capacitance repair (``scan_en`` released)
     - 402 slew and 1 capacitance violations; 439 buffers on 402 nets, 99 cells resized;
       setup WNS -55.0 ps after it
   * - setup repair (every failing endpoint, up to 1,000 iterations)
     - WNS -10.0 ps, 155 cells resized, 3 cloned, 15 pin swaps; 5 endpoints left failing
   * - hold repair (checks at ``clk_cfg`` registers left out)
     - 2,704 endpoints; 3,956 buffers; +10 ps after within its scope
   * - legalization and incremental route
     - 4,600 cells added or resized, 8,911 nets routed again
   * - incremental detailed route
     - stopped: 30% into its first iteration it reported 1,966,525 violations (the routed
       database before the ECO had none), and the count had not moved at 40%, 21 minutes in

The router read 1,508,408 guides, about as many as the first detailed route (1,442,491), so it
laid out every net again, not only the 8,911 whose wires the ECO had removed; the violations
are likely between the new wires and the ones still in place, but that was not examined. The
ECO's results are therefore not in this run's layout: fill, the final report and the GDS were
made from the router's own database (``5_2_route_pre_eco.odb``), and the sign-off run below is
on that layout. The ECO's figures above show what the repair reaches on the routed
parasitics; the next ECO must route the changed nets without laying out the others again.


A second ECO (commit d743306's ``flow/tmn/eco.tcl``, four threads, variant ``eco2`` of this
run's folder, beside run 013) took the same repair on the same start, with a 10% slew and
capacitance margin in its ``repair_design``: 540 slew and 3 capacitance violations; setup
WNS -202.9 ps before the setup repair and -10.0 ps after it (5 endpoints left); 2,706 hold
endpoints and 3,959 buffers, +10 ps within the hold repair's scope; 4,852 cells added or
resized, 9,335 nets unrouted. Then:

- the whole-design global route replaced the incremental one, which in a first attempt of
  this ECO was still maze-routing after 40 minutes and was stopped. It routed only the nets
  without wires (139,624 um, no overflow; it does not count the other nets' wires as demand);
- the 154,251 nets that keep their wires lost their guides; the detailed router read 110,693
  guides (1,508,408 in the first ECO), assigned 80,034 track wires (1,164,624), and was at
  10% of its first iteration with no violation after 12 minutes;
- at that point it held 38 GB of memory, and run 013's detailed route was starting on the same
  47 GB machine, so the ECO was stopped. Its repaired database is kept as
  ``5_2_eco_repaired.odb``, from which the stage restarts (``TMN_ECO_START=repaired``).

Pin access for every instance took 25 minutes at four threads, and the first iteration visits
the whole die even though it routes only the unrouted nets, so the ECO's route costs about as
much time and memory as a first detailed route, not a fraction of it.

Final step and project checks
-----------------------------

Fill, the final report and the GDS (``do-5_3_fillcell`` to ``do-gds``, commit 094fa15) took
18 min. ``make project-checks`` passes on the final netlist, database and GDS
(``runs/012-excerpts/project-checks.txt``): all 8 chains shift 64 bits; no control output is
unknown in 800 cycles after reset; SLVT is 11.9% of 157,547 cells; utilization after routing
is 56.7% (west half 58.9%, east 54.4%, histogram band 51.2%); every clock pin is reached; 24
memories; no 256x128 memory in either netlist or the GDS. The clock report gives a register
mean of 427.6 ps at SS (273.0 at FF) and a register skew of 125.9 ps (100.3), with the
memories 53.9 ps before the register mean on average at SS and 37.0 ps at FF (run 011: 16 ps
after it at FF).

The flow's own IR analysis in the final report (0.61 W with its default activity and no
memory power) reads 15.6% on VDD and 17.4% on VSS, against 21.7% and 20.3% for run 011; its
map is ``doc/images/ir_drop_flow_012.png``. Sign-off's ``ir`` check, below, is the judge.

Sign-off
--------

``signoff run signoff/tmn.toml --record -j 11`` at commit 094fa15, on this run's GDS, both
modes. Figures from its report:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ir
     - VDD 1.31%, VSS 1.19% at the worst pin, 0.06% and 0.07% on average, at 234 mW (TT);
       passes. The check failed only on the pending row of run 011, which is removed.
   * - slack
     - setup at SS -230.6 ps, 351 endpoints, TNS -14.23 ns, worst
       ``u_axil.reg_rd_addr[9]`` to ``s_axil_rdata[8]``; hold -21.4 ps at SS (39 endpoints),
       -40.8 at TT (244), -55.0 at FF (773), worst ``u_regs.staged_tau`` to ``win_cfg``;
       shift mode hold -34.7 / -40.8 / -55.0 ps (the SS worst at ``s_axil_wdata[3]``)
   * - electrical
     - slew over 320 ps at 2,291 pins at SS (600 TT, 355 FF), worst 716 ps at
       ``_168124_/A1``, on a BUFx2 of fanout 10; 2 pins over their capacitance
   * - clocks
     - port registers within 47 ps of the mean at every corner (run 011: one at 60 ps);
       clock slew at TT 106 ps at ``u_regs.win_cfg[458]``, 60 pins over 60 ps, all on
       ``clknet_leaf_31_u_regs.active_clk``, 30 sinks over 71 um
   * - record
     - 19 figures written to ``runs/signoff.csv`` (generated by this run's ``--record``),
       not compared; the check failed only on the pending row that asked for the file,
       which is removed
   * - pass
     - lock, size, design, placement, structure, bench, grid, coverage, equiv, crossings,
       mutants, lvs, macros, power, gatesim, parasitics, corners, drc (135 of 672 windows,
       149,069 markers in 15 rules that stock blocks break too not judged), rtl,
       exceptions, constrained, sdc, routing, goals
   * - not applicable
     - rebuilt, frozen, antenna, levels, faults

The verdict line, as printed:

.. code-block:: text

   SIGNOFF FAIL tmn (not signed off): 24 passed; failed: ir, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

ir and record failed only on their pending rows of run 011, under which nothing failed any
more; with those rows removed from ``signoff/pending`` (this commit), every item that fails is
on the pending list. The run was not made again with the new list.
