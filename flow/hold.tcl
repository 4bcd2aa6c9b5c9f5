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

# SCAN CLOCK BALANCE
# In shift scan_clk enters each divided tree at its clock mux, without the core root and the
# divider flop that come before that mux in func, so the divided sinks lead the core sinks
# (route-11: scan_clk skew 214.5 ps at SS, 129.9 ps at FF, earliest sink on div2_clk). A chain of
# buffers in front of the scan input (B1) of each divided clock's mux brings the mean arrival of
# its sinks to that of the core sinks. Func never selects that input.
if {$mode eq "shift"} {
  set scan_cell BUFx4_ASAP7_75t_L
  set scan_step 9.0       ;# ps a buffer at the fast corner, a first guess that the loop corrects
  set scan_count 0
  set mux_tree [dict create]
  foreach {mux tree} {u_clocks/u_mux_core/u_mux core u_clocks/u_mux_div2/u_mux div2 u_clocks/u_mux_div4/u_mux div4} {
    dict set mux_tree [[sta::sta_to_db_inst [get_cells $mux]] getName] $tree
  }

  # The mux at the top of the tree that drives a net
  proc tree_of {net} {
    global mux_tree tree_memo
    set key [$net getName]
    if {[info exists tree_memo($key)]} {
      return $tree_memo($key)
    }
    set tree ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[dict exists $mux_tree [$inst getName]]} {
        set tree [dict get $mux_tree [$inst getName]]
      } else {
        foreach input [$inst getITerms] {
          if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
            set tree [tree_of [$input getNet]]
            break
          }
        }
      }
      break
    }
    set tree_memo($key) $tree
    return $tree
  }

  # Mean of the early and late rising arrival of scan_clk at a clock pin, in ps
  proc scan_arrival {pin} {
    set times {}
    foreach side {min max} {
      set worst ""
      foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path ne "NULL"} {
          set value [expr {[$path arrival] * 1e12}]
          if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} {
            set worst $value
          }
        }
      }
      if {$worst eq ""} {
        error "scan balance: no arrival at [get_full_name $pin]"
      }
      lappend times $worst
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  }

  # Count, mean, earliest and latest arrival of each tree's sinks
  proc scan_trees {} {
    estimate_parasitics -placement
    sta::find_timing
    set trees [dict create]
    foreach pin [all_registers -clock scan_clk -clock_pins] {
      set tree [tree_of [[sta::sta_to_db_pin $pin] getNet]]
      if {$tree eq ""} {
        error "scan balance: [get_full_name $pin] hangs on no clock mux"
      }
      set value [scan_arrival $pin]
      if {![dict exists $trees $tree]} {
        dict set trees $tree [list 0 0.0 $value $value]
      }
      lassign [dict get $trees $tree] count sum low high
      dict set trees $tree [list [incr count] [expr {$sum + $value}] [expr {min($low, $value)}] [expr {max($high, $value)}]]
    }
    foreach tree {core div2 div4} {
      if {![dict exists $trees $tree]} {
        error "scan balance: no sink on the $tree tree"
      }
    }
    return $trees
  }

  proc scan_mean {trees tree} {
    lassign [dict get $trees $tree] count sum
    return [expr {$sum / $count}]
  }

  proc scan_chain {mux count} {
    global block scan_cell scan_count
    set pin [[sta::sta_to_db_inst [get_cells $mux]] findITerm B1]
    lassign [$pin getAvgXY] found x y
    set source [$pin getNet]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_cell] scan_delay_$scan_count]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block scan_delay_net_$scan_count]
      $net setSigType CLOCK
      [$inst findITerm A] connect $source
      [$inst findITerm Y] connect $net
      set source $net
      incr scan_count
    }
    $pin disconnect
    $pin connect $source
  }

  # The first round adds part of the estimate, and later rounds take each buffer's delay from
  # what the rounds before it gained.
  set report [open [stage_report 4_cts_scan_balance.txt] w]
  set step [dict create div2 $scan_step div4 $scan_step]
  set placed [dict create div2 0 div4 0]
  set first_lead [dict create]
  foreach round {1 2 3 4} {
    set trees [scan_trees]
    set core_mean [scan_mean $trees core]
    set added 0
    foreach {tree mux} {div2 u_clocks/u_mux_div2/u_mux div4 u_clocks/u_mux_div4/u_mux} {
      set lead [expr {$core_mean - [scan_mean $trees $tree]}]
      puts $report [format "round %d: %s %s, core %s, %.1f ps ahead of core" $round $tree \
        [dict get $trees $tree] [dict get $trees core] $lead]
      if {$round == 1} {
        dict set first_lead $tree $lead
        set count [expr {int(0.6 * $lead / $scan_step)}]
      } else {
        set gained [expr {[dict get $first_lead $tree] - $lead}]
        if {[dict get $placed $tree] > 0 && $gained > 1.0} {
          dict set step $tree [expr {$gained / [dict get $placed $tree]}]
        }
        set count [expr {int(round($lead / [dict get $step $tree]))}]
      }
      if {$count > 0 && $round < 4} {
        scan_chain $mux $count
        dict incr placed $tree $count
        incr added $count
      }
    }
    puts $report "round $round: $added buffers added"
    if {!$added} break
  }
  set trees [scan_trees]
  dict for {tree values} $trees {
    lassign $values count sum low high
    puts $report [format "after: %s %d sinks, mean %.1f ps, %.1f to %.1f ps" $tree $count [expr {$sum / $count}] $low $high]
  }
  close $report
  puts [read [set channel [open [stage_report 4_cts_scan_balance.txt]]]]
  close $channel
}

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

