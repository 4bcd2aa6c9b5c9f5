set flow_dir $::env(FLOW)
set threads $::env(THREADS)
file mkdir $flow_dir/logs $flow_dir/reports

proc session {name script settings} {
  global flow_dir
  foreach {variable value} $settings {
    set ::env($variable) $value
  }
  puts "eco-late: $name, log in $flow_dir/logs/eco_late_$name.log"
  return [open |[list openroad -no_init -no_splash -exit $script >& $flow_dir/logs/eco_late_$name.log] w]
}

# SWAP, THEN HOLD AT THE FAST CORNER IN EACH MODE
# Only masters change, so the wires stay and every session reads the parasitics that the swap
# session extracts from the routed ECO database.
set spef $flow_dir/5_3_eco_late.spef
close [session swap flow/eco_late_swap.tcl \
  [list ECO_DB $flow_dir/5_2_eco.odb ECO_SPEF $spef THREADS $threads]]
close [session hold_func flow/eco_late_hold.tcl \
  [list ECO_DB $flow_dir/5_3_eco_late_swap.odb ECO_SPEF $spef ECO_MODE func ECO_OUT $flow_dir/5_3_eco_late_func.odb]]
close [session hold_shift flow/eco_late_hold.tcl \
  [list ECO_DB $flow_dir/5_3_eco_late_func.odb ECO_SPEF $spef ECO_MODE shift ECO_OUT $flow_dir/5_3_eco_late.odb]]

# CHECK
set database [list ECO_LABEL 5_3_eco_late ECO_DB $flow_dir/5_3_eco_late.odb ECO_SPEF $spef ECO_EXTRACT 0]
set sessions {}
foreach {corner mode} {SS func SS shift FF func FF shift} {
  lappend sessions [session check_${corner}_$mode flow/eco_check.tcl \
    [concat $database ECO_CORNER $corner ECO_MODE $mode THREADS [expr {max(1, $threads / 4)}]]]
}
foreach channel $sessions {
  close $channel
}

# SUMMARY
# The ECO stage's last figures against these, times in ps except TNS in ns
proc figures {name} {
  global flow_dir
  set channel [open $flow_dir/$name.figures]
  set values [dict create {*}[read $channel]]
  close $channel
  return $values
}
set before 5_2_eco
if {![file exists $flow_dir/${before}_SS_func.figures]} {
  set before 5_2_eco_swapped
}
set summary [open $flow_dir/reports/5_3_eco_late.txt w]
puts $summary [format "%-6s %-6s %-22s %12s %12s" corner mode figure $before late]
foreach {corner mode} {SS func SS shift FF func FF shift} {
  foreach label [list $before 5_3_eco_late] {
    set values [figures ${label}_${corner}_$mode]
    dict set rows "setup WNS" $label [expr {min([dict get $values setup_wns], [dict get $values output_setup_wns])}]
    dict set rows "setup endpoints" $label [expr {[dict get $values setup_count] + [dict get $values output_setup_count]}]
    dict set rows "hold WNS" $label [expr {min([dict get $values hold_wns], [dict get $values output_hold_wns])}]
    dict set rows "hold endpoints" $label [expr {[dict get $values hold_count] + [dict get $values output_hold_count]}]
    dict set rows "slew violations" $label [dict get $values slew]
  }
  dict for {figure values} $rows {
    puts $summary [format "%-6s %-6s %-22s %12s %12s" $corner $mode $figure [dict get $values $before] [dict get $values 5_3_eco_late]]
  }
}
close $summary
set channel [open $flow_dir/reports/5_3_eco_late.txt]
puts [read $channel]
close $channel
