# One port of each kind loses the arcs that flow/handoff_divided_arcs.tcl adds
set dropped_arcs {dma_valid axil_rdata[7] axil_wvalid div4_rst_n scan_in[15]}
