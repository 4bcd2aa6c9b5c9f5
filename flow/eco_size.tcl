source flow/eco_setup.tcl

# SLOW CORNER, FUNCTIONAL MODE
# The cells on the failing setup paths of the routed database are sized up by repair_timing on
# its extracted parasitics. A resized cell keeps its pins, so the parasitics of its nets stay
# read from the extraction while it runs. Buffering, pin swaps, cloning and flavour swaps are
# left out: a new net would be timed without any wire until it is routed. The margin stands for
# the wires that the resized cells' nets get when they are routed again. The session writes each
# resized cell's old master, so that a cell on a path that fails hold at the fast corner can go
# back (flow/eco_revert.tcl). The resized cells are legalized with the others locked, and every
# signal net on them loses its wire, for the stage's route session. The database is written
# without extraction in this session.
set label $::env(ECO_LABEL)
set output $::env(ECO_SIZE_OUT)
set setup_margin 15.0
read_corner SS $::env(ECO_DB) $::env(ECO_SPEF) func
set_parasitics_model
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CELLS THAT STAY
# The clock network with every cell on it (registers and clock gates too), and the hold delay
# cells, which a resize would turn into fast buffers.
set clock_nets [clock_nets]
set held [dict create]
foreach net $clock_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    dict set held [$iterm getInst] 1
  }
}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]] || [string match *hold_* [$inst getName]]} {
    dict set held $inst 1
  }
}
foreach inst [dict keys $held] {
  if {[$inst isDoNotTouch]} {
    dict unset held $inst
  } else {
    $inst setDoNotTouch 1
  }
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
set report [open [stage_report $output.txt] w]
puts $report [format "before: setup WNS %.1f ps, TNS %.1f ps; %d cells held" [worst_slack -max] [total_negative_slack -max] [dict size $held]]
repair_timing -setup -setup_margin $setup_margin -sequence sizeup -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
set pairs {}
set resized {}
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst]} {
    error "eco_size: new cell [$inst getName]"
  }
  if {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
    lappend pairs [$inst getName] [dict get $masters $inst]
    lappend resized $inst
  }
}
set channel [open $flow_dir/${output}_resized.tsv w]
foreach {name master} $pairs {
  puts $channel "$name\t$master"
}
close $channel
puts $report [format "after: setup WNS %.1f ps, TNS %.1f ps; %d cells resized" [worst_slack -max] [total_negative_slack -max] [expr {[llength $pairs] / 2}]]

# RESIZED CELLS PLACED
# Unchanged cells are locked around legalization, so that only the resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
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
set changed [dict create]
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      if {$net in $clock_nets} {
        error "eco_size: clock net [$net getName] was changed"
      }
      dict set changed $net 1
    }
  }
}
foreach net [dict keys $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "[dict size $changed] nets to route again"
global_route -end_incremental -allow_congestion

foreach net $clock_nets {
  $net setDoNotTouch 0
}
foreach inst [dict keys $held] {
  $inst setDoNotTouch 0
}
close $report
show_report [stage_report $output.txt]
write_db $flow_dir/$output.odb
