Clock step reworked
===================

Run 010 (``build/tmn10``) is the clock step alone, four threads, on run 009's
placed database, with the clock step of commit bcad87f: the gates moved up the
tree as in run 009, each memory on one root tree net near it (a micron counted as
2 ps, one memory a net), the setup repair bounded and the hold repair in a call of
its own.

.. list-table::
   :header-rows: 1

   * - item
     - run 009
     - run 010
   * - setup WNS / TNS after repair (SS, placement parasitics)
     - -15.6 ps / -0.47 ns
     - -30.5 ps / -1.59 ns
   * - hold WNS after repair (FF)
     - -412 ps
     - -151 ps
   * - hold endpoints failing before repair
     - 9,447
     - 8,489
   * - hold buffers inserted
     - 199
     - 185
   * - time
     - 27 min
     - 25 min

The hold repair stopped again with most endpoints unrepaired
(``RSZ-0064 Unable to repair all hold checks within margin``), though no iteration
bound applied: the worst endpoints are scan inputs on hops between ``clk_core`` and
``clk_cfg`` registers (for example ``u_axil.reg_rd_addr[3]/SI``), which the flow
times for setup as well because its SDC leaves ``scan_en`` free, so a hold buffer
there would break setup. The next steps are a stitch that keeps each chain's
``clk_cfg`` registers together, and a kept register copy of ``reset_q`` for the
gates (run 009). That RTL change passed the bench, coverage and mutants here but
was not committed, since no clean-checkout CI run could be made beside the
running detailed route.

This database was not routed.
