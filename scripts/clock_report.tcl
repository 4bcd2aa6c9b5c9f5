source flow/setup.tcl

# One corner a session, because with two loaded a generated clock's source latency mixes them
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set output $::env(CLOCK_PART)
set kit_corner [dict get {slow SS fast FF} $corner]

define_corners $corner
foreach file [liberty_files $kit_corner] {
  read_liberty -corner $corner $file
}
read_db $::env(CLOCK_DB)
if {[info exists ::env(CLOCK_FAULTS)]} {
  source $::env(CLOCK_FAULTS)
}

# The constraints are read with ideal clocks, so that their port delays skip the search for the
# mean clock arrival, which takes minutes and moves no clock arrival. The clocks are then
# propagated, and the parasitics estimated once the clock nets are known.
set ::clock_tree_built 0
read_sdc constraints/rxe_$mode.sdc
set_propagated_clock [all_clocks]

# Shift holds scan_en at 1, and OpenSTA passes no clock edge through a clock gate whose test
# enable is held at 1. The enable is held at the scan flops alone, so the gates pass scan_clk.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
}

set_parasitics_model
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::find_timing

# TARGETS
# Insertion delay is a ceiling on the latest sink of core_clk and the divided clocks, judged at the
# slow corner where the targets stand. Skew is the spread of arrivals within each clock, scan_clk
# included, and the difference between capture and launch arrival at a crossing pair, judged at
# both corners because hold depends on it.
set insertion_limits {core_clk 350.0 div2_clk 420.0 div4_clk 420.0}
set skew_limit 80.0
set clocks [dict get {func {core_clk div2_clk div4_clk} shift {scan_clk}} $mode]

# SINK ARRIVALS
# The latency of the rising edge at every register and SRAM clock pin, in ps, midway between its
# early and late arrival as sign-off takes the mean clock arrival, so the derates cancel. The
# divider flops are the sources of the divided clocks and hang on the core root on purpose, so
# they are listed apart. Their database names escape the hierarchy separators, timer names don't.
set dividers [lmap inst [lindex [divided_clock_sources] 0] {string map {\\/ /} [$inst getName]}]

proc latency {pin clock} {
  set edge [[sta::find_clock $clock] time rise]
  set times {}
  foreach side {min max} {
    set worst ""
    foreach vertex [$pin vertices] {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path ne "NULL"} {
        set value [expr {([$path arrival] - $edge) * 1e12}]
        if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} {
          set worst $value
        }
      }
    }
    if {$worst eq ""} {
      return ""
    }
    lappend times $worst
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

set sinks [dict create]
set divider_arrivals {}
foreach clock $clocks {
  dict set sinks $clock {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_full_name [$pin instance]]
    set value [latency $pin $clock]
    if {$value eq ""} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    if {$inst in $dividers} {
      lappend divider_arrivals [format "%s %.1f" $inst $value]
      continue
    }
    dict lappend sinks $clock [list $inst $value]
  }
}

set report [open $output w]
puts $report "$mode mode, $corner corner ($kit_corner), parasitics $parasitics"
puts $report ""
puts $report [format "%-10s %7s %8s %8s %8s %8s %10s %10s  %s" clock sinks "min" mean "max" skew "max limit" "skew limit" result]
set failures {}
set extremes {}
foreach clock $clocks {
  set values [lmap sink [dict get $sinks $clock] {lindex $sink 1}]
  if {![llength $values]} {
    error "$clock reaches no register"
  }
  set sorted [lsort -real -index 1 [dict get $sinks $clock]]
  lassign [lindex $sorted 0] earliest low
  lassign [lindex $sorted end] latest high
  lappend extremes [format "%s earliest %s at %.1f ps, latest %s at %.1f ps" $clock $earliest $low $latest $high]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  set problems {}
  set max_limit -
  if {[dict exists $insertion_limits $clock]} {
    set limit [dict get $insertion_limits $clock]
    if {$corner eq "slow"} {
      set max_limit [format %.0f $limit]
    }
    if {$corner eq "slow" && $high > $limit} {
      lappend problems insertion
      lappend failures [format "%s insertion %.1f ps at %s (latest %s)" $clock $high $corner $latest]
    }
  }
  if {$skew > $skew_limit} {
    lappend problems skew
    lappend failures [format "%s skew %.1f ps at %s (earliest %s, latest %s)" $clock $skew $corner $earliest $latest]
  }
  set result ok
  if {[llength $problems]} {
    set result "FAIL [join $problems { and }]"
  }
  set limits [format "%10s %10.0f" $max_limit $skew_limit]
  puts $report [format "%-10s %7d %8.1f %8.1f %8.1f %8.1f %s  %s" $clock [llength $values] $low $mean $high $skew $limits $result]
  puts "FIGURE $mode $corner $clock min [format %.1f $low] mean [format %.1f $mean] max [format %.1f $high] skew [format %.1f $skew]"
}
puts $report ""
foreach line $extremes {
  puts $report $line
}
foreach divider $divider_arrivals {
  lassign $divider inst value
  puts $report [format "divider flop %s at %.1f ps, apart from the sinks" $inst $value]
}

