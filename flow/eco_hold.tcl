source flow/eco_setup.tcl

# FAST CORNER, FUNCTIONAL MODE
# This session only plans. It reads the tables that the check sessions wrote on the same
# database, for both corners and modes, and writes the delay wanted in front of each pin. The
# edit session puts the delay cells in, because an edit here would leave the edited nets
# without parasitics for the rest of the plan.
set label $::env(ECO_LABEL)
read_corner FF $::env(ECO_DB) $::env(ECO_SPEF) func
set block [ord::get_db_block]
set clock_nets [dict create]
foreach net [clock_nets] {
  dict set clock_nets $net 1
}

# HOLD NEED BY ENDPOINT
# In ps of delay at the fast corner. A delay cell is about 1.9 times slower at the slow corner,
# so a slow-corner hold miss asks for less of it (1.8 with the early derate), and a ps of it at
# the fast corner costs 2.0 ps of setup at the slow one (with the late derate).
set hold_margin 5.0
set hold_ratio 1.8
set setup_ratio 2.0
set setup_guard 20.0
set needs [dict create]
foreach {table scale} [list FF_func 1.0 FF_shift 1.0 SS_func $hold_ratio SS_shift $hold_ratio] {
  foreach {name slack} [read_table $flow_dir/${label}_${table}_hold.tsv] {
    set need [expr {($hold_margin - $slack) / $scale}]
    if {$need > 0.0 && (![dict exists $needs $name] || [dict get $needs $name] < $need)} {
      dict set needs $name $need
    }
  }
}

# Room for delay at a pin, in ps at the fast corner, from its setup slack at the slow corner in
# functional mode. A pin that is not in the table has 500 ps of slack or more.
set setup_slack [dict create {*}[read_table $flow_dir/${label}_SS_func_setup.tsv]]
proc room {name} {
  global setup_slack setup_guard setup_ratio
  set slack 500.0
  if {[dict exists $setup_slack $name]} {
    set slack [dict get $setup_slack $name]
  }
  return [expr {($slack - $setup_guard) / $setup_ratio}]
}


# WHERE THE DELAY GOES
# At the endpoint where its setup slack leaves room. Otherwise on each failing path to it at the
# fast corner, one path per startpoint, since the long paths to a register often share only its
# last gates with the short ones: a path that the delay already planned on its pins does not
# cover gets it at the pin nearest the endpoint whose own setup slack leaves room, or failing
# that at the pin with the most room, as much as that allows. Planned for the shortest path
# alone, route-13 left 11 endpoints failing on another startpoint's path. An endpoint whose
# need comes from another corner or mode, with no failing path here, takes the shortest path.
# Output ports are never the target, so that every port keeps its buffer: the delay goes in
# front of that buffer.
set plan [dict create]
set upstream 0
set limited {}
proc covered {path_pins planned} {
  set sum 0.0
  foreach pin $path_pins {
    set name [get_full_name $pin]
    if {[dict exists $planned $name]} {
      set sum [expr {$sum + [dict get $planned $name]}]
    }
  }
  return $sum
}
dict for {name need} $needs {
  set pin [sta_pin $name]
  if {[data_input $pin] && [room $name] >= $need} {
    if {![dict exists $plan $name] || [dict get $plan $name] < $need} {
      dict set plan $name $need
    }
    continue
  }
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 50 -endpoint_path_count 50 \
    -unique_paths_to_endpoint -slack_max $hold_margin]
  set path_needs {}
  foreach path $paths {
    lappend path_needs [list $path [expr {$hold_margin - [get_property $path slack]}]]
  }
  if {![llength $path_needs]} {
    foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
      lappend path_needs [list $path $need]
    }
  }
  # The endpoint's need may come from another corner or mode and exceed its worst path here: each
  # path then takes the difference too.
  set worst [tcl::mathfunc::max {*}[lmap item $path_needs {lindex $item 1}]]
  if {$need > $worst} {
    set path_needs [lmap item $path_needs {list [lindex $item 0] [expr {[lindex $item 1] + $need - $worst}]}]
  }
  set planned [dict create]
  set reason ""
  foreach item $path_needs {
    lassign $item path path_need
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    set rest [expr {$path_need - [covered $pins $planned]}]
    if {$rest <= 0.0} continue
    set target ""
    set best -1e9
    foreach candidate [lreverse $pins] {
      if {![data_input $candidate]} continue
      set candidate_room [expr {[room [get_full_name $candidate]] - [covered [list $candidate] $planned]}]
      if {$candidate_room > $best} {
        set target [get_full_name $candidate]
        set best $candidate_room
      }
      if {$best >= $rest} break
    }
    if {$target eq ""} {
      set reason "no data input on its path"
      continue
    }
    if {$best < $rest} {
      set reason [format "%.1f ps of room at %s" $best $target]
      set rest $best
    }
    if {$rest > 0.0} {
      if {![dict exists $planned $target]} {
        dict set planned $target 0.0
      }
      dict set planned $target [expr {[dict get $planned $target] + $rest}]
    }
  }
  if {$reason ne ""} {
    lappend limited $name [format %.1f $need] $reason
  }
  if {[llength [lsearch -all -inline -not -exact [dict keys $planned] $name]]} {
    incr upstream
  }
  dict for {target delay} $planned {
    if {![dict exists $plan $target] || [dict get $plan $target] < $delay} {
      dict set plan $target $delay
    }
  }
}

# PLAN
write_table $flow_dir/${label}_hold_plan.tsv $plan
set report [open [stage_report 5_2_eco_hold.txt] w]
puts $report [format "%d endpoints need hold delay, the largest %.1f ps at the fast corner" [dict size $needs] \
  [tcl::mathfunc::max 0.0 {*}[dict values $needs]]]
puts $report [format "%d pins get delay, %.0f ps in all; %d endpoints served from an upstream pin" [dict size $plan] \
  [tcl::mathop::+ 0.0 {*}[dict values $plan]] $upstream]
puts $report "[expr {[llength $limited] / 3}] endpoints limited by setup at the slow corner"
foreach {name need reason} $limited {
  puts $report "  $name needs $need ps: $reason"
}
close $report
show_report [stage_report 5_2_eco_hold.txt]
