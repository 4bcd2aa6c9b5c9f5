source flow/eco_setup.tcl

# MODES
# Two sessions, one a mode: func reads 4_1_tree.odb and writes 4_2_hold.odb with a table of the
# setup room at every register and SRAM input, and shift reads those and writes 4_cts.odb. In
# shift every tree is clocked from scan_clk, so the divided trees, which in func hang below their
# divider flops, lead the core tree at the crossings; route-9 missed hold in shift by up to
# 103.9 ps at SS on 1,012 endpoints, none of which a func session sees. Delay for shift is
# limited by the func setup room, since the same pins carry the functional paths.
set mode $::env(HOLD_MODE)
if {$mode eq "func"} {
  set input_db $flow_dir/4_1_tree.odb
  set output_db $flow_dir/4_2_hold.odb
} elseif {$mode eq "shift"} {
  set input_db $flow_dir/4_2_hold.odb
  set output_db $flow_dir/4_cts.odb
} else {
  error "hold: unknown mode '$mode'"
}

# FAST CORNER ALONE
# With both corners in one session a divided clock takes the slow corner's latency up to its
# divider at the fast corner too (about 90 ps here). That shows hold misses at the core to
# divided crossings that sign-off, one corner at a time, does not see, and hides others.
# In shift, the clock gates' clock arcs must not depend on SE, which the shift constraints hold
# at 1, or every register behind a gate goes untimed, so the gate-timed copies are read.
define_corners fast
if {$mode eq "func"} {
  set files [liberty_files FF]
} else {
  set files [gate_timed_liberty_files FF]
}
foreach file $files {
  read_liberty -corner fast $file
}
read_db $input_db
set ::clock_tree_built 1
read_sdc constraints/rxe_$mode.sdc
set_parasitics_model
set_dont_use $dont_use_cells
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# HOLD CELLS
# The platform's dont-use list bars the HB delay cells along with every *xp* cell. They are
# freed here for hold alone, not for the stages that read DONT_USE_CELLS.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]

# SETUP SEEN AT THE SLOW CORNER
# Data path cells are derated late by the slow to fast delay ratio of the kit's cells, so that
# the setup slack that hold repair protects approximates the slow corner's.
set late_derate [expr {1.05 * 1.75}]
if {$mode eq "func"} {
  set_timing_derate -late -data -cell_delay $late_derate
}

set hold_margin 10.0
set setup_guard 20.0      ;# ps of setup slack kept

# Failing endpoints as pin and slack pairs. They are read out at once, because the next
# timing search frees the paths.
proc hold_failures {} {
  global hold_margin
  estimate_parasitics -placement
  set failures {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend failures [get_property $path endpoint] [get_property $path slack]
  }
  return $failures
}

proc worst_of {failures} {
  set worst 0.0
  foreach {pin slack} $failures {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Delay cells in front of one input pin, about the given delay at the fast corner
set hold_count 0
set prefix [expr {$mode eq "func" ? "hold" : "hold_shift"}]
proc delay_input {iterm delay} {
  global block hold_count prefix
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
  set source [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  foreach cell $cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$hold_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block net_${prefix}_$hold_count]
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    set source $net
    incr hold_count
  }
  $iterm disconnect
  $iterm connect $source
}

# SETUP ROOM
# In func, from the derated setup slack of each input. In shift, from the table that the func
# session wrote, less what this session has already put in front of the pin. A pin that is not
# in the table has no functional path and no limit.
proc room {pin} {
  global mode setup_guard late_derate room_table
  if {$mode eq "func"} {
    return [expr {([get_property $pin slack_max] - $setup_guard) / $late_derate}]
  }
  set name [get_full_name $pin]
  if {[dict exists $room_table $name]} {
    return [dict get $room_table $name]
  }
  return 1e6
}
set room_file $flow_dir/4_2_hold_room.tsv
if {$mode eq "shift"} {
  set room_table [dict create {*}[read_table $room_file]]
}

# HOLD BY ENDPOINT
# repair_timing takes seconds a move at this size, and it had 20,000 endpoints to mend, four
# fifths of them scan inputs on flop-to-flop chain links. Each failing register or SRAM pin
# gets delay cells in front of it instead, sized from its slack. A functional input takes only
# what its setup slack allows. Output ports and the rest go to repair_timing in func.
set report [open [stage_report 4_cts_hold.txt] [expr {$mode eq "func" ? "w" : "a"}]]
puts $report "mode $mode"
foreach pass {1 2} {
  set failures [hold_failures]
  puts $report [format "pass %d: %d endpoints under %.0f ps, worst %.1f ps" $pass [expr {[llength $failures] / 2}] \
    $hold_margin [worst_of $failures]]
  if {![llength $failures] || !$::env(REPAIR)} break

  set fixes {}
  set limited 0
  foreach {pin slack} $failures {
    if {[$pin is_top_level_port]} continue
    set need [expr {$hold_margin - $slack}]
    if {[get_property $pin lib_pin_name] ne "SI"} {
      set room [room $pin]
      if {$room < $need} {
        set need $room
        incr limited
      }
    }
    if {$need > 0.0} {
      lappend fixes [sta::sta_to_db_pin $pin] $need
      if {$mode eq "shift" && [dict exists $room_table [get_full_name $pin]]} {
        dict set room_table [get_full_name $pin] [expr {[dict get $room_table [get_full_name $pin]] - $need}]
      }
    }
  }
  set before $hold_count
  foreach {iterm need} $fixes {
    delay_input $iterm $need
  }
  puts $report "pass $pass: [expr {$hold_count - $before}] delay cells, $limited endpoints limited by setup"
}

# REPAIR
# In func only: repair_timing in shift would not see the functional setup slack.
if {$::env(REPAIR) && $mode eq "func"} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
}
detailed_placement
check_placement -verbose
global_connect

set failures [hold_failures]
puts $report [format "after repair: %d endpoints under %.0f ps, worst %.1f ps" [expr {[llength $failures] / 2}] \
  $hold_margin [worst_of $failures]]
foreach clock [all_clocks] {
  foreach path [find_timing_paths -path_delay min -path_group [get_name $clock] -group_path_count 1] {
    puts $report [format "%-10s min   worst %8.1f ps  %s -> %s" [get_name $clock] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
puts [read [set channel [open [stage_report 4_cts_hold.txt]]]]
close $channel

# The setup room of every register and SRAM input for the shift session, in ps at the fast corner
if {$mode eq "func"} {
  set pairs {}
  set pins [concat [all_registers -data_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]]
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e5} {
      lappend pairs [get_full_name $pin] [expr {($slack - $setup_guard) / $late_derate}]
    }
  }
  write_table $room_file.[pid] $pairs
  file rename -force $room_file.[pid] $room_file
  puts "hold: setup room of [expr {[llength $pairs] / 2}] of [llength $pins] inputs written"
}
write_db $output_db
