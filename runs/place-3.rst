Third placement, first long-path fixes
======================================

The third run synthesized the working tree between commits fba9eed and 2622a09, which held part of the long-path fixes of commit 2622a09, with one parse slice. Synthesis gave 120,393 cells (15,340 um2), 12,700 more than place-2: several fixes form a value for both outcomes of a late decision and pick one at the flop. The floorplan is 512 x 131 um.

Global placement finished after about 55 minutes with scan stitching and spare cells. At the start of timing repair in detailed placement the worst setup slack was:

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    | Viol Endpts | Worst
     0* | ... | -417.783 |  -225152.3 | -1283490.9 |        6804 | u_pipe/context_header[29]/D

The worst endpoint is still the header save into the open context, 78 ps better than place-2 before repair (place-2 was -495.6 ps after repair). On this global placement the floorplan check passes, its damaged copy reports every planted fault, and ``signoff run --early`` passes lock, placement (taps), exceptions, constrained and sdc in both modes.

The first detailed-placement attempt was stopped in timing repair after 45 minutes with no progress shown; the rerun of the same stage finished in 56 minutes (global placement 3,381 s, detailed placement 3,362 s):

.. code-block:: text

   core_clk   max   worst   -226.1 ps  u_pipe/stage3_conn[4] -> u_pipe/engine_state[6]
   core_clk   min   worst     -8.9 ps  u_ingress/slot_header[701] -> u_hdr_ram0 wd_in[125]
   div2_clk   max   worst    168.1 ps  rst -> axil_rdata[0]
   div4_clk   max   worst     45.8 ps  scan_in[15] -> dma_data[120]/SI
   setup_tns_ps -527710.9
   cells 130450
   logic_cells 109592
   vt_SL 4822 (3.7%)
   utilization_pct 55.13

.. list-table::
   :header-rows: 1

   * - path group (core_clk)
     - slack (ps)
   * - stage-3 connection to the digest engine state
     - -226
   * - input skid count to the header/tail SRAM address and data
     - -210
   * - beat start to the header save (561 endpoints)
     - -202
   * - beat start to context offsets and tag length
     - -200
   * - context offset to merge selects and residue
     - -200
   * - chunk connection to the staging read line and closed count
     - -196
   * - tag SRAM read data to the ingress chunk move
     - -172

div2_clk and div4_clk now meet: the staging record is copied into the offer at the read. core_clk is still 4.6 times the -47 ps target. Commits 2622a09 to 3bf3442 cut these paths further in the RTL (whole-design synthesis with ideal clocks reaches +4 ps) but are not placed yet. Hold at the SRAM inputs is left for the clock-tree stage. On this run `make ci-flow` passes both modes, the floorplan check passes at global and detailed placement with 16 chains, and its damaged copy reports every planted fault.

Not checked in this run: clock tree, routing, hold at the fast corner.
