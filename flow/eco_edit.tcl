source flow/eco_setup.tcl

# SLOW CORNER, FUNCTIONAL MODE
# repair_design runs first, on the extracted parasitics of the routed database. A net that it
# edits loses them, so the hold cells follow from the plan of the fast session rather than from
# timing in this one.
set label $::env(ECO_LABEL)
read_corner SS $::env(ECO_DB) $::env(ECO_SPEF) func
set_parasitics_model
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK NETS HELD
set clock_nets [clock_nets]
foreach net $clock_nets {
  $net setDoNotTouch 1
}

# FILLERS OUT, ROUTING OPEN
remove_fillers
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
global_route -start_incremental

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}

# SLEW AND CAPACITANCE
# The test inputs are released, as in the global route stage, so that scan nets are repaired too.
set report [open [stage_report 5_2_eco_edit.txt] w]
unset_case_analysis [get_ports {test_mode scan_en}]
# The worst setup slack is printed alongside, to show that the unedited nets keep their parasitics.
proc electrical {when} {
  global report
  puts $report [format "%s repair_design: %d slew and %d capacitance violations, worst setup %.1f ps" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [worst_slack -max]]
}
electrical before
repair_design
electrical "after (edited nets without parasitics)"
set_case_analysis 0 [get_ports {test_mode scan_en}]

# HOLD CELLS
# Freed for hold alone, as in the clock stage
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]

# Delay cells for about the given delay in ps at the fast corner
proc delay_cells {delay} {
  set cells {}
  while {$delay > 27.0} {
    lappend cells HB4xp67_ASAP7_75t_L
    set delay [expr {$delay - 30.0}]
  }
  if {$delay > 19.0} {
    lappend cells HB3xp67_ASAP7_75t_L
  } elseif {$delay > 12.0} {
    lappend cells HB2xp67_ASAP7_75t_L
  } elseif {$delay > 0.0} {
    lappend cells HB1xp67_ASAP7_75t_L
  }
  return $cells
}

set inserted 0
foreach {name delay} [read_table $flow_dir/${label}_hold_plan.tsv] {
  set pin [get_pins $name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach cell [delay_cells $delay] {
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    incr inserted
  }
}
puts $report "$inserted delay cells from the hold plan"

# NEW CELLS PLACED
# Unchanged cells are locked around legalization, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS UNROUTED
# Every signal net on a new or resized cell loses its wire, so that the router takes it again.
set changed [dict create]
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst]} {
    incr new_cells
  } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed $net 1
    }
  }
}
foreach net [dict keys $changed] {
  if {$net in $clock_nets} {
    error "eco_edit: clock net [$net getName] was changed"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "$new_cells new and $resized resized cells, [dict size $changed] nets to route again"
global_route -end_incremental -allow_congestion

foreach net $clock_nets {
  $net setDoNotTouch 0
}
close $report
show_report [stage_report 5_2_eco_edit.txt]
write_db $flow_dir/5_2_eco_edit.odb
