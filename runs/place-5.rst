Fifth placement, RTL of 4998b0a
===============================

The fifth run placed the RTL of commit 4998b0a (the frozen RTL), with the digest-loop, staging-lookup and clock-gate changes, at one parse slice and six threads. Synthesis gave 125,230 cells with 222 clock gates, 284 before. Global placement took 3,470 s and detailed placement with repair 1,869 s, both beside a detailed route. Repair started at -295.2 ps, at a header/tail SRAM data input.

.. code-block:: text

   core_clk   max   worst    -93.5 ps  div2_rst -> u_ingress/slot_header[1428]
   core_clk   min   worst     -9.1 ps  g_bank[0].u_bank/held_data[254] -> g_bank[0] SRAM wd_in[254]
   div2_clk   max   worst    319.8 ps  scan_in[14] -> u_axil/w_data[9]/SI
   div4_clk   max   worst     47.0 ps  scan_in[15] -> dma_data[10]/SI
   setup_tns_ps -66553.4
   cells 134579
   logic_cells 116094
   vt_SL 1503 (1.1%)
   utilization_pct 54.82

.. list-table::
   :header-rows: 1

   * - figure
     - place-4 (3bf3442)
     - place-5 (4998b0a)
   * - core_clk WNS (ps)
     - -96.5
     - -93.5
   * - core_clk TNS (ns)
     - -51.0
     - -66.6
   * - div2_clk WNS (ps)
     - +67.8
     - +319.8
   * - div4_clk WNS (ps)
     - +49.6
     - +47.0
   * - logic cells
     - 113,506
     - 116,094

The digest state and the header-save paths of place-4 no longer lead. The three worst paths now start at the div2-domain reset flop and reach the open-context slot selects through the firmware window request logic, with a 265-ps wire across the strip behind a BUFx10 of fanout 27. The request and its withdrawal by a div2 reset feed the slot moves in the same core cycle. Registering them in the core domain before the slot selects is the next RTL change, made after the freeze with this report as its reason. core_clk remains about twice the -47 ps target.

Not checked in this run: the clock tree and routing, which were started in the same folder without repair.
