Sixth placement, RTL of 989c73a
===============================

The sixth run placed the RTL of commit 989c73a, in which the firmware window request is registered in the core domain, at one parse slice and eight threads, from a clean folder. Synthesis took 297 s, the floorplan 58 s, global placement 2,396 s and detailed placement with repair 1,368 s. The floorplan sized itself from the new synthesis: die 519.480 x 133.110 um (69,148 um2), core 515.160 x 128.790 um, 49.7% starting utilization.

.. code-block:: text

   core_clk   max   worst   -108.3 ps  u_pipe/stage4_valid -> u_pipe/engine_state[22]
   core_clk   min   worst     -9.6 ps  g_bank[1].u_bank/held_data[253] -> g_bank[1] SRAM wd_in[253]
   div2_clk   max   worst    353.8 ps  scan_in[14] -> u_axil/w_data[6]/SI
   div4_clk   max   worst     51.5 ps  scan_in[15] -> dma_data[20]/SI
   setup_tns_ps -103204.0
   cells 135860
   logic_cells 116693
   vt_SL 3155 (2.3%)
   utilization_pct 54.95

No div2-launched path reaches the open-context slot selects any more, so the change did what it was made for. The core_clk figure did not improve, because the next paths were close behind: 2,849 core_clk endpoints fail, most of them behind the beat-start register of the pipe, which reaches 1,267 slot_header flops and 256 beat_parse_data flops through buffer trees. Repair started at -322.9 ps and stopped at -109.5 ps after 3,387 Vt swaps and 4,744 resizes. The worst groups, by startpoint and endpoint:

.. code-block:: text

   slack ps  endpoints  path group
   -108.3      32  u_pipe/stage4_valid -> u_pipe/engine_state
   -107.9       4  u_pipe/beat_start -> u_ingress/slot_state
   -104.2       1  tag SRAM read data -> tag SRAM write enable
   -102.7      24  u_staging/loaded -> u_staging/bank_read_line
   -102.3      44  u_staging/read_line -> u_staging/offer_host
    -91.7     256  u_pipe/beat_start -> u_pipe/beat_parse_data
    -90.7    1267  u_pipe/beat_start -> u_ingress/slot_header
    -90.0      86  tag SRAM read data -> event_data
    -63.6     361  u_ingress/pin_valid -> header/tail SRAM inputs
    -56.3       7  evt_ready -> u_events

.. list-table::
   :header-rows: 1

   * - figure
     - place-5 (4998b0a)
     - place-6 (989c73a)
   * - core_clk WNS (ps)
     - -93.5
     - -108.3
   * - core_clk TNS (ns)
     - -66.6
     - -103.2
   * - div2_clk WNS (ps)
     - +319.8
     - +353.8
   * - div4_clk WNS (ps)
     - +47.0
     - +51.5
   * - logic cells
     - 116,094
     - 116,693

This report is the reason for the next RTL changes after the freeze: the beat-start decode and the engine state in the pipe, the staging read side, and the tag SRAM's read-modify-write.
