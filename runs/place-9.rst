Ninth placement, RTL after the place-8 changes
==============================================

The worst groups of place-8 were shortened in the RTL: the staging unit takes its bank writes, its close decision and the host line of a line opened by chunk 1 from pipe registers, and its open-line lookup compares the update values a cycle ahead and keeps its result while the chunk registers hold; the CRC state selects are registered one-hot in four copies; the firmware hold, the header-byte hold and the edge-4 residue write are registered; the parse copy loads through eight clock gates and stage 1 through one. The event entry now takes the closed-line count three cycles after its push, one cycle later than before, with the same value. Bench, coverage (899 of 899 lines and 547 of 547 branches by scripts/coverage.py, which has since been removed in favour of the sign-off command's coverage check), the reset simulation and mutants (27 of 30, 19 of 20) pass on this RTL.

The design was placed from a clean folder with both drives at three threads, in a work tree of this content and the constraints of 48f5735 (build/flow13). Synthesis took 308 s, the floorplan 43 s, global placement 3,143 s and detailed placement with repair 863 s, while a detailed route ran beside it.

.. code-block:: text

   repair_timing: 3409 endpoints, WNS -217.3 ps before, -4.1 ps after (2,068 resizes, 76 buffers)

   stage 3_place
   core_clk   max   worst     -7.4 ps  u_pipe/context_offset[3] -> u_pipe/stage3_merge_last[4]
   core_clk   min   worst     -9.3 ps  g_bank[0] held_data[253] -> g_bank[0] SRAM wd_in[253]
   div2_clk   max   worst    280.6 ps  sweep_busy -> axil_rdata[0]
   div4_clk   max   worst    212.1 ps  g_bank[0] line_first[0] -> dma_be[22]
   setup_tns_ps -70.5
   cells 135617
   logic_cells 121028
   vt_SL 1591 (1.2%)
   utilization_pct 53.93

.. list-table::
   :header-rows: 1

   * - figure
     - place-8 (41162be)
     - place-9
   * - core_clk WNS (ps)
     - -50.9
     - -7.4
   * - core_clk TNS (ns)
     - -9.6
     - -0.07
   * - div4_clk WNS (ps)
     - +38.7
     - +212.1
   * - logic cells
     - 124,133
     - 121,028

The worst slack is 0.8% of the core period, inside the -47 ps target. The div4 gain comes from the scan ports' nominal 50 ps budget in functional mode (7d70fc3), which this run is the first placement to use. At synthesis with ideal clocks, the path from the parse stage's pass decision to the slot headers (1,730 endpoints) did not gain and the one from beat_start_lane to the slot headers lost about 60 ps; both were among the worst groups after the clock tree of place-8 and are the first to read after this run's tree.
