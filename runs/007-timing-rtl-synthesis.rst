Timing RTL at synthesis
=======================

Run 007 (``build/tmn7``) synthesized commit 6684c30, which carries the fixes that
runs 005 and 006 named:

* the histogram's bank and half selects registered once per 16-bit slice, kept apart;
* the active register set's clock-gate enable formed a cycle ahead and registered
  (``copy_q``), and the reset seen by the register sets through a register
  (``reset_q``);
* the status words joining the register read mux at its last level;
* the gamut and luminance carry-save trees cut at six rows, with the gamut's two
  alignment stages given to the luminance row (same 32-cycle latency);
* Booth digits registered a stage ahead of every product, one linear copy per
  matrix row, and the lane settings kept apart per lane (synthesis had merged
  ``luma_q`` of both lanes into one register across the strip);
* a kept Kogge-Stone adder (``tmn_prefix_add``) in place of ``+`` on the wide
  adds. Run 005's worst gamut, luminance, engine and fill paths were ripple chains
  of 17 to 30 ``MAJx2``: ABC's delay script accepts them against its wireless
  model.

.. list-table::
   :header-rows: 1

   * - item
     - run 005
     - run 007
   * - cells after synthesis
     - 151,746
     - 149,683
   * - area (um2, with the memories)
     - 32,387
     - 32,683
   * - synthesis time
     - 12 min 44 s
     - 9 min 38 s

Slack at SS on the synthesized netlist, with no wire and no placement (OpenSTA on
``1_synth.v``, ``constraints/tmn_func.sdc``), worst endpoint of each class:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
   * - gamut ``partial_q``
     - +310
   * - luminance ``pair_q``
     - +481
   * - gain ``partial_q``
     - +238
   * - engine ``fill_word``
     - +454
   * - histogram ``last_count``
     - +79
   * - histogram bank write data
     - -196

The histogram loop was the one class that failed before any wire: the bank's
clock-to-output (240 ps), the bank and half selects, the increment and the write
data to four banks in one cycle::

    u_hist.g_bank[1].u_bank.u_sram/rdata_out[33]    240
    AO22, AO221, INV, OA222                          368
    OR3 x 5, OR2, BUF (increment)                    729
    OAI21, AND3 (8 loads, 40 fF)                    1061   slack -196

So the read was pipelined (commit 080f638): the counter's half is registered after
the bank read, and the increment has a cycle of its own, with the results of one
and two pixels ahead forwarded. The run was stopped in placement repair and
replaced by run 008 on that commit.

Not run: placement timing, clock tree, routing.
