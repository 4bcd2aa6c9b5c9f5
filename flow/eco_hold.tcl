source flow/eco_setup.tcl

# FAST CORNER, FUNCTIONAL MODE
# The shift misses and the slow corner's come from the tables that the check sessions wrote on
# the routed database.
read_corner FF $flow_dir/5_route.odb
read_spef $flow_dir/5_route.spef
set ::clock_tree_built 1
read_sdc constraints/rxe_func.sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD CELLS
# Freed for hold alone, as in the clock stage
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]

# FILLERS OUT, ROUTING OPEN
remove_fillers
open_incremental_routing
set masters [cell_masters]

# HOLD NEED BY ENDPOINT
# Delay in ps at the fast corner, the largest that any corner and mode asks for. A slow-corner
# miss counts at 1/1.9 of its size, since the delay cells are that much slower there.
set hold_margin 10.0
set slow_ratio 1.9           ;# slow to fast cell delay, as the sign-off's corner check reads it
set needs [dict create]
proc add_need {name slack scale} {
  global needs hold_margin
  set need [expr {($hold_margin - $slack) / $scale}]
  if {$need > 0.0 && (![dict exists $needs $name] || [dict get $needs $name] < $need)} {
    dict set needs $name $need
  }
}

foreach {table scale} [list FF_shift 1.0 SS_func $slow_ratio SS_shift $slow_ratio] {
  foreach {name slack} [read_table $flow_dir/5_2_eco_before_${table}_hold.tsv] {
    add_need $name $slack $scale
  }
}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 -endpoint_path_count 1] {
  add_need [get_full_name [get_property $path endpoint]] [get_property $path slack] 1.0
}

# Room for delay at a pin, in ps at the fast corner, from its setup slack at the slow corner in
# functional mode. A pin that is not in the table has 500 ps of slack or more.
set setup_guard 20.0
set setup_slack [read_table $flow_dir/5_2_eco_before_SS_func_setup.tsv]
proc room {name} {
  global setup_slack setup_guard slow_ratio
  if {![dict exists $setup_slack $name]} {
    return [expr {(500.0 - $setup_guard) / $slow_ratio}]
  }
  return [expr {([dict get $setup_slack $name] - $setup_guard) / $slow_ratio}]
}

# Delay cells for about the given delay at the fast corner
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

# DMA OUTPUTS IN SHIFT
# Output hold counts from the register nearest the mean clock arrival, a core register in shift.
# The DMA output registers are clocked about 95 ps ahead of it there (dma_data[636] at 300 ps
# against 395 ps at FF). In functional mode the div4 tree starts behind the divider flop, whose
# clock to output and inverter (about 40 ps at FF) count in its latency, and even so its mean
# arrival is 40 ps ahead of the core tree's. In shift the div4 mux passes scan_clk straight to the
# tree, so the divider's delay drops out as well. Delay cells in front of those ports take the
# miss, since the functional output budget (1.5 ns of the 3.765 ns div4 period) leaves room.

# WHERE THE DELAY GOES
# At the endpoint where its setup slack leaves room. Otherwise at the input pin nearest the
# endpoint, along the fast corner's shortest path to it, whose own setup slack leaves room, since
# the long paths to many endpoints share only their last gates with the short ones. Failing both,
# the endpoint takes what its room allows. The plan is made in full before any edit, because
# this session's timing holds only for the database as it was extracted.
set plan [dict create]
set upstream 0
set limited {}
dict for {name need} $needs {
  if {[string first / $name] < 0} {
    set pin [get_ports $name]
  } else {
    set pin [get_pins $name]
  }
  set target $name
  set best [room $name]
  if {$best < $need} {
    set points {}
    foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
      set points [lrange [get_property $path points] 0 end-1]
    }
    foreach point [lreverse $points] {
      set candidate [get_property $point pin]
      if {[get_property $candidate direction] ne "input"} continue
      set candidate_room [room [get_full_name $candidate]]
      if {$candidate_room > $best} {
        set target [get_full_name $candidate]
        set best $candidate_room
      }
      if {$best >= $need} break
    }
    if {$target ne $name} {
      incr upstream
    }
    if {$best < $need} {
      lappend limited $name [format %.1f $need] [format %.1f $best]
      set need $best
    }
  }
  if {$need > 0.0 && (![dict exists $plan $target] || [dict get $plan $target] < $need)} {
    dict set plan $target $need
  }
}

# DELAY CELLS
set inserted 0
set report [open [stage_report 5_2_eco_hold.txt] w]
puts $report [format "%d endpoints need hold delay, largest %.1f ps at the fast corner" [dict size $needs] \
  [tcl::mathfunc::max 0.0 {*}[dict values $needs]]]
dict for {name delay} $plan {
  if {[string first / $name] < 0} {
    set pin [get_ports $name]
    set box [[sta::sta_to_db_port $pin] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  } else {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  }
  foreach cell [delay_cells $delay] {
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    incr inserted
  }
}
puts $report "$inserted delay cells at [dict size $plan] pins, $upstream endpoints served from an upstream pin"
puts $report "[expr {[llength $limited] / 3}] endpoints limited by setup at the slow corner"
foreach {name need room} $limited {
  puts $report "  limited $name: needs $need ps, room $room ps"
}
flush $report

# No repair_timing here. Tried after the delay cells, on the extracted parasitics, it warned
# "EST-0027 no estimated parasitics. Using wire load models" and read 1,829 misses, the worst
# -93.0 ps at u_staging/g_bank[0].u_bank/u_ram/u_ram/addr_in[3], which the extraction had read at
# -52.6 ps before a 12 ps delay cell went in front of it.

# NEW CELLS PLACED, THEIR NETS ROUTED GLOBALLY
place_new_cells $masters
puts $report "[unroute_changed_nets $masters] nets to route again"
global_route -end_incremental -allow_congestion

close $report
puts [read [set channel [open [stage_report 5_2_eco_hold.txt]]]]
close $channel
write_db $flow_dir/5_2_eco_hold.odb
check_placement -verbose
