create_clock -name core_clk -period 941.176 [get_ports core_clk]
foreach clock {div2 div4} ratio {2 4} {
  set mux [get_cells -filter "ref_name =~ AO22*" u_clocks/u_mux_$clock/*]
  create_generated_clock -name ${clock}_clk -source [get_ports core_clk] -divide_by $ratio \
    [get_pins -filter "direction == output" -of_objects $mux]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]

set_input_delay 100.0 -clock core_clk [get_ports toe_valid]
set_output_delay 100.0 -clock core_clk [get_ports toe_ready]
set_input_delay 500.0 -clock div2_clk [get_ports axil_awvalid]
set_output_delay 500.0 -clock div2_clk [get_ports axil_awready]
set_input_delay 1000.0 -clock div4_clk [get_ports dma_ready]
set_output_delay 1000.0 -clock div4_clk [get_ports dma_valid]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {toe_valid axil_awvalid dma_ready}]
