source flow/setup.tcl

load_stage $flow_dir/2_floorplan.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# PORT BUFFERS
# Every port gets a buffer at the edge. The test inputs are held by case analysis, which
# buffer_ports skips, so they get theirs by name.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

global_connect
estimate_parasitics -placement
report_design_area
write_db $flow_dir/3_1_global.odb