# The margin covers the change from placement parasitics to the routed ones and the SLVT swap
# of the ECO stage: with 10 ps everywhere, route-10 missed hold at the fast corner in func on
# 141 SRAM inputs (to -28.2 ps), 206 register data inputs (to -23.7 ps) and 36 scan inputs (to
# -21.2 ps), 7 of these under -10 ps. Scan inputs, four fifths of the endpoints near a miss,
# keep 10 ps; 20 ps on them as well asked for 24,440 delay cells against 5,506 on cts-10's tree.
set hold_margin 20.0
set scan_hold_margin 10.0
set setup_guard 40.0      ;# ps of setup slack kept

# A ps of delay cell at the fast corner costs more than the cells' slow to fast ratio in setup:
# on the global route of a first run S, three delay cells planned as about 70 ps at the fast
# corner in front of the context SRAM's wd_in[114] took 236 ps at the slow corner, since the
# slow corner's slews are larger too, and made that pin the worst setup path (-188.9 ps). Room
# is counted with this ratio.
set delay_ratio 3.0

# Failing endpoints as pin and slack pairs. They are read out at once, because the next
# timing search frees the paths.
proc hold_failures {} {
  global hold_margin
  estimate_parasitics -placement
  set failures {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {$slack < [margin_of $pin]} {
      lappend failures $pin $slack
    }
  }
  return $failures
}

# Output ports take the smaller margin too: route-10 missed output hold in shift by at most
# 2.6 ps after routing.
proc margin_of {pin} {
  global hold_margin scan_hold_margin
  if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] eq "SI"} {
    return $scan_hold_margin
  }
  return $hold_margin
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
  global mode setup_guard delay_ratio room_table
  if {$mode eq "func"} {
    return [expr {([get_property $pin slack_max] - $setup_guard) / $delay_ratio}]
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

set clock_nets [dict create]
foreach net [clock_nets] {
  dict set clock_nets $net 1
}

# WHERE THE DELAY GOES
# At the endpoint where its setup room allows, since there it serves every short path.
# Otherwise at the input with the most room among the inputs along the fast corner's shortest
# path to it, since the long paths to an input often share only its last gates with the short
# one: the context SRAM's write data in route-10 missed hold in shift by up to 78 ps from the
# firmware write data, while its setup came from the write-back select through the same last
# mux, and in a first run S delay at that endpoint, which its room as then counted allowed on
# placement parasitics, led setup at global route. If even that input has too little room, it
# takes what it allows. Returns the pin and the delay.
proc delay_target {pin need} {
  set target ""
  set best -1e9
  if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "SI"} {
    return [list $pin $need]
  }
  if {[data_input $pin] && [room $pin] >= $need} {
    return [list $pin $need]
  }
  set pins {}
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  foreach candidate [lreverse $pins] {
    if {![data_input $candidate]} continue
    set candidate_room [room $candidate]
    if {$candidate_room > $best} {
      set target $candidate
      set best $candidate_room
    }
  }
  if {$target eq ""} {
    return {}
  }
  return [list $target [expr {min($need, $best)}]]
}

