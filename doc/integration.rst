Integration notes
=================

LOBLOLLY-TMN is a flat hard block in ASAP7 that tone-maps two pixels per cycle at
1.06 GHz for one 7680x4320 canvas. It contains 24 SRAM macros and 154,204
standard cells as synthesized (run 029), and it is placed in a strip of about
3.5:1 between the video decoder cluster to the north and the DDR PHY row to the
south. Its ports and registers
are specified in :doc:`interface`.

Clocks
------

The block has one clock input. ``clk`` carries ``clk_core`` (943 ps) in function
and ``clk_scan`` (10 ns) in scan shift. The AXI4-Lite port runs on ``clk_cfg`` at
530 MHz, which the block makes by letting every second edge of ``clk`` through a
clock gate. The two clocks are therefore synchronous, and no port needs a
synchronizer.

``clk_cfg`` must rise together with the fabric's 530 MHz clock that drives the
AXI4-Lite master. The chip's divider that makes the fabric clock also drives
``cfg_phase``, which is high in the core cycle that starts with each rising edge
of the fabric clock. We register ``cfg_phase`` without reset and use it as the
enable of the gate. Because the gate latches its enable while ``clk`` is low, a
registered phase that is high after edge 1 lets edge 2 through. In the example
below the fabric clock rises at core edges 0, 2 and 4, and so does ``clk_cfg``.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - core edge
     - 0
     - 1
     - 2
     - 3
     - 4
   * - fabric clock
     - rises
     - falls
     - rises
     - falls
     - rises
   * - ``cfg_phase`` after the edge
     - 1
     - 0
     - 1
     - 0
     - 1
   * - registered phase after the edge
     - 0
     - 1
     - 0
     - 1
     - 0
   * - ``clk_cfg``
     - rises
     -
     - rises
     -
     - rises

The phase of ``clk_cfg`` comes from the input and not from a counter, so a reset
of the block leaves it unchanged. The gate keeps running while ``rst_n`` is low,
so that the ``clk_cfg`` registers see the reset. For the same reason ``clk`` must
run and ``cfg_phase`` must keep toggling while ``rst_n`` is low.

The port budgets below are counted from the mean arrival of the clock at the
block's registers. They assume a BUFx4 driver on each input and a 10 fF load on
each output. The chip balances the fabric clock at the AXI4-Lite master against
the block's insertion delay, which the Liberty model gives.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``pix_in_*``, ``rst_n``, ``cfg_phase``
     - ``clk_core``
     - input delay 380 ps
   * - ``pix_out_*``
     - ``clk_core``
     - output delay 450 ps
   * - ``s_axil_*``, ``cfg_irq``
     - ``clk_cfg``
     - input and output delay 1,000 ps of the 1,886 ps cycle
   * - every port in scan shift
     - ``clk_scan``
     - input and output delay 4 ns of the 10 ns cycle

Pixel stream
------------

Pixels arrive in pairs, pixel 0 for lane 0 and pixel 1 for lane 1, and the
stream has no back-pressure. A pair captured at edge n is in the output register
after edge n + 32 with its markers and window tags, in both lanes and for every
setting. Every output bit is 0 in a cycle without ``pix_out_valid``.

The source must keep these rules:

* ``pix_in_valid`` may drop for any number of cycles inside a frame.
* No valid pair may arrive between a pair with ``eof`` and the next pair with
  ``sof``.
* If the ``eof`` pair is in the input register in cycle e, the next ``sof`` pair
  must not arrive before cycle e + 32. A new register set takes effect at
  ``sof``, and this keeps it away from the previous frame's last pairs.

The curve engine uses the gap after each frame. After the ``eof`` pair in cycle e
the engine is busy from cycle e + 1 through e + 4,387 and issues its accesses from
e + 20. It issues its last curve write in cycle e + 4,383. The compositor's gap of
8,192 cycles leaves 3,804 cycles to spare.

A ``sof`` pair that reaches the input register while the engine is busy is an
overrun. The engine issues no memory access from that cycle on, and the accesses
already issued reach the memories within 8 cycles, before the new frame reaches
the histograms. No pair is delayed or dropped, and the latency stays at 32
cycles. STATUS.overrun and IRQ_STATUS.overrun are set, and ``cfg_irq`` rises if
IRQ_ENABLE.overrun is set. The windows that the run did not finish keep old or
partly written curves, as the specification lists under Curve engine, Schedule,
and the runs that follow rebuild them.

Register port
-------------

