source tests/cases/divided_arcs/libraries.tcl
read_verilog tests/cases/divided_arcs/block.v
link_design block
read_sdc tests/cases/divided_arcs/block.sdc

set kit_corner $::env(KIT_CORNER)
set model $::env(MODEL)
write_timing_model -library_name block_$kit_corner -cell_name block $model
set channel [open $model]
set liberty [read $channel]
close $channel

set mode func
source flow/handoff_divided_arcs.tcl
set channel [open $model w]
puts -nonewline $channel $liberty
close $channel
