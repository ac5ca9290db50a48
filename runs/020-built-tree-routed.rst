Built tree at detailed route
============================

Run 020 takes tree C of run 019 (the tree builder's own clusters, every gated branch balanced by
the builder, ``clk_cfg`` included) from global routing through the repair on its parasitics into
detailed routing, with the flow of commits 1440504 and 9d84a9e on run 013's
placement (frozen RTL f9fdff7). The placement is run 013's, so the write-mask nets still carry
their repeater chains: the buffer trees of ``flow/tmn/mask_tree.tcl`` act at the placement's
resize step, which this run did not repeat.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result (SS setup with the functional constraints)
   * - tree step (slow corner alone)
     - 4
     - 19 min 48 s
     - 1,195 clock buffers; registers 389 to 476 ps with the memories hung (placement
       parasitics); WNS -13.2 ps, TNS -0.02 ns after the step's repair
   * - hold at ``clk_cfg`` registers, fast then slow corner alone
     - 4
     - about 5 min together
     - 8.4 ps at FF, 3 buffers; 37.4 ps at SS, none
   * - hold step, global route
     - 4
     - 1 h 2 min 34 s, of which the router's pin access 33 min and the hold step 8
     - 3,112 endpoints, 4,153 buffers; no overflow, 1,360,973 um
   * - repair on global-route parasitics
     - 6
     - about 15 min
     - before: setup -213.6 ps, TNS -19.8 ns, slew up to 528 ps; 350 slew violations fixed (624
       buffers), then setup -64.0 ps, TNS -0.48 ns (474 resized, 313 of them to a faster
       flavour, 35 buffers)
   * - detailed route
     - 8
     - stopped after 1 h 47 min
     - 61,166 violations after the first iteration (1 h 16 min; run 015: 48,541 at 14 threads),
       46,878 at 30% of the second; 1,104,437 um, 1,748,504 vias; 47.7 GB at its peak

The route was stopped in its second iteration, to free the machine for tree E's trial (run 021):
at its pace it needed about two hours more, and the ECO after it another route. Its first
iteration left more violations than run 015's, mostly end-of-line keep-out and shorts on M2
(19,011 and 8,554), which the later iterations of run 015 cleared from a similar start.

This tree was routed against the rule that a route starts only with setup within about 10 ps and
hold repaired: after the repair on global-route parasitics, setup was -64.0 ps (the write-mask
chains still in run 013's placement) and hold failed at 1,451 endpoints on those parasitics.
Nothing here was signed off, and the ECO stage was not reached. The ECO's first step, the hold
repair at ``clk_cfg`` registers with the fast corner alone, was run by itself on run 015's router
output (its extraction in a session of its own): routed hold -115.6 ps with the fast corner alone,
as sign-off found, and at the ``clk_cfg`` registers 4.66 ps, which 21 buffers took to 10.49 ps;
the wires of 11 nets were removed for the route.
