source flow/eco_setup.tcl

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set label $::env(ECO_LABEL)
set spef $::env(ECO_SPEF)
set name ${label}_${corner}_$mode

# The kit has one set of RC rules, so both corners read the one extraction, which the slow
# functional session makes.
read_corner $corner $::env(ECO_DB) $spef $mode $::env(ECO_EXTRACT)

# Worst path of every endpoint under the limit, as pin and slack pairs, split into ports and the rest
proc failing {side limit} {
  set internal {}
  set ports {}
  foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {[$pin is_top_level_port]} {
      lappend ports [get_full_name $pin] $slack
    } else {
      lappend internal [get_full_name $pin] $slack
    }
  }
  return [list $internal $ports]
}

proc summary {key pairs} {
  global report figures
  set count 0
  set worst 0.0
  set total 0.0
  foreach {pin slack} $pairs {
    if {$slack >= 0.0} continue
    incr count
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  puts $report [format "%-12s %6d endpoints under 0, worst %8.1f ps, total %10.1f ps" $key $count $worst $total]
  dict set figures ${key}_count $count
  dict set figures ${key}_wns [format %.1f $worst]
  dict set figures ${key}_tns [format %.1f $total]
}

set report [open [stage_report $name.txt] w]
set figures [dict create]
puts $report "database [file tail $::env(ECO_DB)], corner $corner, mode $mode, parasitics [file tail $spef]"

# CLOCK ARRIVAL
# Mean arrival at each clock's registers, from which the port budgets count
foreach clock [all_clocks] {
  puts $report [format "%-10s mean arrival %6.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

# SLACK
# Endpoints within 10 ps of a hold miss go to a table for the hold session, and at the slow
# corner in functional mode so does the setup slack of every cell input and output port under
# 500 ps, which bounds the delay that may go in front of it.
lassign [failing max 0.0] setup output_setup
summary setup $setup
summary output_setup $output_setup
lassign [failing min 10.0] hold output_hold
summary hold $hold
summary output_hold $output_hold
write_table $flow_dir/${name}_hold.tsv [concat $hold $output_hold]
if {$corner eq "SS" && $mode eq "func"} {
  set pairs {}
  foreach pin [concat [get_pins -filter "direction == input" *] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack < 500.0} {
      lappend pairs [get_full_name $pin] $slack
    }
  }
  write_table $flow_dir/${name}_setup.tsv $pairs
}

# ELECTRICAL
dict set figures slew [sta::max_slew_violation_count]
dict set figures capacitance [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators > [stage_report ${name}_electrical.txt]
puts $report "slew violations [dict get $figures slew], capacitance violations [dict get $figures capacitance]"

# WORST PATHS
foreach clock [all_clocks] {
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -path_group [get_name $clock] -group_path_count 1] {
      puts $report [format "%-10s %-4s worst %8.1f ps  %s -> %s" [get_name $clock] $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $report

set channel [open $flow_dir/$name.figures w]
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel

# PATH DETAIL
# The worst output hold path shows the launching register's clock against the reference pin.
set paths [stage_report ${name}_paths.txt]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -to [all_outputs] -format full_clock_expanded -digits 1 >> $paths
show_report [stage_report $name.txt]
