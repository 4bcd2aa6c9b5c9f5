source flow/eco_setup.tcl

# SLOW CORNER, FUNCTIONAL MODE
# The routed database's extraction serves the nets that the hold session left alone; its new
# nets have no parasitics yet.
read_corner SS $flow_dir/5_2_eco_hold.odb
read_spef $flow_dir/5_route.spef
set ::clock_tree_built 1
read_sdc constraints/rxe_func.sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
open_incremental_routing
set masters [cell_masters]

# SLEW AND CAPACITANCE
set report [open [stage_report 5_2_eco_route.txt] w]
puts $report "before repair_design: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
repair_design
puts $report "after repair_design: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# NEW CELLS PLACED, THEIR NETS ROUTED GLOBALLY
place_new_cells $masters
puts $report "[unroute_changed_nets $masters] nets to route again"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
# Every net without a wire is routed again, the hold session's too. On a routed block the router
# can stop with DRT-1231, a pin without an access point, on a net that was not touched. The wire
# of each net named in the message is then taken away as well, and the router run again.
set drc_report [stage_report 5_2_eco_drc.rpt]
set routed 0
for {set round 1} {$round <= 3 && !$routed} {incr round} {
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
    set routed 1
    break
  }
  puts $report "detailed route round $round stopped: $message"
  if {![regexp {1231|access point} $message]} {
    error $message
  }
  set nets {}
  foreach {match name} [regexp -all -inline {net\s+(\S+)} $message] {
    lappend nets [$block findNet $name]
  }
  foreach word [regexp -all -inline {\S+/\S+} $message] {
    set slash [string last / $word]
    set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string trimright [string range $word [expr {$slash + 1}] end] .,]]
      if {$iterm ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set unrouted 0
  foreach net $nets {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  if {!$unrouted} {
    error $message
  }
  puts $report "  $unrouted nets unrouted again"
}
if {!$routed} {
  error "eco_route: detailed route stopped three times"
}

# FILL
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
close $report
puts [read [set channel [open [stage_report 5_2_eco_route.txt]]]]
close $channel
write_db $flow_dir/5_2_eco.odb
check_placement -verbose
