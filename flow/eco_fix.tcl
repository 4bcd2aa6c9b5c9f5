source flow/eco_setup.tcl

# ROUTER MARKERS LEFT BY THE ECO ROUTE
# Every signal net that a marker of the ECO route's last report names loses its wire, and the
# router takes those nets again, up to three rounds, each reading the report of the round before.
# Run V's ECO route stopped at 60 markers (shorts and spacing, spread over the block) from its
# fourth to its 64th iteration after a DRT-1231 retry. Only wires change, so the ECO stage's
# timing stands apart from the parasitics of the rerouted nets, which the final extraction reads.
read_db $flow_dir/5_2_eco.odb
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

proc marker_nets {file} {
  global block
  set nets [dict create]
  set channel [open $file]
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
  return [dict keys $nets]
}

proc marker_count {file} {
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

set report [open [stage_report 5_2_eco_fix.txt] w]
set markers_file [stage_report 5_2_eco_route_drc.rpt]
if {![file exists $markers_file]} {
  error "eco_fix: no marker report $markers_file"
}
set markers [marker_count $markers_file]
puts $report "ECO route: $markers markers"
remove_fillers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
for {set round 1} {$round <= 3 && $markers > 0} {incr round} {
  set nets [marker_nets $markers_file]
  if {![llength $nets]} {
    error "eco_fix: $markers markers name no signal net"
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set markers_file [stage_report 5_2_eco_fix_drc_$round.rpt]
  detailed_route -output_drc $markers_file -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
  set markers [marker_count $markers_file]
  puts $report "round $round: [llength $nets] nets routed again, $markers markers left"
  flush $report
}
if {$markers > 0} {
  error "eco_fix: $markers markers left after three rounds"
}

set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
close $report
show_report [stage_report 5_2_eco_fix.txt]
write_db $flow_dir/5_2_eco_fixed.odb
