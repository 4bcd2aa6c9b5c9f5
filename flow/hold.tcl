source flow/setup.tcl

# FAST CORNER ALONE
# With both corners in one session a divided clock takes the slow corner's latency up to its
# divider at the fast corner too (about 90 ps here). That shows hold misses at the core to
# divided crossings that sign-off, one corner at a time, does not see, and hides others.
define_corners fast
foreach file [liberty_files FF] {
  read_liberty -corner fast $file
}
read_db $flow_dir/4_1_tree.odb
set ::clock_tree_built 1
read_sdc constraints/rxe_func.sdc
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
set_timing_derate -late -data -cell_delay $late_derate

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
proc delay_input {iterm delay} {
  global block hold_count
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
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] hold_$hold_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block net_hold_$hold_count]
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    set source $net
    incr hold_count
  }
  $iterm disconnect
  $iterm connect $source
}

# HOLD BY ENDPOINT
# repair_timing takes seconds a move at this size, and it had 20,000 endpoints to mend, four
# fifths of them scan inputs on flop-to-flop chain links. Each failing register or SRAM pin
# gets delay cells in front of it instead, sized from its slack. A functional input takes only
# what its setup slack allows. Output ports and the rest go to repair_timing.
set report [open [stage_report 4_cts_hold.txt] w]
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
      set room [expr {([get_property $pin slack_max] - $setup_guard) / $late_derate}]
      if {$room < $need} {
        set need $room
        incr limited
      }
    }
    if {$need > 0.0} {
      lappend fixes [sta::sta_to_db_pin $pin] $need
    }
  }
  set before $hold_count
  foreach {iterm need} $fixes {
    delay_input $iterm $need
  }
  puts $report "pass $pass: [expr {$hold_count - $before}] delay cells, $limited endpoints limited by setup"
}

# REPAIR
if {$::env(REPAIR)} {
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
write_db $flow_dir/4_cts.odb