The AXI4-Lite slave handles one write and one read at a time and always responds
OKAY. Its master must be clocked by the fabric clock that sets ``cfg_phase``.
``cfg_irq`` is a level on ``clk_cfg`` that is high while a bit of IRQ_STATUS and
its bit in IRQ_ENABLE are both set. It is registered at each ``clk_cfg`` edge from
IRQ_STATUS and IRQ_ENABLE as they stand in the core cycle before that edge, so it
rises at the first ``clk_cfg`` edge after done is set and falls one ``clk_cfg``
cycle after the write that clears the bit or the enable.

After reset the engine is off and the histograms do not count, because
CTRL.enable resets to 0 and belongs to the register set. Software writes the
global and window registers and then writes CTRL with enable and update set. The
set takes effect at the next ``sof``. From then on the engine runs in every gap
and sets IRQ_STATUS.done at the end of each run.

Reset
-----

``rst_n`` is active low and synchronous to ``clk`` on assertion and on release,
and it must be held low for at least 16 core cycles. The block has no reset
synchronizer, so ``rst_n`` must come from logic timed on ``clk_core`` within the
input budget above. While ``rst_n`` is low, pairs at the input are discarded and
the engine is idle. The outputs behave as follows.

.. list-table::
   :header-rows: 1

   * - output
     - while ``rst_n`` is low
     - after ``rst_n`` rises
   * - ``pix_out_valid``
     - 0
     - 0 until the first pair captured after reset leaves, 32 cycles later
   * - other ``pix_out_*``
     - 0
     - 0 in every cycle without ``pix_out_valid``
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - 0 from the first ``clk_cfg`` edge that samples ``rst_n`` low
     - high for one ``clk_cfg`` cycle when a transfer is accepted
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - 0 from the first ``clk_cfg`` edge that samples ``rst_n`` low
     - 0 until a transfer is accepted
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - 0
     - 0 (OKAY)
   * - ``s_axil_rdata``
     - no data
     - data only while ``s_axil_rvalid`` is high
   * - ``cfg_irq``
     - 0 from the first ``clk_cfg`` edge that samples ``rst_n`` low
     - 0 until an enabled interrupt is set (IRQ_ENABLE resets to 0)
   * - ``scan_out``
     - 0
     - 0 while ``scan_en`` is 0

From the first cycle out of reset, the engine initializes the memories. It writes
a unity-gain curve into all 16 curve banks at once over 256 cycles and clears the
8 histogram banks in the first 128 of those cycles. STATUS.init is set 264 cycles
after the first edge that samples ``rst_n`` high. Pairs that enter before then
pass with unity gain and are not counted, and a frame that ends before then
starts no engine run. Every register returns to its reset value.

A reset in mid-frame ends that frame. The block leaves reset outside a frame and
counts nothing until the next ``sof`` pair, so the source should restart the
stream at a frame start. Pairs before it are processed as usual and are not
counted.

A reset of the block discards every AXI4-Lite transfer that it has accepted. A
write whose address and data were taken gets no response, and a read that was
taken gets no data. A master that still waits for either would hang the fabric.
The AXI master port connected to the block must therefore be held in reset
whenever ``rst_n`` is low, so that both leave reset idle. The testbench's master
follows the same rule.

Pins
----

The pins follow the data flow along the strip. Pixels enter at the west end and
leave at the east end, on M4. The AXI4-Lite group and ``cfg_phase`` sit on the
north edge within 60 um of the west corner, next to the configuration registers,
and ``clk``, ``rst_n`` and ``scan_en`` sit in the middle of the north edge, all on
M5. No pin is placed on the south edge, which faces the DDR PHY row. Each bus is
placed from its high bit to its low bit, and the LEF gives the exact positions.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - count
   * - west, north to south
     - ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eol``, ``pix_in_eof``,
       ``pix_in_rgb0``, ``pix_in_win0``, ``pix_in_rgb1``, ``pix_in_win1``.
       ``scan_in[i]`` is placed among them beside the i-th eighth of the edge
       from the south, where its chain starts.
     - 80
   * - east, north to south
     - ``pix_out_*`` in the order of the west edge, with ``scan_out[i]`` beside
       the i-th eighth from the south
     - 80
   * - north, west to east, from 2 um to 58 um
     - ``s_axil_awaddr``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``,
       ``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``, ``araddr``,
       ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid``, ``rready``,
       then ``cfg_irq`` and ``cfg_phase``
     - 108
   * - north, within 2 um of the middle, west to east
     - ``scan_en``, ``rst_n``, ``clk``
     - 3
   * - south
     - none
     - 0

Power
-----

