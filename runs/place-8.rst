Eighth placement, RTL after the place-6 changes
===============================================

The RTL of 41162be (the staging read side, the tag read-modify-write, the parse start fields and the late connection flags changed for the worst groups of place-6) was placed with both drives at four threads, from a clean folder (build/flow10 in a work tree of 41162be's content). Synthesis took 402 s, the floorplan 62 s, global placement 3,443 s and detailed placement with repair 655 s.

.. code-block:: text

   core_clk   max   worst    -50.9 ps  u_staging/second_valid -> lines_closed[3]
   core_clk   min   worst     -7.3 ps  g_bank[1] held_data[74] -> g_bank[1] SRAM wd_in[74]
   div2_clk   max   worst    288.1 ps  sweep_busy -> axil_rdata[0]
   div4_clk   max   worst     38.7 ps  scan_in[15] -> dma_data[35]/SI
   setup_tns_ps -9593.1
   cells 140102
   logic_cells 124133
   vt_SL 1118 (0.8%)
   utilization_pct 54.15

Repair started at -201.3 ps and stopped at -54.8 ps with 1,378 resizes and 109 buffers; 786 core_clk endpoints still fail, against 2,849 on place-6. The groups, by startpoint and endpoint register:

.. code-block:: text

   slack ps  endpoints  path group
    -50.9       6  u_staging/second_valid -> lines_closed
    -50.0      16  u_pipe/chunk_load -> u_staging/continues
    -48.8      17  u_pipe/carry_ahead -> u_pipe/engine_state
    -32.7     205  u_pipe/context_offset -> u_pipe/beat_lane_type, beat_parse_data
    -28.4     358  u_pipe/context_offset -> u_ingress/slot_header
    -25.9      14  u_ingress/fence_ahead -> header SRAM 0 wd_in
    -22.5      20  u_pipe/stage3_conn, beat_conn -> u_pipe/stage3_primary_count

.. list-table::
   :header-rows: 1

   * - figure
     - place-6 (989c73a)
     - place-8 (41162be)
   * - core_clk WNS (ps)
     - -108.3
     - -50.9
   * - core_clk TNS (ns)
     - -103.2
     - -9.6
   * - failing core_clk endpoints
     - 2,849
     - 786
   * - logic cells
     - 116,693
     - 124,133

The worst slack is 5.4% of the core period, just outside the -47 ps target. The context offset now leads the wide groups: it steers the parse start through the early end-of-pass estimate into the beat-store copy and the slot headers. The three worst groups have few endpoints each. This run was not taken on to the clock tree.
