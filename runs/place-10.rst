Tenth placement, divider count behind the clock muxes
=====================================================

This is the first placement of abd1df2, in which the clock divider's count drives only the clock muxes and an inverted copy feeds its own logic. The scripts up to placement are those of abd1df2. The design was built from a clean folder at ten threads (build/flow of a work tree at 9adeeb1). Synthesis took 315 s, the floorplan 61 s, global placement with both drives 2,868 s and detailed placement with repair 635 s. A run of the same scripts at eight threads gave the same figures.

.. code-block:: text

   repair_design: 529 buffers in 74 nets (74 slew, 2 capacitance violations)
   repair_timing: 3197 endpoints, WNS -162.5 ps before, -26.3 ps after (1,251 resizes, 81 buffers)

   stage 3_place
   core_clk   max   worst    -28.8 ps  u_pipe/u_ingress/late_buffer[0] -> u_staging/continues[9]
   core_clk   min   worst     -9.2 ps  g_bank[3] held_data[57] -> g_bank[3] SRAM wd_in[57]
   div2_clk   max   worst    362.4 ps  page_count[2] -> axil_rdata[10]
   div4_clk   max   worst    145.5 ps  g_bank[0] line_last[6] -> dma_be[11]
   setup_tns_ps -1298.3
   cells 135602
   logic_cells 121309
   vt_SL 935 (0.7%)
   utilization_pct 54.14

.. list-table::
   :header-rows: 1

   * - figure
     - place-9 (4e217fe)
     - place-10 (abd1df2)
   * - core_clk WNS (ps)
     - -7.4
     - -28.8
   * - core_clk TNS (ns)
     - -0.07
     - -1.30
   * - div4_clk WNS (ps)
     - +212.1
     - +145.5
   * - logic cells
     - 121,028
     - 121,309
   * - utilization
     - 53.93%
     - 54.14%

The worst slack is 3.1% of the core period, inside the -47 ps target, though 21 ps worse than place-9. The worst path now ends at the staging unit's continuation flags rather than in the parse merge. We have not traced the loss to a cause. Global placement took about 9 minutes less than place-9's 3,143 s, which ran at three threads beside a detailed route.
