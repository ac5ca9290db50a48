Design review
=============

LOBLOLLY-TMN maps the tone and gamut of two HDR pixels per core cycle for one
canvas of a video-wall processor, and its curve engine rebuilds the 16 window
curves from their histograms in every vertical blanking gap.

The cases below were found by reading the architecture plan against the
requirements and working concrete cases through it step by step. R1 to R9 come
from the first reading and R10 to R14 from a second one. Their fixes are now part
of the specification or of the integration notes, and no requirement was relaxed
for them. R15 was found by the testbench, and R16 to R19 by the layout runs; their
fixes are in the RTL alone, and R19's also in the functional constraints. R20 to R24
were found by reading the flow and the records of runs 013 to 018 against the
sign-off results, R25 from the figures of runs 019 and 022, R26 from run
023's routed parasitics, R27 and R28 from the databases and sign-off of run
024, and R29 from the sign-off of run 026; their fixes are in the flow, and run 027
signed the block off with them.

The status of a case is the result of the tests and runs named in its last
column. Bench runs are named by their ``+test=`` argument, and model tests by
their pytest node. Every bench run compares each output pair bit for bit with the
testbench's reference package, which ``model/crosscheck.py`` compares with the
model. Whatever part of a case no test reaches yet is marked as not covered.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The engine wrote the normalized CDF into the table as the gain. A window
       with half of its pixels at 1 cd/m2 and half at 100 cd/m2 came out at 0.31
       and 57 cd/m2, and no knot could exceed a gain of 1.0 for any wall peak.
     - high
     - The CDF places the output level between black and peak in log2, and the
       target gain is that level over the knot's input level, clamped to u4.12
       (Specification, Curve engine, Numerics).
     - ``model/test_tmn_model.py::test_two_level_window_reaches_black_mid_and_peak``,
       and the scene windows of ``+test=workload``. Not covered yet: a
       two-level window in the testbench.
   * - R2
     - The matrix clamped its output at 0 and full scale. BT.2020 green on a
       BT.709 wall became (0, 0.0113, 0), the soft clip had nothing left to
       compress, and Y rose by 19.5%.
     - high
     - The matrix output is s1.24 (-2 to +2) with no clamp. Y is clamped at 0
       for the log code only, and only the PQ encoder clamps colour
       (Specification, Gamut matrix).
     - ``+test=extremes`` with full-scale BT.2020 primaries, above the peak, in
       windows that convert BT.2020 to BT.709, and
       ``model/test_tmn_model.py::test_bt2020_green_stays_out_of_gamut_until_encoder``
   * - R3
     - The filter V_old + (T - V_old) >> tau stopped short of T. At tau = 8 a
       knot moving from 2,048 toward 4,096 stuck at 3,841, and at tau = 12 a
       step of 2,048 was never taken.
     - medium
     - When the shifted difference is 0, the engine steps one code toward T, so
       V reaches T (Specification, Curve engine, Numerics).
     - ``model/test_tmn_model.py::test_filter_reaches_target_exactly`` at tau = 0,
       8 and 15, ``model/test_tmn_model.py::test_window_filter_converges_at_tau_8``,
       and ``+test=workload`` with window 5 at tau = 15
   * - R4
     - No port carried the phase of ``clk_cfg``. After the block alone was reset
       on an odd core edge, its ``clk_cfg`` ran 943 ps off the fabric clock, so
       AXI inputs missed by 57 ps and outputs by 944 ps. A divider enable held
       in reset also stopped ``clk_cfg`` during reset, and its registers were
       never reset.
     - high
     - The input ``cfg_phase`` is registered without reset and enables the
       ``clk_cfg`` clock gate, which runs during reset (Specification, Clocks).
     - ``+test=reset_axi``, which releases reset at both phases of
       ``cfg_phase`` with AXI transfers waiting, ``+test=reset_frame`` with
       resets in mid-frame, in the gap and during initialization, the check in
       every run that AXI outputs change only at rising edges of the
       testbench's fabric clock, and the four-state reset simulation, in which
       no output is unknown after a 16-cycle reset
   * - R5
     - A register set written across a ``sof`` was used half old and half new
       for one frame (the new transfer function and matrix row 1 with the old
       rows 2 and 3).
     - medium
     - Software writes the staged set and then CTRL.update, and the whole set
       is copied at the next ``sof`` (Specification, Register sets).
     - ``+test=update`` with CTRL.update written at every cycle offset around
       ``sof``, each frame checked against a single set
   * - R6
     - On an overrun nothing bounded when the engine's last access landed. An
       engine clear or write could meet the new frame's first histogram update
       or knot read in the same bank.
     - medium
     - The engine issues no access from the ``sof`` cycle on, and accesses
       already issued reach the memories within 8 cycles, before the new frame
       reaches the histograms (Specification, Curve engine, Schedule).
     - ``+test=overrun`` with ``sof`` at points all through the engine's run,
       checking STATUS.overrun, ``cfg_irq``, the knots on either side of where
       each cut curve pass stopped and the curves built from the new frames'
       counts, and
       ``model/test_tmn_model.py::test_overrun_in_curve_pass_keeps_written_words``
   * - R7
     - A window with no pixels has N = 0. The normalization divided by zero and
       the clip limit was 0.
     - high
     - A window with N = 0, or with a clipped total of 0, keeps its curve
       (Specification, Curve engine, Numerics).
     - ``+test=bins``, in which window 8 gets no pixels in the first frame, and
       ``+test=init``, in which only windows 2 and 3 count pixels. In both, a
       sweep through every window follows the run.
       ``model/test_tmn_model.py::test_empty_window_keeps_its_curve`` also
       covers a clipped total of 0, which the testbench does not aim for.
   * - R8
     - With every pixel unit in the west half, that half stood at 71%
       utilization (6,800 um2 of cells and 7,865 um2 of macros in 20,520 um2)
       against 33% in the east. The 32 um span under the histogram row had to
       hold both lanes' luminance and histogram logic.
     - medium
     - Each lane's datapath is placed over its own curve copy. Each lane has two
       transport stages to cross the strip, and the engine sits at the centre
       (Floorplan, clocks and power).
     - First placement (runs 002 and 005): ``scripts/utilization.tcl`` gave the
       west half 55.5% and the east half 51.9% (run 005: 54.8% and 52.9%), and
       the band under the histogram rows 45.0% (47.9%); the density picture is
       committed with the runs.
   * - R9
     - Reading V_old through the 32-bit knot register cost 384 bank cycles per
       window and 8,206 cycles per frame, over the 7,000-cycle target and the
       8,192-cycle gap. The reset fill, at two banks per cycle, took 2,048
       cycles against 600.
     - high
     - V_old is read in 64-bit words, and each window's histogram pass overlaps
       the previous window's curve pass in another bank. The last curve write
       comes 4,383 cycles after ``eof``. The reset fill writes all 16 curve banks
       at once and ends in 264 cycles (Specification, Curve engine).
     - ``+test=workload``, which prints ``FIGURE curve_update_cycles`` (from
       the ``eof`` pair to the done interrupt) and fails above 4,392 cycles,
       ``+test=init``, which checks exactly which pairs are counted around the
       end of initialization in cycle 264 and requires STATUS.init within 600
       cycles, and
       ``model/test_tmn_model.py::test_sof_after_done_is_no_overrun``
   * - R10
     - The relation of ``cfg_phase`` to the fabric clock's rising edge was not
       defined. Under one reading ``clk_cfg`` ran one core cycle (943 ps) off
       the fabric clock.
     - high
     - ``cfg_phase`` is high in the core cycle that starts with each rising
       fabric edge (Interface, Ports). The testbench generates its fabric clock
       apart from the block.
     - ``+test=reset_axi``, and in every run the check that AXI outputs change
       only at rising edges of the testbench's fabric clock
   * - R11
     - The plan scaled to the wall's peak before the PQ encoder, which allowed
       conflicting codes. A 1,000 cd/m2 pixel could come out as 769, 1023 or
       about 520.
     - high
     - There is no scaling step. The encoder clamps at the peak and encodes
       absolute PQ, with code 1023 at 10,000 cd/m2 (Specification, PQ
       encoder).
     - ``+test=extremes``, in which a full-scale pixel at unity gain, clamped
       to the default 1,000 cd/m2 peak, must give code 769, and every run, which
       fails on a code above 769 while the peak is 1,000 cd/m2.
       ``model/test_tmn_model.py::test_thousand_nit_wall_never_exceeds_peak_code``
       also encodes 1,000 cd/m2 itself as 769.
   * - R12
     - A reset of the block alone during an AXI4-Lite transfer dropped the
       transfer, and a master waiting for its response hung the fabric.
     - medium
     - A reset discards accepted transfers, and the AXI master port connected to
       the block must be reset with it (Integration notes, Reset). The
       testbench's master follows that rule.
     - ``+test=reset_axi`` with a reset in each cycle of a transfer
   * - R13
     - The slope is signed 16 bits but holds the difference of two u4.12 gains.
       With black 0.05 cd/m2, peak 1,000 cd/m2, tau 0, no clipping and all
       pixels in bin 11, a slope of about 39,650 codes wrapped to about -6.32.
     - medium
     - The slope saturates to the signed 16-bit range (Specification, Curve
       engine, Numerics).
     - ``+test=bins`` with window 9 at tau 0 and without clipping, all of
       whose pixels fall in bin 30. The testbench requires a saturated slope in
       that window's curve and then sends a grey ramp through it. Bin 11 itself
       is in ``model/test_tmn_model.py::test_single_bin_slope_saturates``.
   * - R14
     - An overrun during a histogram pass left that window's counters partly
       cleared, and the next run built a curve from the mixed counts.
     - low
     - A window whose histogram pass was cut is marked stale. The next run
       clears its counts and builds no curve for it (Specification, Curve
       engine, Schedule).
     - ``+test=overrun`` with ``sof`` in each cycle of window 1's histogram
       pass, and
       ``model/test_tmn_model.py::test_overrun_in_histogram_pass_marks_window_stale``
   * - R15
     - The engine qualified its first initialization requests with the
       ``rst_n`` port, so initialization began one cycle early. STATUS.init rose
       in cycle r + 263, where cycle r is the first cycle out of reset, and
       pairs in that cycle were counted.
     - low
     - Initialization starts from a run flag registered from ``rst_n``, so its
       first write falls in cycle r and STATUS.init in cycle r + 264, and no
       port reaches the memory requests without a register (Specification,
       Curve engine, Initialization).
     - ``+test=init``, whose frame gives each pair near the end of
       initialization a bin of its own
   * - R16
     - The active register set's clock gate took its enable from the copy
       condition (``sof`` in the input register and a pending update) and the
       ``rst_n`` port through logic. Once the tree was built the gate, near the
       root, wanted the enable 843 ps before the registers far down the tree
       could give it.
     - high
     - The enable is two registers beside the gate: the copy condition formed
       a cycle ahead from the pixel ports and the next values of the request and
       its acknowledge, and the reset a cycle late, which also resets the staged
       set (Specification, Register sets, unchanged).
     - an assertion in ``tmn_regs`` that the registered condition equals the
       old one in every cycle out of reset, in every bench run; run 006 for the
       failing case
   * - R17
     - The histogram's read, select, increment and write were one loop of one
       cycle. The plan's 580 ps left out the bank's 240 ps clock-to-output at SS;
       the loop missed by 196 ps on the synthesized netlist before any wire.
     - high
     - The counter's half is registered after the bank read, the increment has
       a cycle of its own, and the results of the pixels one and two ahead are
       forwarded (Specification, Histogram).
     - ``+test=bins`` and ``+test=workload``, whose frames repeat bins at
       distances of one and two pairs; run 007 for the failing case
   * - R18
     - The late reset ``reset_q`` resets the 2,600 staged registers and also
       opened both configuration gates. At global route the staged gate's
       enable came at the end of the reset's buffer tree, 187 ps late.
     - high
     - A kept copy of the late reset drives the two gate enables, the update
       request and its acknowledge (Specification, Register sets, unchanged).
     - an assertion in ``tmn_regs`` that the copy equals ``reset_q`` in every
       cycle, in every bench run; run 009 for the failing case
   * - R19
     - With the staged set's gate on ``clk``, the timer gave the register
       reads one core cycle from the staged set to the read data register on
       ``clk_cfg``, though the staged set only changes at ``clk_cfg`` edges.
       The read mux over 2,600 bits missed by 164 ps at global route.
     - medium
     - The staged gate's enable includes ``cfg_enable``, the ``clk_cfg``
       gate's own enable, so its paths to ``clk_cfg`` registers are a
       multicycle path of two core cycles in the functional constraints.
     - an assertion in ``tmn_regs`` that the staged gate opens only with
       ``cfg_enable``, in every cycle of every bench run (seen to fail with
       ``cfg_enable`` taken out of the enable); run 009 for the failing case
   * - R20
     - The clock tree was patched rather than built: after the builder, a step
       re-hung the gates, moved port registers and split wide leaves, and the
       split copies doubled the load of the nets above them. Run 015 ended with
       189.5 ps of register skew at SS, 82.6 ps of clock slew at TT and a hold
       miss of 115.6 ps behind an overloaded net, after 6,295 hold buffers.
     - high
     - The builder balances every gated branch; ``clk_cfg``'s generated clock,
       through which it found no path, is taken out during the build. Nothing
       is moved afterwards but the memories' clock buffers (Floorplan, clocks
       and power, Clocks).
     - run 019: 120 ps of skew at SS and 106 at FF on global-route parasitics,
       4,153 hold buffers. Run 022: with a fanout limit of 8 cluster buffers
       on each net above the leaves during the build (``TMN_CTS_MAX_FANOUT``),
       96 ps at SS and 83 at FF, and 1,389 hold endpoints failing before any
       hold repair against 2,456 for the tree without it. Not met by the
       tree alone: clock slew at register pins (121 ps at SS on global-route
       parasitics, on a leaf of the active set) and port registers (up to
       49 ps after the mean there), which the ECO's clock step corrects on
       the routed tree (R28, R29). Run 027: register skew 103.3 ps at SS and
       95.2 ps at FF routed, sign-off ``clocks`` passes
   * - R21
     - The timing ECO was not part of ``make final``, and its detailed route
       stalled at 737 violations (run 017), the nets that kept their wires
       having lost their guides.
     - high
     - The ECO is a stage of ``make final`` in eight steps; every net keeps
       its guides, the nets on cells beside a changed cell are laid again
       too, and the route runs in a session of its own. A failed route is
       tried again, up to twice, with the nets that it named (DRT-1231,
       DRT-0206) unrouted as well, and only then is the whole design
       routed again. The repairs time the nets that they make on placement
       estimates beside the routed SPEF, and setup is repaired again after
       hold.
     - run 023: the route of 2,715 nets stopped after its third iteration
       (DRT-0206, three nets that kept their wires each left with a pin
       unreached). Run 024: the same on two of those nets, and the fallback
       routed the whole design again; the cause is R27. Since run 025 the
       repairs, the route and the threshold-voltage pass run a second time
       after a full route (the ``@again`` steps of ``make eco``). Run 025:
       DRT-1231 on two untouched scan-enable pins in the third iteration;
       its retry was cut off with the machine in its first iteration. Run
       026, ``make signoff`` of the whole flow: the incremental route of
       3,161 nets ended with 0 violations after its sixth iteration, with no
       retry and no fallback, and sign-off's routing, DRC and LVS passed
   * - R22
     - The worst setup path of run 015 was 25 repeaters in series on a
       histogram write-mask net: the placement's slew repair judged each
       junction of the pin column with the first driver's resistance and put
       a buffer at every pin. 184 chains of six or more repeaters stood on
       timed paths of run 015's final layout, 20 of them on the mask nets.
     - medium
     - Buffer trees on nets that reach 16 or more memory pins, ahead of the
       placement's repair (``flow/tmn/mask_tree.tcl``).
     - ``scripts/repeater_chains.tcl`` (seen to fail on bad inputs); on run
       013's placement the mask endpoints went from -26.0 to +586 ps. Run
       026 took the trees through a whole layout to sign-off, with setup met
       at every corner (+4.7 ps at SS, on ``rst_n``), and on its final
       layout the script counted 145 chains of six or more repeaters on
       timed paths (98 of them mostly hold buffers, on short paths), none on
       a mask net; the worst, 11 repeaters on ``rst_n``'s trunk, is the
       setup-critical path at +4.7 ps
   * - R23
     - Hold at ``clk_cfg`` registers was repaired nowhere, since OpenSTA mixes
       the corners' latency up to the divider gate when both are loaded, so
       shift-mode hold into those registers was left to chance.
     - medium
     - Those checks are repaired with one corner loaded at a time, after the
       tree and again after routing (``flow/tmn/hold_cfg.tcl``,
       ``flow/tmn/eco_cfg.tcl``), with ``scan_en`` released. Since run 022
       the checks launched from ``clk_cfg`` registers are in that scope too:
       with both corners loaded OpenSTA misreads their launch the same way
       (-162 ps on a bin-store scan input after an AXI read-data register).
       Since run 024 the ECO repairs hold from the input ports in the shift
       mode as well (``flow/tmn/eco_shift.tcl``), with ``scan_en`` released
       so that the scan flops' D pins are timed as sign-off times them.
     - run 019: 8.4 ps at FF and 37.4 ps at SS before repair, 3 buffers.
       Run 023's sign-off: functional hold met, shift-mode hold -19.0 to
       -21.4 ps at 39 to 49 AXI inputs. Run 024: the shift step found 50
       endpoints below zero (worst -33.8 ps at SS) and repaired them with 98
       buffers; sign-off figures in its record
   * - R24
     - Detailed routing peaked at 47.8 GB at 14 threads, with swap, on a 47 GB
       machine.
     - low
     - Detailed routing is pinned to a thread count (``TMN_ROUTE_THREADS``),
       so that it repeats exactly. Its memory does not follow the thread count
       (run 020: 47.7 GB at 8 threads; run 017's ECO route 46.9 GB), so
       nothing large runs beside it, and the pin is 12 of the 15 cores.
     - run 020 and run 022; not met: the peak is still above the machine's
       memory
   * - R25
     - Hold was repaired ahead of global routing on placement parasitics, and
       global routing then widened the register skew by about 35 ps: on run
       019's tree its 4,153 buffers left 2,401 endpoints within the 10 ps
       margin on global-route parasitics, which took 3,719 more.
     - high
     - Hold is repaired in the repair stage after global routing, on its
       parasitics, after slew and setup (``flow/tmn/grt_repair.tcl``); the
       hook ahead of global routing is gone. The repair there runs to zero
       slack first and then to the margin, each call bounded at 2% of the
       instances in added buffers, and setup is repaired again after it.
     - run 022: one call to the margin spent its bound of 2,427 buffers in
       its first pass over 3,784 endpoints, one buffer a miss, and hold was
       not met; its buffers on ``rst_n``'s tree left 118 endpoints short of
       setup at SS (-108.0 ps). Run 023: the call to zero converged with
       2,092 buffers and the call to the margin with 3,250; one endpoint
       below zero in the repair's scope at FF (-0.8 ps), setup -17.7 ps at SS
       on ``rst_n``'s tree after the second setup repair
   * - R26
     - The write-mask trees gave a buffer and a net the same name
       (``mask_tree2973``), and OpenSTA read the extractor's inner nodes of
       such a net (``mask_tree2973:8``) as pins of the instance: more than
       1,000 STA-1652 warnings on every routed SPEF, and 63 nets, on the
       setup-critical mask paths, partly without parasitics.
     - medium
     - The trees name their nets ``mask_net`` (``flow/tmn/mask_tree.tcl``),
       and the ECO's first step renames any net that bears an instance's
       name before any extraction (``flow/tmn/eco_names.tcl``).
     - run 024: 63 nets renamed, no STA-1652 after; setup on the routed
       parasitics ahead of the ECO's repair -25.30 ps, TNS -116.61 ps,
       against -25.30 and -116.56 in run 023 (the mask paths were not the
       worst). Not covered: a run from placement with the renamed trees
   * - R27
     - The ECO's route stopped with DRT-0206 in runs 023 and 024: ``net9053``
       and ``_087307_`` kept their wires while the setup repair had swapped
       the A and B inputs of the AND2x4 cells that they reach (RSZ-0043), so
       each wire ended at the pin that the net had left. The ECO removed the
       wires of nets on added, resized and neighbouring cells only.
     - high
     - The ECO's snapshot holds each cell's connections as well as its
       master, and a net that moved between the pins of a kept cell loses
       its wires with the net that took its place (``flow/tmn/routed.tcl``,
       ``tmn_eco_unroute``).
     - a scratch probe on run 024's step-4 database: no net unrouted without
       a change, both nets of ``_240764_`` unrouted after its A and B inputs
       were swapped by hand. Run 026: the ECO's incremental route of 3,161
       nets met no DRT-0206 and ended with 0 violations (run 025's was cut
       off before it ended)
   * - R28
     - The routed tree still missed sign-off's clock limits after the tree
       work of R20: on run 024 port registers up to 84.7 ps after the
       register mean at SS (limit 47.15) and clock slew up to 100.8 ps at TT
       at 14 pins (limit 60), on branches that the routes laid differently
       from the tree step's estimate (run 023, the same tree: 53.7 ps).
     - medium
     - The ECO's first repair step hangs each port register beyond the
       window, less a 10 ps margin, and each clock pin with a slow edge, on
       a nearby net of its own branch of the routed tree whose pins see the
       clock inside the window, a port register as near its own arrival as
       the window allows (since 61e31d6; moved to the mean in run 025, the
       port registers took ``rst_n``'s setup from -18.3 to -37.3 ps), at
       most six moved pins a net (``flow/tmn/eco_clock.tcl``); the hold and
       setup repairs follow it.
     - run 025's clock step on run 024's layout: 94 port registers from
       37.3 to 88.8 ps after the mean at SS to between -9.7 and +14.0 ps on
       their new nets' nearest pins, and 14 clock pins from 67.2 to 105.5 ps
       of slew to at most 26.9 ps there (108 pins, 48 clock nets routed
       again; run 025 was cut off before its route). Run 026's sign-off:
       clock slew met (50.2 ps at TT at worst, from 100.8); port registers
       6 of 307 over 47.15 ps (worst 61.7 ps at SS, from 84.7 with 11 over),
       for the causes in R29. Run 027 (the clock step of R29): port registers
       within 37.4 ps of the mean at SS, clock slew 47.3 ps at TT, sign-off
       ``clocks`` passes
   * - R29
     - After run 026's ECO, sign-off found six port registers 51 to 62 ps
       from the register mean (limit 47.15) and one hold check at FF 0.65 ps
       short. The ECO's clock step took its port registers from the tree
       builder, which leaves out the scan chains' ends (``scan_in`` and
       ``scan_out`` have port budgets in the functional mode, and the first
       register of chain 1 was the worst); it judged a moved register's new
       net at that net's nearest pin on its old wires, while the route then
       put the moved registers' clock 6 to 17 ps later than the placement
       estimate that the repairs after it used; and three input registers
       found no net within 40 um. The late clock at a moved register is
       also what left the hold check short: the hold repair had timed it on
       the estimate.
     - high
     - Since 2f611c0 the clock step counts the scan chains' ends, judges a
       port register's new net by its latest pin, moves a port register
       beyond 10 ps inside the limit to 15 ps inside it, and looks up to
       60 um for one that finds no net nearer (``flow/tmn/eco_clock.tcl``).
       A last step reads the ECO's routed result at each corner alone and,
       when setup, hold, a port register's clock or clock slew misses,
       runs the ECO's steps again on the new wires
       (``flow/tmn/eco_check.tcl``, the ``@again`` steps).
     - the check, run on run 026's ECO result, flagged 10 port registers at
       SS and hold -0.6 ps with 6 port registers at FF, as sign-off had
       (seen to fail on that input); re-timing run 026's databases showed
       the 6 to 17 ps (run 026's record). Run 027, the changed ECO on run
       026's routed layout: round 1 moved 52 clock pins, none left without a
       net, and its check found hold -0.25 ps at FF into a moved port
       register; round 2 mended it with 47 hold buffers, and sign-off passed
       every check (hold +6.8 ps at FF, port registers within 37.4 ps). The
       trigger still reads derated arrivals, so round 2 moved 11 registers
       that sign-off held inside the limit

The same readings found these parts of the plan sound: the 32-cycle stage sum,
the curve and histogram capacity per lane, one bank read per pixel per lane, the
knot read (about 470 ps of 915 ps with a 10% macro derate), the multipliers in two stages per product, the
port budgets, configuration sampling across the strip, the outline at 52%
utilization, channel and routing room, hold at the bank inputs with the early bank
clock, the SLVT share and the cell-count range. Static IR drop could not be judged
from the plan, which gives no strap widths or pitches, and it is first checked on
the first full layout.
