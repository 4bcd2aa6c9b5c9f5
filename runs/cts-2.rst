Clock trees on the frozen RTL
=============================

The tree of run place-5 (RTL of 4998b0a) was built with the settings of cts-1 in 817 s, without repair. The RTL now has 222 clock gates instead of 284, and every gate enable comes from flops, so the gating checks no longer lead:

.. code-block:: text

   core_clk   max   worst   -204.3 ps  u_pipe/beat_start[0] -> u_pipe/beat_parse_data[220]
   core_clk   min   worst   -299.4 ps  divider flop -> phase_div2
   div2_clk   max   worst    +78.9 ps  scan_in[14] -> u_axil/w_data[9]/SI
   div4_clk   max   worst   -117.7 ps  scan_in[15] -> dma_data[10]/SI
   setup_tns_ps -246541.3

.. list-table::
   :header-rows: 1

   * - figure after the tree, no repair
     - cts-1 (3bf3442)
     - cts-2 (4998b0a)
   * - core_clk WNS (ps)
     - -288.7 (a gate enable)
     - -204.3 (parse data)
   * - setup TNS (ns)
     - -440
     - -247
   * - core_clk insertion at SS, min to max (ps)
     - 499 to 632
     - 477 to 628
   * - core_clk skew at SS (ps)
     - 133
     - 151
   * - div2_clk, div4_clk insertion at SS (ps)
     - 515, 605
     - 544, 579
   * - worst crossing skew at SS (ps)
     - 120
     - 116

The insertion delay and skew still miss the plan's 350 and 420 ps and 80 ps (make clock-report, placement parasitics). The div2_clk tree now spreads 111 ps, with the AXI4-Lite read data registers late. The scan-input paths into the DMA output flops fail by the port budget, which counts from the mean clock arrival, so the flops at the far end of the strip lose to the tree's skew. Hold is led by the phase flags behind the divider flops, as before. Global routing of this tree was started without repair.
