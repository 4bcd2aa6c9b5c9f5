Fourth placement, RTL of 3bf3442
================================

The fourth run placed the RTL of commit 3bf3442, with every long-path fix up to the header save at edge 4, at one parse slice. Synthesis gave 123,050 cells, and the floorplan kept the 512 x 131 um outline. Global placement took 2,865 s and detailed placement with repair 1,021 s at eight threads. At the start of repair the worst setup slack was -297.5 ps, against -417.8 ps in place-3.

.. code-block:: text

   core_clk   max   worst    -96.5 ps  u_pipe/stage3_conn[5] -> u_pipe/engine_state[15]
   core_clk   min   worst     -7.5 ps  g_bank[2].u_bank/older_data[254] -> g_bank[2] SRAM wd_in[254]
   div2_clk   max   worst     67.8 ps  rst -> axil_rdata[0]
   div4_clk   max   worst     49.6 ps  scan_in[15] -> dma_data[41]/SI
   setup_tns_ps -51020.8
   cells 133929
   logic_cells 113506
   vt_SL 3062 (2.3%)
   utilization_pct 55.03

.. list-table::
   :header-rows: 1

   * - worst core_clk paths
     - place-3 (ps)
     - place-4 (ps)
   * - stage-3 connection to the digest engine state
     - -226
     - -96.5
   * - event data to the header save in the open context slot (long wires with BUFx16f and BUFx24 repeaters)
     - -202
     - -96.1
   * - whole core_clk group, TNS (ns)
     - -528
     - -51

core_clk is still about twice the -47 ps target. The two worst paths are the digest engine's state update, which compares the stage-3 connection with the engine's own before the CRC step, and the header save, whose select crosses about 300 um of the strip. Both need another register stage or a local copy of the select in the RTL.

Not checked in this run: the clock tree and routing, which continue in the same folder.
