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
# At the endpoint where its setup slack leaves room. Otherwise at the pin nearest the endpoint,
# along the fast corner's shortest path to it, whose own setup slack leaves room, since the long
# paths to a register often share only its last gates with the short one. Failing both, the pin
# with the most room takes what it allows. Output ports are never the target, so that every
# port keeps its buffer: the delay goes in front of that buffer.
set plan [dict create]
set upstream 0
set limited {}
dict for {name need} $needs {
  set pin [sta_pin $name]
  set target ""
  set best -1e9
  if {[data_input $pin]} {
    set target $name
    set best [room $name]
  }
  if {$best < $need} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
      foreach point [lrange [get_property $path points] 0 end-1] {
        lappend pins [get_property $point pin]
      }
    }
    foreach candidate [lreverse $pins] {
      if {![data_input $candidate]} continue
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
  }
  if {$target eq ""} {
    lappend limited $name [format %.1f $need] "no data input on its path"
    continue
  }
  if {$best < $need} {
    lappend limited $name [format %.1f $need] [format "%.1f ps of room at %s" $best $target]
    set need $best
  }
  if {$need > 0.0 && (![dict exists $plan $target] || [dict get $plan $target] < $need)} {
    dict set plan $target $need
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
