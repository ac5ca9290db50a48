The timing ECO in steps, on run 023's routed layout
====================================================

Run 024 takes run 023's detailed route (tree F on run 013's placement, frozen RTL f9fdff7, the
flow of ae3c883; no router violation after eight iterations) through the timing ECO again, now
in seven steps, and on into fill, the final report, the GDS and sign-off. The ECO's steps ran
one by one from a scratch script over a worktree of the commit named at each, with the flow's
own scripts and settings (the ``make eco`` stage's steps and corners), 12 threads.

Causes
------

Run 023's ECO left three faults (its record, Timing ECO and Later reading), and reading its
databases again found two more:

- Its route stopped with DRT-0206: the router broke nets that kept their wires, 15 to 50 um
  from any changed cell. Which nets it will break cannot be told ahead of a route.
- Its repairs timed the nets that they made with no parasitics at all (EST-0027): the routed
  parasitics come from a SPEF, and a net that is not in it was timed as a bare pin load. A hold
  buffer went onto ``rst_n``'s trunk unseen by the setup guard.
- It repaired setup before hold only.
- 63 nets of the write-mask trees bore the names of instances (``mask_tree2973`` both a buffer
  and a net), and OpenSTA read the extractor's inner nodes of those nets (``mask_tree2973:8``)
  as pins of the instance: more than 1,000 STA-1652 warnings on every routed SPEF since the
  trees came in, and 63 nets partly without parasitics (``report_parasitic_annotation``).
- Shift-mode hold at the AXI inputs (sign-off, run 023: -19.0 to -21.4 ps at 39 to 49
  endpoints) was repaired nowhere: the functional repairs budget those inputs against
  ``clk_cfg``'s mean, the shift mode against ``clk_scan``'s, and ``clk_cfg``'s registers are
  clocked about 70 ps after the mean of all registers at SS.

Changes
-------

``make eco`` now runs seven steps, each a script of ``flow/tmn`` with the corners named:

.. list-table::
   :header-rows: 1

   * - step
     - script, corners
     - what it does
   * - 1
     - ``eco_names.tcl``, slow
     - renames each net that bears an instance's name (``name_net``), ahead of any extraction;
       ``flow/tmn/mask_tree.tcl`` now names its nets ``mask_net``
   * - 2, 3
     - ``eco_cfg.tcl``, fast, then slow
     - hold at ``clk_cfg`` registers, one corner loaded (as before)
   * - 4
     - ``eco_shift.tcl``, slow and fast
     - hold from the input ports in the shift mode: every input but ``rst_n`` to zero slack,
       then the AXI inputs to the 10 ps margin
   * - 5
     - ``eco.tcl``, slow and fast
     - slew, setup, hold (the input ports' repeater trunks held out), setup again; legalization
       and the removal of the wires that the route must lay again
   * - 6
     - ``eco_route.tcl``, in sessions of their own
     - the route of the nets without wires; if it fails, the whole design routed again from
       the same database
   * - 7
     - ``eco_vt.tcl``, slow and fast
     - timing on the routed result's extracted parasitics and the threshold-voltage pass

Every step that reads routed parasitics estimates every net's parasitics from placement first
and then reads the SPEF, which replaces them on the nets that it holds; the resizer then
estimates each net that it makes or changes. Before the change the session reported EST-0027 at
each repair; a scratch probe on run 023's routed database gave the same setup (-25.30 ps, TNS
-116.57 ps) with the estimate first as with the SPEF alone, and no EST-0027 at a hold repair.

Four versions of step 4 and 5 ran before the ones kept; each was stopped, and the step run again
from its input, as its result was read:

.. list-table::
   :header-rows: 1

   * - commit
     - stopped at
     - what its result showed, and the change
   * - 84a15f4
     - step 5, while it loaded
     - nothing yet; its first setup repair was given ``-skip_buffer_removal`` (1e41425), on a
       reading of run 023's ECO that its log does not bear out (that repair removed no
       buffer); the comment was corrected in a later commit, and the option, which keeps the
       earlier steps' hold buffers as after global routing, stays
   * - 1e41425
     - step 6, after step 5 had written
     - step 4 with ``scan_en`` held at 1 found only 18 endpoints (worst -2.0 ps) and none of
       sign-off's AXI misses: with the enable held, OpenSTA took the scan flops' D pins out of
       timing (their checks are conditional on SE), so ``s_axil_araddr[5]`` into
       ``u_axil.reg_rd_addr[5]/D`` was unconstrained here where sign-off read -19.0 ps at FF.
       ``scan_en`` is released in the step (3c1fa06)
   * - 3c1fa06
     - step 6
     - step 4, every input to the 10 ps margin: 67 endpoints (worst -33.8 ps at SS,
       ``s_axil_wdata[9]`` into ``u_axil.reg_wr_data[9]``), 31 buffers, but one of them a
       BUFx2 (36 ps) at ``rst_n``, on the trunk of the input whose budget limits setup. Every
       input to zero, then the AXI inputs to the margin (d955d0e)
   * - d955d0e
     - step 5
     - step 4 still put a BUFx2 at ``rst_n``, for two registers near the port at -1.3 and
       -0.6 ps at FF (``flag_valid``, ``frame_open``). ``rst_n`` is left to step 5's repair
       (cb77e84)
   * - cb77e84
     - step 6
     - step 5's hold repair, guarded by setup with margin 0, put a BUFx12f (``hold9236``) on
       ``rst_n``'s trunk: setup at its far registers went from +1.2 ps after the first setup
       repair to -46 ps (``u_lane1.u_knot.channel_active[0]``), and the second setup repair
       took it back to -20.6 ps only (TNS -248 ps). The hold repair now leaves the input ports'
       repeater trunks alone (962 nets, ``set_dont_touch`` for the repair alone; e11d9a4)

