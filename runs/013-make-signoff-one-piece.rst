make signoff in one piece
=========================

Run 013 is ``make signoff NUM_CORES=11`` on a clean clone of commit a2d804e, with ``build/``
an empty folder of its own: synthesis, floorplan, scan swap and stitch, placement, the tree,
hold repair and global route, detailed route, fill, the final report and the GDS, then
``make project-checks`` and ``signoff run signoff/tmn.toml --record -j 11``, all from
committed files and in one call. It is the first run since run 011 to start from the RTL; run
012 had started from run 011's synthesis and floorplan. The RTL is the frozen one (f9fdff7).

It adds to run 012's flow:

- slew and capacitance repaired with a 20% margin on estimated wires (``SLEW_MARGIN`` and
  ``CAP_MARGIN``, commit a2d804e);
- the floorplan step's constraints carry the write multicycles of the staged set, which run
  012's reused floorplan step lacked.

It does not have the leaf split of the clock step (commit 623279a) or the ECO's new route
(commit d743306), which came later, and the ECO is not part of ``make signoff``.

Beside its placement, tree and global route the machine also ran run 012's second ECO (four
threads), and beside the first iteration of its detailed route a clean-clone CI test (passed in
2,201 s), so its stage times are longer than run 012's.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (SS setup with the functional constraints)
   * - synthesis
     - 11 min 44 s
     - 33,091.65 um2, the same as run 011's (the outline's figure)
   * - floorplan, macros, taps, grid
     - 4 min 23 s
     - locked outline, core 475.200 x 133.92 um
   * - global placement with the stitch and checks
     - 15 min 8 s
     - every placement check passes
   * - repair and detailed placement with the placement repair
     - 8 min 40 s and 15 min 10 s
     - slew repair 998 violations, 2,650 buffers on 956 nets, 451 cells resized (20% margin);
       WNS -26.0 ps, TNS -0.03 ns after the placement repair (ideal clocks)
   * - tree, clock step, slew and setup repair (slow corner alone)
     - 13 min 46 s
     - 99 of 302 port registers moved; slew repair 39 buffers on 12 nets; WNS -30.5 ps,
       TNS -0.07 ns (placement parasitics)
   * - hold repair and global route (both corners)
     - 30 min 8 s
     - hold 3,959 endpoints, 5,819 buffers (run 012: 5,315 and 6,862); no overflow,
       1,361,568 um; 36,070 um2, 57%
   * - detailed route (eleven threads)
     - 2 h 24 min 47 s
     - 0 violations after eight iterations (48,583 after the first, 7,221 after the second);
       1,103,245 um, 1,691,527 vias; 47.8 GB at its peak, with swap

Synthesis gives the same netlist size as run 011's: 153,979 cells and 33,091.65 um2 (the
outline's figure). The routing summary is in ``runs/013-excerpts/routing.txt``.

Final step and project checks
-----------------------------

Fill, the final report and the GDS took 20 min. ``make project-checks`` passes
(``runs/013-excerpts/project-checks.txt``): all 8 chains shift 64 bits; no control output is
unknown in 800 cycles after reset; SLVT is 11.9% of 157,341 cells; utilization after routing
is 56.7% (west half 58.9%, east 54.5%, histogram band 51.1%); every clock pin is reached; 24
memories; no 256x128 memory in either netlist or the GDS. The clock report gives a register
mean of 430.4 ps at SS (276.5 at FF) and a register skew of 137.1 ps (127.0), with the
memories 59.5 ps before the register mean on average at SS and 42.5 ps at FF. The routed
picture is ``doc/images/routed.png`` and the flow's own IR map
``doc/images/ir_drop_flow_013.png``.

Sign-off
--------

``signoff run signoff/tmn.toml --record -j 11`` inside ``make signoff``, on this run's GDS,
both modes. Its verdict line was SIGNOFF OPEN: 25 checks passed, and slack, clocks and electrical failed on their pending rows (those of run 012, renewed with this run's figures afterwards); frozen, antenna, rebuilt, levels, faults and record had nothing to judge (record wrote ``runs/signoff.csv``). ``make signoff`` took 5 h 38 min in all. Figures from its output:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack (open)
     - setup at SS -255.0 ps, 433 endpoints, TNS -15.9 ns, worst ``u_axil.reg_rd_addr[3]``
       to ``s_axil_rdata[0]`` (run 012: -230.6 ps, 351 endpoints); hold -25.2 ps at SS (82
       endpoints), -43.9 at TT (174), -59.0 at FF (603), worst ``u_regs.staged_coef[984]``
       to ``win_cfg[1062]``; shift mode hold -40.2 ps at SS (``s_axil_bready`` to
       ``u_axil.s_axil_bvalid``), -43.9 at TT, -59.0 at FF
   * - electrical (open)
     - slew over 320 ps at 1,180 pins at SS (257 TT, 167 FF), worst 646 ps at
       ``_155362_/A``; run 012 had 2,291 at SS before the 20% repair margin
   * - clocks (open)
     - clock slew at TT 105 ps at ``u_regs.win_cfg[301]``, 57 pins over 60 ps, on the
       active set's branch as in run 012; port registers off the mean in the functional
       mode at every corner, worst ``u_regs.reset_q`` 73 ps after it at SS (18 of 307 over
       47 ps), 68 ps at TT, 64 at FF; run 012 had none over
   * - pass
     - ir, drc, lvs, power, equiv, gatesim, mutants, coverage, bench, crossings, macros,
       grid, structure, placement, design, size, lock, parasitics, corners, exceptions,
       constrained, sdc, routing, rtl, goals (DRC on 135 of the die's 672 windows, drawn by the tool; 150,146 markers in 14 rules that stock blocks break too not judged); IR drop 1.30% on VDD and 1.32% on VSS, 233.7 mW at TT

The worst path of each mode and corner is in ``runs/013-excerpts/paths.txt``. The new port
skew miss sits on ``u_regs.reset_q``, a kept copy of the late reset that drives the
configuration gates (review row R18); the clock step moves port registers towards the mean on
placement parasitics, and why this one ended 73 ps after it on the routed tree is not examined
yet.
