set rxe u_rxe
foreach {ratio ports} {2 {axil_* div2_rst_n scan_in[14] scan_out[14]}
                       4 {dma_* div4_rst_n scan_in[15] scan_out[15]}} {
  set pins [get_pins -quiet [lmap port $ports {string cat $rxe/ $port}]]
  set inputs [get_pins -quiet $pins -filter "direction == input"]
  set outputs [get_pins -quiet $pins -filter "direction == output"]
  set_multicycle_path -setup $ratio -end -to $inputs
  set_multicycle_path -hold [expr {$ratio - 1}] -end -to $inputs
  set_multicycle_path -setup $ratio -start -through $outputs
  set_multicycle_path -hold [expr {$ratio - 1}] -start -through $outputs
}
