foreach clock {div2 div4} ratio {2 4} {
  set mux [get_cells -filter "ref_name =~ AO22*" u_rxe/u_clocks/u_mux_$clock/*]
  create_generated_clock -name ${clock}_clk -source [get_ports core_clk] -divide_by $ratio \
    [get_pins -filter "direction == output" -of_objects $mux]
}
set_propagated_clock [all_clocks]

# The block's own constraints check no hold on its resets, which its synchronizers retime
set_false_path -hold -through [get_pins -quiet u_rxe/*_rst_n]
