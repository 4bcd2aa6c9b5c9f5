source flow/setup.tcl

set ::clock_tree_built 1
load_stage $flow_dir/5_3_size_skew.odb

# DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_final.spef
}

set stage 6_final
source flow/report.tcl
