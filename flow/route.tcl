source flow/setup.tcl

set ::clock_tree_built 1
load_stage $flow_dir/5_1_grt.odb
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_guides $flow_dir/5_1_grt.guide

# DETAILED ROUTE
# The router stops after its iteration number ROUTE_ITERATIONS, counting from 0 (24 by default,
# against the usual 64), so that a run at this size ends within the day; what it leaves is in
# the report and in the sign-off's routing check.
set drc_report [stage_report 5_route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -drc_report_iter_step 1 -verbose 1

# ANTENNAS
# Each repair adds diodes whose nets are routed again.
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file [stage_report 5_route_antennas.txt]]} break
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
check_antennas -report_file [stage_report 5_route_antennas.txt]

# FILL
# Filler goes in after the router. With 208,000 fillers and decaps placed ahead of it, the
# first detailed route grew to 41 GB of the machine's 47. Decap is left out, since decap
# added to a routed block can sit too close to its wires. Each flavour needs fillers of
# its own implant.
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

estimate_parasitics -placement
set stage 5_route
source flow/report.tcl
write_db $flow_dir/5_route.odb