The steps kept are 1 to 3 at 84a15f4, 4 at cb77e84 and 5 to 7 at e11d9a4; no script of an
earlier step changed after the step ran.

The steps kept
--------------

On the router's output (``5_2_route_pre_eco.odb``, the same input as run 023's ECO), with the
parasitics extracted from each step's input database in a session of its own:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - repair
   * - 1, names
     - 63 nets bearing an instance's name
     - renamed; no STA-1652 in any later step
   * - 2, hold at ``clk_cfg`` registers, fast corner alone
     - worst hold -33.7 ps over every check; 9 endpoints within the 10 ps margin in the scope
     - 13 buffers; +10.0 ps in the scope
   * - 3, the same, slow corner alone
     - setup -25.3 ps, TNS -101 ps; hold +19.6 ps
     - nothing to repair
   * - 4, hold from the input ports, shift mode, both corners
     - worst -33.8 ps at SS (``s_axil_wdata[9]`` into ``u_axil.reg_wr_data[9]``, its
       register clocked 71 ps after the reference register), 50 endpoints below zero outside
       ``rst_n``
     - 60 buffers to zero slack (+0.2 ps), then 38 for the AXI inputs to the margin (+10.2 ps)
   * - 5, slew and capacitance, both corners (``scan_en`` released)
     - 42 slew violations
     - 43 buffers
   * - 5, setup
     - -25.3 ps, 15 endpoints, TNS -117 ps
     - 1 buffer, 6 cells resized, 2 pin swaps; +1.2 ps
   * - 5, hold outside the ``clk_cfg`` scope, the ports' trunks held out
     - 633 endpoints within the margin, worst -5.7 ps, TNS -81 ps
     - 512 buffers; worst +7.4 ps (``u_regs.copy`` from ``pix_in_sof``, which the trunk rule
       leaves to a net near the register; RSZ-0064, not every endpoint reached its margin)
   * - 5, setup again
     - no endpoint failing
     - nothing; +1.2 ps with both corners loaded, TNS 0

So the routed layout took 831 changed cells in steps 2, 4 and 5 (13, 100 and 718, all but the
resized ones new buffers), against 757 in run 023's ECO and 4,938 hold buffers in run 017's.
The wires of 1,928 nets were removed in step 5 (on its 718 changed cells and 483 cells beside
them), after 7 in step 2 and 66 in step 4.

Route
-----

Step 6 routed the 2,835 nets without wires (global route 37,112 um in 18 s) in a session of its
own at 12 threads. The router's first iteration ended with 7,082 violations after 24 min, the
second with 523 after 27 min, the third with 353 after 4 min; its fourth ended with 4 violations
and then the router stopped the session with DRT-0206: ``net9053`` and ``_087307_`` each had a
pin that no wire reached, two of the three nets of run 023's failure, on the same database
wires. Its memory was 46 to 47 GB, with up to 20 GB of swap, and the first two iterations ran at
a fraction of the machine while the kernel swapped.

