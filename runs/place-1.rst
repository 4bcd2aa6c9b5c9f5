First placement
===============

The first full-size placement (``make place``, eight threads) ran from the two-slice synthesis of *First full synthesis*: floorplan at 50% utilization on a 512 x 131 um die, SRAM bay at the west end, 22,130 flops swapped to SDFH scan flops, 16 chains stitched by placement, then timing-driven global placement with repair and detailed placement. Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, the project's constraints (3% setup uncertainty, 5% derates, 10% on the SRAMs) and placement parasitics.

.. code-block:: text

   core_clk   max   worst   -650.0 ps  u_pipe/beat_start[1] -> u_pipe/context_header[166]
   core_clk   min   worst     -8.0 ps  u_staging/g_bank[1].u_bank/buffer_data[152] -> u_ram wd_in[152]
   div2_clk   max   worst    246.4 ps  rst -> axil_rdata[0]
   div4_clk   max   worst   -553.0 ps  u_staging/offer_line[1] -> dma_addr[63]
   setup_tns_ps -2705872.0
   cells 132930
   logic_cells 110744
   utilization_pct 55.44

The worst core path runs 1,529 ps through about 60 cells: the start offset of the beat fans out through the byte-class and header-length arithmetic of the parse slice into the header-byte save of the open context, so the parse stage carries a second stage's work. The worst div4 path reads the line record that ``offer_line`` selects from the 64 staging records and adds the address into ``dma_addr``, a 64-to-1 multiplexer of 71 bits across the staging band in one core period. Hold is 8 ps short at a bank's write-data pin, which the clock tree and hold repair will take.

Next: the pipeline's parse stage was split and retimed (commit 3fe2df9 and later), and the long paths of the whole block are being cut in the RTL with a target of +150 ps at ideal clocks before the next placement. Global placement took about 40 minutes, far above the CI budget of about 20 minutes for the whole test command.

Not checked in this run: clock tree, routing, hold at the fast corner.
