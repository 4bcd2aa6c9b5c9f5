source flow/eco_setup.tcl

# ROUTER MARKERS LEFT BY THE ECO ROUTE
# Every signal net that a marker of the ECO route's last report names loses its wire, and the
# stage's route session (flow/eco_route.tcl, with its retry on DRT-1231) takes those nets again.
# Run V's ECO route stopped at 60 markers (shorts and spacing, spread over the block) from its
# fourth to its 64th iteration after a DRT-1231 retry. Only wires change, so the ECO stage's
# timing stands apart from the parasitics of the rerouted nets, which the final extraction reads.
read_db $flow_dir/5_2_eco.odb
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

set markers_file [stage_report 5_2_eco_route_drc.rpt]
if {![file exists $markers_file]} {
  error "eco_fix: no marker report $markers_file"
}
set nets [dict create]
set channel [open $markers_file]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $net 1
    }
  }
}
close $channel

remove_fillers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
global_route -start_incremental
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
set report [open [stage_report 5_2_eco_fix.txt] w]
puts $report "[dict size $nets] nets at the ECO route's markers lose their wires"
close $report
show_report [stage_report 5_2_eco_fix.txt]
write_db $flow_dir/5_2_eco_unrouted.odb