So the failure is not chance: for a given routed database the router breaks the same kept
wires. Both nets run from run 023's repair at global route (``rebuffer9054`` into the AND2x4
``_240764_``; ``_240790_`` into ``_240791_``, ahead of ``u_regs.cfg_irq``) and were laid by its
detailed route, which ended with no violation. The step then routed the whole design again
from the repaired database, as its fallback does; that fallback ran here for the first time.
A retry that removes the wires of the nets that the failed route names, before a full route,
would cost about an hour where the full route costs about two; it is not yet in the flow.

The whole design's route (the step's fallback, 159,931 nets, a new global route of every net
with the flow's layer settings) took 1 h 40 min 36 s in the router at 12 threads, peak 47.8 GB
with up to 20 GB of swap: 48,902 violations after the first iteration (run 023's route of the
same design: 61,943), then 7,958, 6,104, 223, 1 and 0 after the sixth; 1,107,050 um of wire and
1,727,900 vias (run 023: 1,101,543 um, 1,753,561). With the failed incremental route before it,
step 6 took about 3 h 10 min.

After the route
---------------

Step 7 on the routed result's extracted parasitics, both corners loaded: setup -69.2 ps, TNS
-1,084 ps (worst the register read decode into ``u_axil.s_axil_rdata[0]``, a ``clk_cfg`` path
that this reading misjudges; next ``u_regs.reset_q`` into ``u_regs.staged_coef[1851]``, -42.4 ps
at SS on ``clk_core``), worst hold -98.2 ps (``u_regs.frames[10]`` into
``u_axil.s_axil_rdata[26]``, a ``clk_cfg`` capture, which the same reading misjudges). The
full route laid every net anew, so the repairs of steps 2 to 5, judged on the earlier wires, met
new parasitics everywhere. The threshold-voltage pass made 239 cells faster in one round and
took setup to +5.2 ps, TNS 0, with both corners loaded. Fill and the final report then wrote the
final database, netlist and parasitics.

Sign-off
--------

``signoff run --only slack,clocks,electrical`` (version 1.6d, 12 threads, its own extraction)
on the final database: SIGNOFF PARTIAL, not a recorded run; routing, DRC, LVS and the other
checks were not run on this layout. Slack: 32 of 36 items passed. Setup is met in both modes
at every corner, +5.2 ps at SS in the functional mode (run 023: -23.0 ps at 7 endpoints on
``rst_n``). Hold is met at SS (+9.0 ps) and misses at TT by 12.3 ps (19 endpoints, 118 ps in
all) and at FF by 27.3 ps (105 endpoints, 746 ps; 130 in the shift mode), all on scan inputs
fed from a neighbouring flop inside the lanes (``u_lane0.u_hist.bank_select[1]`` into
``bank_select[5]/SI`` at FF, ``u_lane0.u_gamut.high_q[34]`` into ``high_q[4]/SI`` at TT). The
shift mode's AXI-input misses of run 023 are gone. Electrical: 7 of 13 items passed; 146 pins
over the 320 ps slew limit at SS (58 at TT, 37 at FF), worst ``_156771_/A`` at 465.9 ps.

The hold and slew misses are what a route of the whole design leaves after repairs judged on
other wires: the ECO's slew repair (43 buffers) and hold repairs (610 buffers outside the
``clk_cfg`` scope, 13 within it) met every check in their scopes on the router output of run
023, and the fallback then laid every net again. The step's fallback is therefore not the end of the stage: a second round of
the repairs on the new wires, with an incremental route, is what it needs, and which nets such
a route breaks is the open question of the stage.

``make project-checks`` on the final netlist, database and GDS passed every check: scan shift on
all 8 chains (64 bits each), no unknown control output in 800 cycles after reset, SLVT 11.8% of
159,051 cells, core utilization 57.4% (halves 5.1 points apart), every clock pin reached (routed
register skew 130.4 ps at SS, 390 to 521 ps, and 110.0 ps at FF; memories 51.9 ps before the
register mean at SS), and no withdrawn shape in the synthesized and final netlists or the GDS.
Its scan check reads the chain report of the scan stitch, which this build folder (made from
run 013's placement) lacked; it was copied from run 015's folder, whose placement database is
the same byte for byte.

Clocks (the same sign-off run, 1,696 s): 8 of 13 items passed. Port registers up to 84.7 ps
after the register mean at SS (``u_regs.overrun_flag``, 11 of 307 over 47 ps), 78.0 at TT and
72.9 at FF (9 over each); clock slew at TT up to 100.8 ps at 14 of 21,435 pins
(``u_regs.win_cfg[1246]``, on the active set). Run 023's first route of the same tree gave 53.7
ps (39 over) and one pin at 133.7 ps: the full route laid the clock nets again too.
