source flow/setup.tcl

set ::clock_tree_built 1
load_stage $flow_dir/4_cts.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# CLOCK NET RULES
# The tree builder gives its 463 clock nets a double-spacing rule. With overflow left after the
# congestion rounds, the router drops that rule from one clock net and runs every round again,
# which went on for over an hour, so those nets are routed with the default rule. The few trunk
# nets keep their double spacing.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
# M2 and M3 carry the cells' pin access, so they keep more room back than the upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
pin_access

# A few gcells at the SRAM bay's east edge stay one track over after ten rounds, and further
# rounds ran for more than an hour without clearing them; the detailed router takes them.
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file [stage_report 5_1_congestion.rpt] -verbose
write_guides $flow_dir/5_1_grt.guide
write_db $flow_dir/5_1_grt.odb

# REPAIR ON ROUTED PARASITICS
# The changed nets are routed in a second full pass. Rerouting them alone (-end_incremental)
# spent over 50 minutes in maze routing around the overflow that the first pass leaves.
if {$::env(REPAIR)} {
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports {test_mode scan_en}]
  # With no margin, route-10's sign-off found 408 pins over the 0.32 ns slew limit at the slow
  # corner (up to 0.465 ns) on nets that this repair had passed on global-route parasitics, and
  # no later stage repairs slew. The margin asks for a quarter under the limit here.
  repair_design -slew_margin 25 -cap_margin 10
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # No setup repair here. In route-5, every failing endpoint at once ran 35 minutes
  # without a pass ending; in route-6, one pass over the worst tenth took about two and a half
  # hours and gained 13 ps (-512.1 to -499.4 ps). Setup is left to the placement and clock stages
  # and to an ECO on the routed database.
  #
  # Nor hold repair. With both corners loaded, the divided clocks take the slow corner's latency
  # up to the divider at the fast corner too: cts-6's tree showed 3,226 hold misses and -127.0 ps
  # at axil_rdata[23], which has +20.3 ps with the fast corner alone (1,357 misses, worst -57.3 ps).
  # The repair chased those and reported no iteration in 15 minutes.
  detailed_placement
  global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file [stage_report 5_1_congestion_repair.rpt]
}

# ANTENNAS
# The kit's technology file has no antenna rules and its library no diode, so there is nothing to
# repair. repair_antennas, asked all the same, left no routing behind for the parasitics.
check_placement -verbose
global_connect

estimate_parasitics -global_routing
set stage 5_1_grt
source flow/report.tcl
write_guides $flow_dir/5_1_grt.guide
write_db $flow_dir/5_1_grt.odb