The block's power pins are its VDD and VSS straps on M9, and the LEF gives their
pitch and offset. M8 and M9 carry the chip's grid over the block, and the chip
connects to these straps. Signals inside the block use M1 to M7 only. Static IR
drop inside the block is held to 2% per rail, measured from the M9 straps, so the
chip's own drop down to the straps adds to it.

Scan
----

Every register is a scan flop, and the flops are stitched into 8 chains by
location. Chain i runs from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on
the east edge, where the last flop's output is gated with ``scan_en``, so that
``scan_out`` is 0 in function. In shift mode ``clk`` carries ``clk_scan`` at 100 MHz and
``scan_en`` is high. ``scan_en`` is also the test enable of every clock gate,
including the ``clk_cfg`` gate, so every flop shifts on each edge of ``clk``.

Every stage of a chain inverts, because the ASAP7 scan flop has only an inverted
output and its QN feeds the next flop's SI. A chain of odd length therefore
returns its data inverted. The scan insertion reports the length of each chain,
and the test program takes the parity from it. In function ``scan_en`` must be
held at 0. The memories are not on the chains, and the block must be reset after
a scan test, which also initializes them again.

Hand-off
--------

``make views`` builds the hand-off views from the final database (``6_final.odb``, with the
flow's ``6_final.gds``) into ``views/`` of the flow's work folder, and reads each one back with
the tool that takes it. ``make signoff`` runs it after the project's own checks. The timing
views are made at SS, TT and FF, each with the platform's Liberty for the flow's
threshold-voltage flavours and the memories' typical-only views.

The figures in this section come from ``make views`` and sign-off in run 029 (RTL bbf486e, flow
of commit da6ba5c), whose sign-off passed every check.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``tmn_top.gds``
     - The flow's own layout. KLayout reads back one top cell, ``tmn_top``, on the LEF outline
       (479.52 x 138.24 um). The memories in it are empty cells, because the kit gives
       them as abstracts only, and their layout comes from the memory release when the chip
       is merged.
   * - LEF
     - ``tmn_top.lef``
     - Abstract written by ``write_abstract_lef -bloat_occupied_layers``, with the outline, 271
       signal pins, VDD and VSS, and the obstructions.
   * - Liberty
     - ``tmn_top_SS.lib``, ``tmn_top_TT.lib``, ``tmn_top_FF.lib``
     - Timing model of the functional mode at each corner, written by ``write_timing_model``
       from the final database and that corner's SPEF.
   * - netlist
     - ``tmn_top.v``, ``tmn_top.pg.v``
     - Verilog of the final database without and with supply pins. Fill, tap and decap cells are
       left out. The netlist with supply pins links with the kit's LEFs, and none of its 158,810
       instances has an open supply pin.
   * - SPEF
     - ``tmn_top.SS.spef``, ``tmn_top.TT.spef``, ``tmn_top.FF.spef``
     - Routed parasitics. The three files hold the same extraction, because ASAP7 has one set of
       extraction rules.
   * - SDC
     - ``tmn_top.func.sdc``, ``tmn_top.shift.sdc``
     - Each mode's constraints (``func`` from ``tmn_func.sdc`` and ``tmn_func_paths.sdc``,
       ``shift`` from ``tmn_shift.sdc``) written as one plain file on the routed block at SS.
       Read back, each gives the same slack as the mode's own files.
   * - pin order
     - ``tmn_top.pins.csv``
     - Every signal pin with its direction, side, layer, place in the order of its side, and
       centre in um.

The memory plan (:doc:`memory_plan`) lists every macro instance with its shape and its place in
run 029's final database. ``scripts/check_withdrawn.py`` finds no 256x128 shape in that run's
synthesized and final netlists or in its GDS.

Abstract, pins and power
~~~~~~~~~~~~~~~~~~~~~~~~

Every layer from M1 to M9 is obstructed over the outline, so the chip routes nothing
across the block. The signal pins are on the edges as the Pins section gives them. The pin order
table counts north and south pins from west to east, and west and east pins from north to south.

.. list-table::
   :header-rows: 1

   * - edge
     - signal pins
     - layer
   * - north
     - 111
     - M5
   * - east
     - 80
     - M4
   * - west
     - 80
     - M4
   * - south
     - none
     -

The power pins are VDD and VSS, 44 straps each on M9, 1.6 um wide and running over the height of
the core. The chip's grid continues over the block on the block's own M8 and M9 straps and joins
it at these pins.

Timing model
~~~~~~~~~~~~

