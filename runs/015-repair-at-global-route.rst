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

Fill, the final report and the GDS ran next (``6_final.gds`` written); no sign-off run has been
made on run 015, and ``make project-checks`` has not been run on it. Two of its scripts were run
on the final database:

- ``scripts/clock_report.tcl`` at SS: registers on ``clk_core`` from 382.2 to 571.7 ps, mean
  429.1, skew 189.5 ps (run 013: 137.1); memories 61.6 ps before the register mean; the 84
  ``clk_cfg`` registers within 7.4 ps. The latest registers are not yet traced; the active set's
  branch under the overloaded net above (below) is the first suspect;
- ``scripts/slvt_share.tcl``: SLVT 12.2% of 158,534 standard cells (run 013: 11.9% of 157,341).
 The routed setup (-43.4 ps before the pass) is 16 ps worse than the
global-route estimate after the repair (-27.3 ps); on run 013 the routed figure was 18 ps better
than the global-route one (-255.0 against -273.5 ps).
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