# HOLD BY ENDPOINT
# repair_timing takes seconds a move at this size, and it had 20,000 endpoints to mend, four
# fifths of them scan inputs on flop-to-flop chain links. Each failing register or SRAM pin
# gets delay cells in front of it or upstream of it instead, sized from its slack, and so does
# each failing output port, in front of its buffer. A functional input takes only what its
# setup room allows. What is left goes to repair_timing in func.
set report [open [stage_report 4_cts_hold.txt] [expr {$mode eq "func" ? "w" : "a"}]]
puts $report "mode $mode"
foreach pass {1 2 3} {
  set failures [hold_failures]
  puts $report [format "pass %d: %d endpoints under the margin (%.0f ps, %.0f ps at scan inputs), worst %.1f ps" \
    $pass [expr {[llength $failures] / 2}] $hold_margin $scan_hold_margin [worst_of $failures]]
  if {![llength $failures] || !$::env(REPAIR)} break

  set plan [dict create]
  set limited 0
  set upstream 0
  foreach {pin slack} $failures {
    set need [expr {[margin_of $pin] - $slack}]
    set target [delay_target $pin $need]
    if {![llength $target]} {
      incr limited
      continue
    }
    lassign $target target_pin delay
    if {$delay < $need} {
      incr limited
    }
    if {$target_pin ne $pin} {
      incr upstream
    }
    set name [get_full_name $target_pin]
    if {$delay > 0.0 && (![dict exists $plan $name] || [lindex [dict get $plan $name] 1] < $delay)} {
      dict set plan $name [list $target_pin $delay]
    }
  }
  set before $hold_count
  dict for {name entry} $plan {
    lassign $entry target_pin delay
    delay_input [sta::sta_to_db_pin $target_pin] $delay
    if {$mode eq "shift" && [dict exists $room_table $name]} {
      dict set room_table $name [expr {[dict get $room_table $name] - $delay}]
    }
  }
  puts $report "pass $pass: [expr {$hold_count - $before}] delay cells at [dict size $plan] pins,\
    $upstream endpoints served upstream, $limited endpoints limited by setup"
}

# REPAIR
# In func only: repair_timing in shift would not see the functional setup slack.
if {$::env(REPAIR) && $mode eq "func"} {
  estimate_parasitics -placement
  # The smaller margin, since with 20 ps it buffered the scan links that the passes above
  # leave at 10 ps (14,457 buffers, then RSZ-0060)
  repair_timing -hold -hold_margin $scan_hold_margin -max_buffer_percent 10
}
detailed_placement
check_placement -verbose
global_connect

set failures [hold_failures]
puts $report [format "after repair: %d endpoints under the margin (%.0f ps, %.0f ps at scan inputs), worst %.1f ps" \
  [expr {[llength $failures] / 2}] $hold_margin $scan_hold_margin [worst_of $failures]]
foreach clock [all_clocks] {
  foreach path [find_timing_paths -path_delay min -path_group [get_name $clock] -group_path_count 1] {
    puts $report [format "%-10s min   worst %8.1f ps  %s -> %s" [get_name $clock] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
puts [read [set channel [open [stage_report 4_cts_hold.txt]]]]
close $channel

# The setup room of every data input of a cell for the shift session, in ps at the fast
# corner, so that its search upstream reads the functional room of each pin on the way
if {$mode eq "func"} {
  set pairs {}
  set pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $clock_nets [$iterm getNet]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e5} {
      lappend pairs [get_full_name $pin] [expr {($slack - $setup_guard) / $delay_ratio}]
    }
  }
  write_table $room_file.[pid] $pairs
  file rename -force $room_file.[pid] $room_file
  puts "hold: setup room of [expr {[llength $pairs] / 2}] of [llength $pins] inputs written"
}
write_db $output_db