# CROSSINGS
# Every register pair between two functional clocks that a timing path joins, and every pair of
# a register and a clock gate whose enable it drives: the launching sinks in the fan-in of each
# divided register's data pin and gate enable, and the capturing sinks and gates in the fan-out
# of each divided register's outputs. A gate's arrival is taken at its clock pin, where its
# enable is checked. Gate pairs are listed apart, because a gate is no sink of the tree.
if {$mode eq "func"} {
  set arrival [dict create]
  foreach clock $clocks {
    dict set arrival "$clock register" {}
    dict set arrival "$clock gate" {}
    foreach sink [dict get $sinks $clock] {
      dict set arrival "$clock register" {*}$sink
    }
  }

  set gate_enables [dict create]
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set gate [get_full_name $cell]
    foreach clock [lsort -unique [lmap object [get_property $pin clocks] {get_name $object}]] {
      if {$clock ni $clocks} continue
      set value [latency $pin $clock]
      if {$value eq ""} {
        error "no arrival of $clock at [get_full_name $pin]"
      }
      dict set arrival "$clock gate" $gate $value
      dict lappend gate_enables $clock [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    }
  }

  set pairs [dict create]
  foreach clock {div2_clk div4_clk} {
    set captures [list register [all_registers -clock $clock -data_pins]]
    if {[dict exists $gate_enables $clock]} {
      lappend captures gate [dict get $gate_enables $clock]
    }
    foreach {kind pins} $captures {
      set suffix [expr {$kind eq "gate" ? " gates" : ""}]
      foreach pin $pins {
        set capture [get_full_name [$pin instance]]
        if {![dict exists $arrival "$clock $kind" $capture]} continue
        set capture_time [dict get $arrival "$clock $kind" $capture]
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
          if {[$start is_top_level_port]} continue
          set launch [get_full_name [$start instance]]
          foreach source $clocks {
            if {$source ne $clock && [dict exists $arrival "$source register" $launch]} {
              dict set pairs "$source -> $clock$suffix" [list $launch $capture] \
                [expr {$capture_time - [dict get $arrival "$source register" $launch]}]
            }
          }
        }
      }
    }

    foreach pin [all_registers -clock $clock -output_pins] {
      set launch [get_full_name [$pin instance]]
      if {![dict exists $arrival "$clock register" $launch]} continue
      set launch_time [dict get $arrival "$clock register" $launch]
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[$end is_top_level_port]} continue
        set capture [get_full_name [$end instance]]
        foreach {kind suffix} {register "" gate " gates"} {
          if {[dict exists $arrival "core_clk $kind" $capture]} {
            dict set pairs "$clock -> core_clk$suffix" [list $launch $capture] \
              [expr {[dict get $arrival "core_clk $kind" $capture] - $launch_time}]
          }
        }
      }
    }
  }

  puts $report ""
  puts $report [format "%-28s %7s %9s %9s %10s  %s" crossing pairs "min skew" "max skew" "skew limit" "worst pair (launch -> capture)"]
  foreach suffix {"" " gates"} {
    foreach {source target} {core_clk div2_clk div2_clk core_clk core_clk div4_clk div4_clk core_clk div2_clk div4_clk div4_clk div2_clk} {
      set direction "$source -> $target$suffix"
      if {![dict exists $pairs $direction]} {
        puts $report [format "%-28s %7d %9s %9s %10.0f  %s" $direction 0 - - $skew_limit "no crossing"]
        puts "FIGURE $mode $corner crossing $direction pairs 0"
        continue
      }
      set worst ""
      set worst_size -1.0
      set low ""
      set high ""
      dict for {pair skew} [dict get $pairs $direction] {
        if {$low eq "" || $skew < $low} {
          set low $skew
        }
        if {$high eq "" || $skew > $high} {
          set high $skew
        }
        if {abs($skew) > $worst_size} {
          set worst_size [expr {abs($skew)}]
          set worst $pair
        }
      }
      set count [dict size [dict get $pairs $direction]]
      set result ok
      if {$worst_size > $skew_limit} {
        set result FAIL
        lappend failures "$direction skew [format %.1f $worst_size] ps at $corner ([lindex $worst 0] -> [lindex $worst 1])"
      }
      puts $report [format "%-28s %7d %9.1f %9.1f %10.0f  %s, %s -> %s" $direction $count $low $high \
        $skew_limit $result [lindex $worst 0] [lindex $worst 1]]
      puts "FIGURE $mode $corner crossing $direction pairs $count min [format %.1f $low] max [format %.1f $high]"
    }
  }
}
# Every crossing pair with its skew, for scripts/clock_eco/plan.py, when CLOCK_PAIRS names a file
if {[info exists ::env(CLOCK_PAIRS)] && [info exists pairs]} {
  set dump [open $::env(CLOCK_PAIRS) w]
  dict for {direction items} $pairs {
    dict for {pair skew} $items {
      puts $dump "$direction\t[lindex $pair 0]\t[lindex $pair 1]\t$skew"
    }
  }
  close $dump
}
close $report

foreach failure $failures {
  puts "FAIL $failure"
}
puts "CLOCK PART $mode $corner [expr {[llength $failures] ? "FAIL" : "PASS"}]"
