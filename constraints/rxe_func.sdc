source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 941.176 [get_ports core_clk]

# DIVIDED CLOCKS
# Defined on the clock mux outputs, where the divided trees start, and not on the divider
# flops, so that their source latency runs through the divider and the mux.
set div2_mux [get_cells -filter "ref_name =~ AO22*" u_clocks/u_mux_div2/*]
create_generated_clock -name div2_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins -filter "direction == output" -of_objects $div2_mux]
set div4_mux [get_cells -filter "ref_name =~ AO22*" u_clocks/u_mux_div4/*]
create_generated_clock -name div4_clk -source [get_ports core_clk] -divide_by 4 \
  [get_pins -filter "direction == output" -of_objects $div4_mux]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# UNCERTAINTY
# Setup is 3% of the capturing clock's period
set_clock_uncertainty -setup 28.236 [get_clocks core_clk]
set_clock_uncertainty -setup 56.471 [get_clocks div2_clk]
set_clock_uncertainty -setup 112.942 [get_clocks div4_clk]
set_clock_uncertainty -hold 10.0 [all_clocks]

# MODE
# Functional mode selects the functional clocks at the muxes and holds the scan enables off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rxe_common.sdc

# TOE INPUT AND CHIP
set core_in [get_ports {toe_valid toe_conn[*] toe_bytes[*] toe_data[*] div_sync}]
set_input_delay -max 425.0 {*}[at_mean_arrival core_clk] $core_in
set_input_delay -min 0.0 {*}[at_mean_arrival core_clk] $core_in
set_output_delay -max 425.0 {*}[at_mean_arrival core_clk] [get_ports toe_ready]
set_output_delay -min 0.0 {*}[at_mean_arrival core_clk] [get_ports toe_ready]

# CAPSULES, EVENTS AND PHASES
set near_in [get_ports {cap_ready evt_ready}]
set near_out [get_ports {cap_valid cap_data[*] cap_last cap_conn[*] evt_valid evt_data[*] phase_div2 phase_div4}]
set_input_delay -max 470.0 {*}[at_mean_arrival core_clk] $near_in
set_input_delay -min 0.0 {*}[at_mean_arrival core_clk] $near_in
set_output_delay -max 470.0 {*}[at_mean_arrival core_clk] $near_out
set_output_delay -min 0.0 {*}[at_mean_arrival core_clk] $near_out

# DMA HOST WRITE
set dma_out [get_ports {dma_data[*] dma_be[*] dma_addr[*] dma_valid}]
set_input_delay -max 1500.0 {*}[at_mean_arrival div4_clk] [get_ports dma_ready]
set_input_delay -min 0.0 {*}[at_mean_arrival div4_clk] [get_ports dma_ready]
set_output_delay -max 1500.0 {*}[at_mean_arrival div4_clk] $dma_out
set_output_delay -min 0.0 {*}[at_mean_arrival div4_clk] $dma_out

# AXI4-LITE
set axil_in [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
  axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
  axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay -max 1000.0 {*}[at_mean_arrival div2_clk] $axil_in
set_input_delay -min 0.0 {*}[at_mean_arrival div2_clk] $axil_in
set_output_delay -max 1000.0 {*}[at_mean_arrival div2_clk] $axil_out
set_output_delay -min 0.0 {*}[at_mean_arrival div2_clk] $axil_out

# SCAN PORTS
# The chains carry nothing in this mode and the tester holds scan_in still, so the ports get a
# nominal 50 ps outside budget, the least that the sign-off takes. The first and last flop of
# every chain stay constrained, and the div2 and div4 chains, whose flops stand 300 um or more
# from the west edge, get most of the core period for that wire.
set_input_delay -max 50.0 {*}[at_mean_arrival core_clk] [get_ports {scan_in[*]}]
set_input_delay -min 0.0 {*}[at_mean_arrival core_clk] [get_ports {scan_in[*]}]
set_output_delay -max 50.0 {*}[at_mean_arrival core_clk] [get_ports {scan_out[*]}]
set_output_delay -min 0.0 {*}[at_mean_arrival core_clk] [get_ports {scan_out[*]}]
