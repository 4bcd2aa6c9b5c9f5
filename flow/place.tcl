source flow/setup.tcl

load_stage $flow_dir/3_1_global.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# REPAIR
# The test inputs are held by case analysis, which repair_design leaves alone, so the case is
# released while it runs. The scan enable tree and the clock mux selects get their buffers then.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -skip_last_gasp -max_passes 4

global_connect

# DETAILED PLACEMENT
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set stage 3_place
source flow/report.tcl
write_db $flow_dir/3_place.odb
