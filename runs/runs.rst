Runs
====

One row for each run that decided something. Slack is at SS with the functional
mode's constraints, in ps; "ideal" means before the clock tree. Records of each run
are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 001
     - f88b6eb
     - synthesis
     -
     -
     -
     -
     -
     - 32,504 (32 segments), 32,420 (16)
     - ``001-trial-synthesis.rst``
   * - 002
     - before 75e3f58
     - detailed placement, stock repair
     - -1,585 (ideal, no timing repair)
     - -1,944,823
     - not run
     - 32.7 in 848 tiles (estimate at global placement)
     - not run
     - 34,902 (53.7%)
     - ``002-first-placement.rst``
   * - 003
     - before 75e3f58
     - placement repair with gain-based buffering
     - -1,216 (ideal, no timing repair)
     - -1,538,898
     - not run
     - as 002
     - not run
     - see record
     - ``003-gain-buffering.rst``
   * - 004
     - before 75e3f58
     - detailed placement, synthesis buffers kept
     - -609 (ideal, no timing repair)
     - -646,896
     - not run
     - see record
     - not run
     - 35,033 (54%)
     - ``004-abc-buffers-kept.rst``
   * - 005
     - 6c4529c
     - detailed placement
     - -574 (ideal, no timing repair)
     - -604,004
     - not run
     - see record 002 for the estimate
     - not run
     - 34,999 (53.8%)
     - ``005-placement-after-rtl-fixes.rst``
   * - 006
     - 6c4529c
     - clock tree, repair not finished
     - -843 after the tree, -523 after 450 repair passes
     - -636,947 to -392,838
     - not reached
     -
     - not run
     -
     - ``006-first-clock-tree.rst``
   * - 007
     - 6684c30
     - synthesis, stopped in placement
     - -196 (synthesized netlist, no wire)
     -
     - not run
     - not run
     - not run
     - 32,683
     - ``007-timing-rtl-synthesis.rst``
   * - 008
     - 080f638
     - global route, detailed route started
     - -122 (ideal, after placement repair); -242 after the tree
     - -24,016; -21,308 after the tree
     - -660 after 3,831 hold buffers
     - none
     - not run
     - 32,766 (synthesis)
     - ``008-first-full-pass.rst``
   * - 009
     - abce89c
     - detailed route started; placement, tree and global route recorded
     - **-25.5** (ideal, after placement repair); -15.6 after the tree; -187 at global route
     - -271; -471 after the tree; -24,559 at global route
     - -412 after the tree, -459 at global route
     - none
     - not run
     - 35,162 (54.1%)
     - ``009-placement-at-target.rst``
   * - 010
     - abce89c
     - clock tree on run 009's placement, clock step reworked
     - -30.5 after the tree and repair
     - -1,590
     - -151 at FF after 185 hold buffers
     - not run
     - not run
     -
     - ``010-clock-step-rework.rst``
   * - 011
     - f9fdff7 (frozen)
     - GDS and a whole sign-off run
     - -40.8 (ideal, after placement repair); -31.7 after the tree; -216 at global route; **-390** signed off (SS, no repair after the tree)
     - -163; -244 after the tree; -75,467 at global route; -11,800 signed off
     - -72.7 at FF after the tree (93 hold buffers); -58.5 signed off (FF)
     - none; 0 router violations
     - sign-off drc and routing pass; 0 router violations
     - 33,092 (synthesis); 36,712 placed (57.7%)
     - ``011-frozen-rtl-to-gds.rst``
   * - 012
     - f9fdff7 (frozen)
     - GDS and a whole sign-off run with ``--record``
     - -16.7 (ideal, after placement repair); -32.8 after the tree; -239 at global route; **-230.6** signed off (SS; the ECO's -10 was not routed)
     - -17; -357 after the tree; -29,937 at global route; -14,230 signed off
     - -55.0 signed off (FF), after 6,862 hold buffers ahead of global routing
     - none; 0 router violations
     - sign-off drc passes; 0 router violations
     - 33,092 (synthesis, run 011's); 36,064 routed (56.7%)
     - ``012-grid-clock-and-hold-rework.rst``
   * - 013
     - f9fdff7 (frozen)
     - ``make signoff`` in one piece from a clean clone of a2d804e: GDS, project checks and a whole sign-off run with ``--record``
     - -26.0 (ideal, after placement repair); -30.5 after the tree; **-255.0** signed off (SS)
     - -26; -74 after the tree; -15,930 signed off
     - -59.0 signed off (FF), after 5,819 hold buffers ahead of global routing
     - none; 0 router violations
     - sign-off drc passes; 0 router violations
     - 33,092 (synthesis); 36,070 routed (56.7%)
     - ``013-make-signoff-one-piece.rst``
   * - 014
     - f9fdff7 (frozen)
     - the timing ECO on run 013's routed database (the repair and clock steps of commit 1b8d85c's script): repair done, detailed route stopped
     - -255.0 on the routed parasitics; -11.75 after the ECO's repair (not routed)
     - -18,182 on the routed parasitics
     - met in the repair's scope with 3,802 buffers (not routed)
     - none
     - 1,998,689 router violations at 30% of the first iteration; stopped
     -
     - ``014-eco-on-run-013.rst``
   * - 015
     - f9fdff7 (frozen)
     - run 013's placement through the tree, global route with the repair on its parasitics, detailed route and the threshold-voltage pass (commit 9873ddd); a whole sign-off run with ``--record`` (SIGNOFF FAIL)
     - -31.4 after the tree; -278.9 at global route, -27.3 after its repair; -43.4 routed; **-4.1** signed off (SS), after the threshold-voltage pass
     - -84 after the tree; -33,946 at global route, -323 after its repair; -203 routed; -8 signed off
     - 6,295 hold buffers ahead of global routing; **-115.6** signed off (FF), behind an overloaded clock net
     - none; 0 router violations
     - 0 router violations after five iterations; sign-off routing, drc and lvs fail on wires rewritten by the pass's extraction (mended in f130455)
     - 36,266 routed (57.0%; cell area 22,524 by sign-off)
     - ``015-repair-at-global-route.rst``
   * - 017
     - f9fdff7 (frozen)
     - the timing ECO (extraction in an OpenROAD session of its own, f130455) on run 015's routed database after the mended threshold-voltage pass: repair done, detailed route stopped after ten iterations
     - -4.14 on the routed parasitics; met after the ECO's repair (not routed)
     - -8 on the routed parasitics
     - -115.6 on the routed parasitics with both corners loaded; met in the repair's scope with 4,938 buffers (not routed)
     - none (47,785 um for the 8,727 nets routed again)
     - 11,404 router violations after the first iteration, 737 after the tenth; stopped
     -
     - ``017-eco-on-run-015.rst``
   * - 018
     - f9fdff7 (frozen)
     - run 015's placement through the tree step with a leaf split whose copies hang on other nets of their branch; not kept
     - -32.3 after the tree
     - -139 after the tree
     -
     -
     -
     -
     - ``018-leaf-split-trial.rst``
   * - 019
     - f9fdff7 (frozen)
     - run 013's placement through the tree step (tree built alone, ``clk_cfg`` balanced by the builder), the hold steps and global route, with three trees (commit 1440504)
     - tree C: -13.2 after the tree; -213.6 at global route, -64.0 after its repair
     - tree C: -20 after the tree; -19,801 at global route, -484 after its repair
     - tree C: 4,153 hold buffers ahead of global routing (tree A: 5,381); 1,451 endpoints failing on global-route parasitics
     - none
     - not routed
     -
     - ``019-tree-trials.rst``
   * - 020
     - f9fdff7 (frozen)
     - run 019's tree C from global route through the repair on its parasitics into detailed routing (commits 1440504, 9d84a9e); stopped in the route's second iteration
     - -64.0 after the repair at global route
     - -484 after the repair at global route
     - 1,451 endpoints failing on global-route parasitics
     - none
     - 61,166 router violations after the first iteration, 46,878 at 30% of the second; stopped
     -
     - ``020-built-tree-routed.rst``
   * - 021
     - f9fdff7 (frozen)
     - run 019's tree E (BUFx8 leaf buffers) through the tree step, the hold stages and global route, with the write-mask trees at the tree step (commit 9784217); not kept
     - -20.0 after the tree; -308.9 at global route
     - -26,737 at global route
     - 5,935 hold buffers ahead of global routing; 581 endpoints failing on global-route parasitics
     - none
     - not routed
     -
     - ``021-tree-e-trial.rst``
   * - 022
     - f9fdff7 (frozen)
     - run 013's placement: trials of the tree builder's fanout limit on global-route parasitics, then trees F (limit 8) and C through the tree step, the hold stage at ``clk_cfg`` registers, global route and the repair on its parasitics with hold moved into it (commits a7e9176 to 13adbac)
     - tree F: -171.9 at global route, +0.2 after the slew and setup repairs, -108.0 after the hold repair, -17.7 after setup again (slow corner alone)
     - tree F: -12,349 at global route, -63 at the end
     - tree F: 1,389 endpoints failing before any hold repair (tree C: 2,456); the repair stops gaining after about 2,050 buffers and ends at its bound of 2,427, 5.31 ns of total slack short of its 10 ps margin
     - none
     - not routed
     -
     - ``022-tree-fanout-and-hold-at-global-route.rst``
   * - 023
     - f9fdff7 (frozen)
     - run 022's tree F from its global route through the repair on its parasitics with hold repaired to zero and then to the margin (commit ae3c883), detailed routing and the timing ECO, whose route stopped
     - -17.7 after the repair at global route (slow corner alone); -25.3 routed (slow corner alone); +0.09 after the ECO's setup repair
     - -63 after the repair at global route; -101 routed
     - 2,092 buffers to zero and 3,250 to the 10 ps margin at global route, one endpoint at -0.8 ps left in scope; routed, 632 endpoints within the margin (worst -5.7 ps), 697 ECO buffers
     - none (1,356,193 um)
     - 0 router violations after eight iterations; the ECO's route stopped with DRT-0206 after its third (292 violations), and its retry with 11 more nets unrouted ended with 0 after seven
     -
     - ``023-tree-f-routed.rst``
   * - 024
     - f9fdff7 (frozen)
     - run 023's detailed route through the timing ECO in seven steps (commits 84a15f4 to e11d9a4), whose incremental route failed on two kept nets and whose fallback routed the whole design again; the threshold-voltage pass, fill, the final report and the GDS
     - +1.2 before the ECO's route (both corners); -69.2 after it (both corners), +5.2 after the threshold-voltage pass; sign-off +5.2 at SS
     - 0 after the threshold-voltage pass
     - ECO: 831 changed cells, hold met in each step's scope on the earlier wires; sign-off after the full route: met at SS, -12.3 at TT (19 endpoints), -27.3 at FF (105)
     - none (1,365,888 um)
     - 0 router violations after six iterations of the whole design's route; the incremental route stopped with DRT-0206 after its fourth
     -
     - ``024-eco-in-steps.rst``
   * - 025
     - f9fdff7 (frozen)
     - run 024's final routed database through the ECO's second round (commits e35e025 to d8f69d2): the clock step, the hold repairs and the main repair; the route of the changed nets stopped with DRT-1231 in its third iteration, and its retry was cut off with the machine in its first
     - -18.3 before the repairs, -37.3 after them (both corners, on ``rst_n``'s paths into moved port registers)
     - -260 after the repairs
     - 806 hold buffers in the main repair, 16 in the hold steps before it, hold met in each step's scope
     - none
     - not routed
     -
     - ``025-eco-second-round.rst``
   * - 026
     - f9fdff7 (frozen)
     - ``make signoff NUM_CORES=12`` from a clean clone (c19c1b6, brought to 61e31d6 during synthesis): every stage from synthesis through the ECO (incremental route, no second round), fill, the GDS, the project checks, the views and ``signoff run --record``, in 4 h 20 min
     - -52.3 after the repair on global-route parasitics (both corners); -16.4 after the ECO (both corners); sign-off +4.7 at SS
     - -43.5 after the ECO (both corners)
     - 6,098 buffers after global routing (bound reached), 866 in the ECO; sign-off met at SS and TT, -0.65 at FF on one scan hop into a register that the ECO's clock step had moved
     - none (1,359,514 um)
     - 0 after the detailed route's seventh iteration and the ECO route's sixth; sign-off DRC and LVS passed
     - 22,860 cells, 57.5% of the core with the memories
     - ``026-make-signoff-current-flow.rst``
   * - 027
     - f9fdff7 (frozen)
     - ``make signoff NUM_CORES=12`` in run 026's clone at 2f611c0: the stages up to the detailed route found up to date (run 026's), the ECO with its check in two rounds (each with an incremental route), fill, the GDS, the project checks, the views and ``signoff run --record``, in 2 h 53 min; SIGNOFF PASS
     - sign-off +6.3 at SS
     - 0
     - 978 buffers in the ECO (931 and 47); sign-off met at every corner in both modes, +6.8 at FF
     - none (run 026's global route)
     - 0 after each ECO route's last iteration; sign-off routing, DRC and LVS passed
     - 22,870 cells, 57.5% of the core with the memories
     - ``027-eco-check-and-second-round.rst``
   * - 028
     - 696b486
     - ``make signoff NUM_CORES=12`` from an empty build folder; lost with the machine during the detailed route's second iteration
     - -1.1 near the end of the repair on global-route parasitics (log read while it ran)
     - not read
     - not read
     - not read
     - 9,804 after the detailed route's first iteration
     - 33,116 synthesized (154,139 cells)
     - ``028-histogram-clear-unfinished.rst``
   * - 029
     - bbf486e
     - ``make signoff NUM_CORES=12`` from an empty build folder through the ECO's second round (each route clean): first sign-off SIGNOFF FAIL (hold -8.2 at FF, clock slew 73.0 ps at TT on 8 pins); then the ECO's last round of da6ba5c on the saved database (19 slow clock pins to their nearest net, 32 hold buffers, 193 nets routed clean), fill, the GDS, the project checks, the views and ``signoff run --record``: SIGNOFF PASS
     - +0.66 after the repair on global-route parasitics (both corners); sign-off +7.7 at SS
     - 0
     - 4,523 buffers after global routing (bound), 956 in the ECO (778, 146 and 32); sign-off met at every corner in both modes, +7.3 at FF, +1.4 at FF in the shift mode
     - none (1,358,666 um)
     - 0 after the detailed route's eighth iteration and each ECO route's last; sign-off routing, DRC and LVS passed
     - 33,119 synthesized (154,204 cells); 22,765 cells, 57.4% of the core with the memories
     - ``029-histogram-clear-and-update-edge.rst``
