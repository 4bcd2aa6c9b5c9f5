source flow/eco_setup.tcl

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set label $::env(ECO_LABEL)
set spef $::env(ECO_SPEF)
read_corner $corner $::env(ECO_DB)

# PARASITICS
# Both corners take the one extraction, as the kit has a single set of RC rules.
if {$::env(ECO_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/rxe_$mode.sdc

# Worst path of every failing endpoint, as pin and slack pairs, split into ports and the rest
proc failing {side limit} {
  set internal {}
  set ports {}
  foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      lappend ports [get_full_name $pin] [get_property $path slack]
    } else {
      lappend internal [get_full_name $pin] [get_property $path slack]
    }
  }
  return [list $internal $ports]
}

proc summary {channel name pairs} {
  set count 0
  set worst 0.0
  set total 0.0
  foreach {pin slack} $pairs {
    if {$slack >= 0.0} continue
    incr count
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  puts $channel [format "%-22s %6d endpoints, worst %8.1f ps, total %10.1f ps" $name $count $worst $total]
}

proc write_table {file pairs} {
  set channel [open $file w]
  foreach {pin slack} $pairs {
    puts $channel "$pin\t[format %.2f $slack]"
  }
  close $channel
}

# SLACK
# Endpoints within 10 ps of a hold miss go to a table, for the hold session. So does the setup
# slack of every cell input and output port under 500 ps at the slow corner in functional mode,
# for the room that delay cells may take there.
set report [open [stage_report ${label}_${corner}_${mode}.txt] w]
puts $report "database [file tail $::env(ECO_DB)], corner $corner, mode $mode, parasitics [file tail $spef]"
lassign [failing max 0.0] setup output_setup
summary $report setup $setup
summary $report output_setup $output_setup
lassign [failing min 10.0] hold output_hold
summary $report hold $hold
summary $report output_hold $output_hold
write_table $flow_dir/${label}_${corner}_${mode}_hold.tsv [concat $hold $output_hold]
if {$corner eq "SS" && $mode eq "func"} {
  set pairs {}
  foreach pin [concat [get_pins -filter "direction == input" *] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack < 500.0} {
      lappend pairs [get_full_name $pin] $slack
    }
  }
  write_table $flow_dir/${label}_${corner}_${mode}_setup.tsv $pairs
}

# ELECTRICAL
puts $report "max_slew_violations [sta::max_slew_violation_count]"
puts $report "max_capacitance_violations [sta::max_capacitance_violation_count]"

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

# PATH DETAIL
set paths [stage_report ${label}_${corner}_${mode}_paths.txt]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
if {[llength $output_hold]} {
  report_checks -path_delay min -to [get_ports [lindex $output_hold 0]] -format full_clock_expanded -digits 1 >> $paths
}
report_check_types -max_slew -max_capacitance -violators > [stage_report ${label}_${corner}_${mode}_electrical.txt]
puts [read [set channel [open [stage_report ${label}_${corner}_${mode}.txt]]]]
close $channel
