Second placement, one parse slice
=================================

The second placement ran the same flow as *First placement* on the working tree after commit 58b15fa (``PARSE_SLICES`` = 1), which already held the first of the long-path fixes in the pipeline that were still being made. Synthesis gave 107,719 cells; the floorplan became 502 x 129 um at 50.2% utilization.

.. code-block:: text

   core_clk   max   worst   -495.6 ps  u_pipe/beat_start[4] -> u_pipe/context_header[185]
   core_clk   min   worst     -7.1 ps  u_staging/g_bank[1].u_bank/older_data[142] -> u_ram wd_in[142]
   div2_clk   max   worst    285.4 ps  rst -> axil_rdata[0]
   div4_clk   max   worst   -280.3 ps  u_staging/offer_line[1] -> dma_be[22]
   setup_tns_ps -1470806.6
   cells 130400
   logic_cells 108024
   vt_SL 2556 (2.0%)
   utilization_pct 55.18

.. list-table::
   :header-rows: 1

   * - path
     - place-1 (ps)
     - place-2 (ps)
   * - beat start to header save in the open context (core_clk)
     - -650.0
     - -495.6
   * - staging line record to the DMA output register (div4_clk)
     - -553.0
     - -280.3
   * - worst hold, bank write data (core_clk)
     - -8.0
     - -7.1
   * - core_clk TNS (ns)
     - -2,706
     - -1,471

The worst core path is the same one, shorter by a slice's worth of logic, and still about 50% over the period. The div4 path gained from the held offer (commit ff946ef): the record is now read from a register that stays stable over the div4 edge. The picture in the README is this run: the capsule and event flops fill the north-west corner beside the capsule SRAM, the staging flops sit east of the first bank around banks 1 to 3, and the input registers line the south edge. The logic cells carry synthesis names, so the picture shows them grey.

Not checked in this run: clock tree, routing, hold at the fast corner.
