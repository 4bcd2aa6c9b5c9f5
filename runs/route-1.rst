First routing attempt
=====================

We took the clock-tree database of place-4 (run cts-1, RTL of 3bf3442) to global and detailed routing without timing repair (REPAIR=0), to reach a first GDS.

Global routing on M2 to M7, with adjustments of 0.45 on M2, 0.35 on M3 and 0.20 above, found no overflow after 13 extra iterations, in 15 minutes of routing after 15 minutes of pin access:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        925163   457514      49.45%          0
   M3       1480386   711867      48.09%          0
   M4       1383667   643196      46.48%          0
   M5       1491452   428182      28.71%          0
   M6       1265263   460831      36.42%          0
   M7       1362330    96792       7.10%          0
   Total wirelength: 1899702 um, 137,697 nets

Pin access first failed (DRT-0073) on a BUFx24 clock buffer and a clock dummy load, because the tree's database had not been legalized; the stage's detailed placement cured it. Timing on global-route parasitics, unrepaired:

.. code-block:: text

   core_clk   max   worst   -332.5 ps  u_ingress/save_open -> u_ingress/u_stage1_gate/u_icg/ENA
   core_clk   min   worst   -343.3 ps  divider flop -> phase_div2
   div2_clk   max   worst   -168.7 ps  rst -> axil_rdata[0]
   div4_clk   max   worst   -141.4 ps  scan_in[15] -> dma_data[41]/SI
   setup_tns_ps -732988.0

Detailed routing was started with 208,000 fillers and decaps placed ahead of it, at eight threads. Its first iteration reached 50% after 53 minutes with 19,270 violations and 41 GB of the machine's 47, while a placement ran beside it. We stopped it, since it could not finish within the session and left the placement too little memory. The route stage now places filler after the router and no decap.

Not reached: detailed routing, extraction, GDS and the sign-off run. The finishing stage and the GDS stream were tried on the global-route database instead: the database, DEF and netlist are written and the stream merges with no orphan cells (the SRAMs have no layout in the kit and stay empty), and extraction stops, as it must, with no detailed wires.
