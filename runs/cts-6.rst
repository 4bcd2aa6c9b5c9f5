Clock tree of place-10, long wires split and setup repaired
==========================================================

route-5's extracted tree showed long tree nets taking up to three times their estimated delay, which spread the port registers 172 ps around their mean. The clock stage of 9adeeb1 therefore splits every tree wire over 60 um before balancing, and repairs setup on placement parasitics before the hold session. This is the first whole clock stage with both, on place-10 (build/flow of a work tree at 9adeeb1, ten threads). It took 4,232 s.

.. code-block:: text

   [INFO RSZ-0048] Inserted 270 buffers in 129 nets.
   balancing pass 3: latest sink 680.9 ps, 319 delay buffers added
   supply: 2171 of 2244 strong clock buffers span a strap pair after legalization
   setup repair: 803 of 3213 endpoints, WNS -194.3 ps before, -53.5 ps after, 148 buffers, 1,294 resizes
   hold pass 1: 7477 endpoints under 10 ps, worst -73.6 ps, 9,290 delay cells
   after repair: 25 endpoints under 10 ps, worst 0.0 ps

   stage 4_1_tree
   core_clk   max   worst    -53.5 ps  evt_ready -> u_events/u_port_gate/u_icg/ENA
   div4_clk   max   worst    -14.4 ps  g_bank[0] line_last[6] -> dma_be[11]
   setup_tns_ps -23320.7
   cells 140771
   utilization_pct 56.15

.. list-table::
   :header-rows: 1

   * - figure
     - cts-5 (place-9, no setup repair)
     - cts-6
   * - latest sink (ps)
     - 609.2
     - 680.9
   * - core_clk WNS (ps)
     - about -200
     - -53.5
   * - setup repair
     - ten moves in eight minutes, stopped
     - one pass of four, finished

Repair with propagated clocks now runs at the placement pace, as the divider change (abd1df2) meant it to. The split wires added about 100 ps of insertion delay, which moves core_clk further from its 350 ps target. The worst setup path is the event port's clock-gate enable from the evt_ready input, a port budget path, and was not read further.

The routed port-register spread, which the split was for, is not known until this tree is routed and extracted.
