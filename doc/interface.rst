Interface
=========

This is what the block shows at its ports and registers. The numerics behind the
pixel outputs and the engine's schedule are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps in function, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - ``clk_core``
     - synchronous reset, active low, at least 16 cycles
   * - ``cfg_phase``
     - in
     - 1
     - ``clk_core``
     - high in the core cycle that starts with each rising edge of the fabric's 530 MHz clock
   * - ``pix_in_valid``
     - in
     - 1
     - ``clk_core``
     - a pair is present
   * - ``pix_in_sof``, ``pix_in_eol``, ``pix_in_eof``
     - in
     - 1 each
     - ``clk_core``
     - first pair of a frame, last pair of a line, last pair of a frame
   * - ``pix_in_rgb0``, ``pix_in_rgb1``
     - in
     - 30 each
     - ``clk_core``
     - pixel 0 and pixel 1, R[29:20], G[19:10], B[9:0], 10-bit codes
   * - ``pix_in_win0``, ``pix_in_win1``
     - in
     - 4 each
     - ``clk_core``
     - window tag of each pixel
   * - ``pix_out_*``
     - out
     - as the inputs
     - ``clk_core``
     - the pair 32 cycles later; every bit is 0 while ``pix_out_valid`` is 0
   * - ``s_axil_*``
     - in/out
     - AXI4-Lite, 12-bit address, 32-bit data
     - ``clk_cfg``
     - register port
   * - ``cfg_irq``
     - out
     - 1
     - ``clk_cfg``
     - level interrupt, IRQ_STATUS and IRQ_ENABLE
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - scan shift enable, 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``clk_scan``
     - chain inputs and outputs; ``scan_out`` is 0 in the RTL and is connected by the scan insertion

The markers, window tags and valid pass through with the pair unchanged. The
stream has no back-pressure. ``sof``, ``eol`` and ``eof`` are only read on a valid
pair, and a pair may carry ``sof`` and ``eof`` together.

Pixel stream rules
------------------

* Valid may drop for any number of cycles inside a frame.
* No valid pair may arrive between a pair with ``eof`` and the next pair with
  ``sof``. The output for such pairs is not specified.
* The next ``sof`` pair must come at least 32 cycles after the ``eof`` pair,
  so that a new register set never meets the previous frame's last pairs.
* After the ``eof`` pair in cycle e the engine is busy from cycle e + 1 through
  e + 4387 and issues its accesses from e + 20. A ``sof`` in that time is an
  overrun (see :doc:`specification`, Curve engine).

AXI4-Lite slave
---------------

The slave handles one write and one read at a time. A write is accepted when
``awvalid`` and ``wvalid`` are both high: ``awready`` and ``wready`` rise together
for one cycle, in the ``clk_cfg`` cycle after the first ``clk_cfg`` edge that
samples both valids high while no write response is waiting, and ``bvalid``
follows in the next cycle and stays high until ``bready``. A read is accepted with
``arready`` for one cycle, which rises likewise after ``arvalid`` while no read
response is waiting, and ``rvalid`` follows in the next cycle with the data and
stays high until ``rready``. No new
write is accepted while ``bvalid`` is high, and no new read while ``rvalid`` is
high. ``bresp`` and ``rresp`` are always OKAY (0). Addresses are byte addresses;
bits 1:0 are ignored. ``wstrb`` selects the bytes written. Unused addresses read 0
and ignore writes.

A read and a write of the same register accepted on the same ``clk_cfg`` edge
return the value from before the write. The write and read channels are
otherwise independent, and their order is free.

Registers
---------

A read accepted at a ``clk_cfg`` edge returns CTRL, STATUS and IRQ_STATUS as they
stand in the core cycle before that edge.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x544D4E01
     - block identifier and version
   * - 0x004
     - CTRL
     - 0 enable, 1 update
     - RW, update W1S
     - 0
     - enable: the engine runs and the histograms count (part of the set).
       update: request a copy of the staged set at the next ``sof``; reads 1
       until the copy is taken
   * - 0x008
     - STATUS
     - 0 init, 1 busy, 2 overrun, 31:16 frames
     - RO, overrun W1C
     - 0
     - init: memories initialized. busy: engine running, 0 during
       initialization. overrun: sticky, set at an overrun. frames: completed
       engine runs, wraps at 16 bits
   * - 0x00C
     - IRQ_ENABLE
     - 0 done, 1 overrun
     - RW
     - 0
     - interrupt enables
   * - 0x010
     - IRQ_STATUS
     - 0 done, 1 overrun
     - W1C
     - 0
     - done: an engine run completed. overrun: an overrun occurred
   * - 0x014
     - PEAK
     - 23:0
     - RW
     - 1677722
     - wall's peak, linear u0.24 (1,000 cd/m2)
   * - 0x018
     - BLACK
     - 23:0
     - RW
     - 84
     - wall's black, linear u0.24 (0.05 cd/m2)
   * - 0x01C
     - KNEE
     - 23:0
     - RW
     - 1258291
     - soft-clip knee, linear u0.24 (750 cd/m2)
   * - 0x020
     - LUMA_R
     - 15:0
     - RW
     - 1742
     - wall's luminance row, R coefficient, s2.13
   * - 0x024
     - LUMA_G
     - 15:0
     - RW
     - 5859
     - G coefficient
   * - 0x028
     - LUMA_B
     - 15:0
     - RW
     - 591
     - B coefficient
   * - 0x100 + 0x40 w
     - WIN_CFG[w]
     - 1:0 tf, 14:8 clip ratio, 19:16 tau
     - RW
     - tf 0, clip ratio 4, tau 4
     - window w (0 to 15) transfer function, clip ratio and time constant
   * - 0x104 + 0x40 w + 4 n
     - WIN_MAT[w][n]
     - 15:0
     - RW
     - 8192 for n = 0, 4, 8, else 0
     - matrix coefficient n = 3 x row + column, s2.13

Unused bits read 0. Registers from PEAK upward, with CTRL.enable, form the staged
set; reads return the staged values. CTRL.update, STATUS and IRQ_STATUS are not
part of the set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI read and write of one register on the same edge
     - the read returns the old value, the write takes effect
   * - write of 1 to CTRL.update while a request is pending
     - no effect, one copy is taken at the next ``sof``
   * - CTRL.update written in the cycles around a ``sof``
     - an update accepted at or before the ``clk_cfg`` edge that captures the
       ``sof`` pair is taken at that ``sof``, and one accepted later at the next
       ``sof``, never half; CTRL.update reads 0 once it is taken
   * - write to a staged register while an update is pending
     - the copy takes the value present in the ``sof`` cycle
   * - engine access and pixel access to one memory
     - cannot meet: the engine owns the memories only between ``eof`` and ``sof``,
       and stops at an overrun before the new frame reaches them
   * - write to a register that the engine is using
     - the engine uses the active set, so it sees the write only after an update
   * - W1C of STATUS.overrun or IRQ_STATUS in the cycle an event sets it
     - the event wins, and the bit stays 1: a W1C accepted at ``clk_cfg`` edge k
       does not clear a bit that an event sets at core edge k or k - 1
   * - a pixel's histogram update and the engine's clear of that counter
     - cannot meet (see the engine row)
   * - two same-bin updates in consecutive cycles, or from both lanes
     - both are counted