Every arc of the model is to ``clk`` rising. ``clk_cfg`` is not in the model, because a clock
made inside the block cannot carry an arc of a model. The ``clk_cfg`` registers are timed from
``clk`` through their gate, so the AXI4-Lite ports also have their arcs to ``clk``. The chip
must time them as two-cycle paths between the ``clk`` edges that coincide with rising edges of
the fabric clock, with the budgets of the Clocks section.

The model is written with no driving cell on the inputs, because ``write_timing_model`` would
count the clock port's driving cell into every arc, and the chip's own clock driver would then
be counted twice. It has no derate either, so the chip applies its own OCV to it. VDD and VSS
appear in it as plain pins.

The model carries only the late clock-to-output of each output. The earliest arrival at an
output can come up to 40 ps sooner (33.5 ps measured at SS in run 029), so the chip must keep 40 ps of hold
margin on every path that starts at an output of the block.

``make views`` holds each corner's model to the block's own flat timing (OpenSTA on the netlist
and SPEF views) at 30 sampled ports, 16 inputs and 14 outputs, with every port delay at 0
against ``clk``. Setup, hold and the late clock-to-output may differ by
``TMN_MODEL_TOLERANCE_PS`` (5 ps), and the early clock-to-output by
``TMN_MODEL_EARLY_TOLERANCE_PS`` (40 ps), both set in ``flow/views.mk``. The largest differences
on run 029 were these (ps):

.. list-table::
   :header-rows: 1

   * - corner
     - setup and hold
     - late clock-to-output
     - early clock-to-output
   * - SS
     - 0.00
     - 2.39
     - 33.46
   * - TT
     - 0.00
     - 2.09
     - 23.64
   * - FF
     - 0.00
     - 1.86
     - 18.95

There is no model of the scan shift mode. Its port budgets are in the ``shift`` SDC.

Estimates
~~~~~~~~~

The memories have a typical view only, and the same view is read at every corner. Every path
through a memory (the knot reads, the histogram updates and the curve engine's accesses) is
therefore an estimate at SS and FF as much as at TT, in the block's sign-off figures and in the
views. The block's constraints give the memories' cells a 10% derate in place of the 5% on other
cells to cover that. The model is written without derates, so wherever a memory takes part in one
of its figures that 10% is lost, and the chip's own OCV does not restore it.

IR drop
~~~~~~~

Sign-off's ``ir`` check on run 029 gives a static drop of 1.31% on VDD and 1.18% on VSS at the
worst pin, against the block's 2% per rail. It uses the bench workload's power with 4 mW for each
``fakeram_256x64`` and 5 mW for each ``fakeregfile_128x64``, and it takes the M9 straps as the
sources (:doc:`floorplan`, Power grid). The drop in the chip's grid down to those straps is not
in that figure and adds to it. If the chip holds the sum to 2% of the rail, its own grid may drop
at most 0.69% on VDD and 0.82% on VSS at the block's straps. How the rail budget is shared
between the chip and the block is for the chip to set.

Rules for each instance
~~~~~~~~~~~~~~~~~~~~~~~

The chip carries four instances, one per canvas, and each one must be connected by these rules.
The sections named give the reasons.

.. list-table::
   :header-rows: 1

   * - port
     - rule
     - section
   * - ``clk``
     - The core clock, 943 ps in function and 10 ns in scan shift. It must run while ``rst_n``
       is low. The fabric clock at the instance's AXI4-Lite master is balanced against the
       block's insertion delay.
     - Clocks
   * - ``cfg_phase``
     - Comes from the divider that makes the 530 MHz fabric clock of the instance's AXI4-Lite
       master, high in the core cycle that starts with each rising edge of that clock. It keeps
       toggling while ``rst_n`` is low and is timed on ``clk`` with 380 ps outside the block.
     - Clocks
   * - ``s_axil_*``, ``cfg_irq``
     - The master is clocked by that fabric clock. Paths are timed as two-cycle paths on the
       ``clk`` edges that coincide with its rising edges, with 1,000 ps of the 1,886 ps cycle
       outside the block. The master is held in reset whenever ``rst_n`` is low.
     - Clocks, Register port, Reset
   * - ``rst_n``
     - Active low, synchronous to ``clk``, at least 16 core cycles, and driven by logic timed on
       ``clk``, because the block has no reset synchronizer. The pixel source should restart at a
       frame start after it.
     - Reset
   * - every output
     - 40 ps of hold margin on the paths that start there.
     - Timing model above
   * - ``scan_en``
     - Held at 0 in function, high in scan shift with ``clk`` at 100 MHz. The block is reset
       after a scan test.
     - Scan
