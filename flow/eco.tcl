set flow_dir $::env(FLOW)
set threads $::env(THREADS)
file mkdir $flow_dir/logs $flow_dir/reports

# An openroad session in the background, its log in the flow folder. Closing the channel waits
# for it and raises an error if it failed.
proc session {name script settings} {
  global flow_dir
  foreach {variable value} $settings {
    set ::env($variable) $value
  }
  puts "eco: $name, log in $flow_dir/logs/eco_$name.log"
  return [open |[list openroad -no_init -no_splash -exit $script >& $flow_dir/logs/eco_$name.log] w]
}

# Timing of one database in each corner and mode. The slow functional session extracts the
# parasitics that the others read, and the other three share the threads.
proc check {label odb spef {extract 1}} {
  global threads
  set database [list ECO_LABEL $label ECO_DB $odb ECO_SPEF $spef]
  close [session ${label}_SS_func flow/eco_check.tcl \
    [concat $database ECO_CORNER SS ECO_MODE func ECO_EXTRACT $extract THREADS $threads]]
  set sessions {}
  foreach {corner mode} {SS shift FF func FF shift} {
    lappend sessions [session ${label}_${corner}_$mode flow/eco_check.tcl \
      [concat $database ECO_CORNER $corner ECO_MODE $mode ECO_EXTRACT 0 THREADS [expr {max(1, $threads / 3)}]]]
  }
  foreach channel $sessions {
    close $channel
  }
}

proc figures {name} {
  global flow_dir
  set channel [open $flow_dir/$name.figures]
  set values [dict create {*}[read $channel]]
  close $channel
  return $values
}

# CLOCK CELL FLAVOURS
# The routed database with the clock edits of the eco-clock stage, with some clock cells in
# another flavour (flow/eco_trim.tsv)
close [session trim flow/eco_trim.tcl {}]

# BEFORE
set before 5_2_eco_before
check $before $flow_dir/5_2_clock_trim.odb $flow_dir/$before.spef

# SETUP BY FLAVOUR
# The swapped cells keep their layout, so the swapped database is timed on the same parasitics.
close [session swap flow/eco_swap.tcl [list ECO_LABEL $before ECO_DB $flow_dir/5_2_clock_trim.odb \
  ECO_SPEF $flow_dir/$before.spef ECO_SWAP_OUT 5_2_eco_swap ECO_SWAP_KEEP "" THREADS $threads]]
set swapped 5_2_eco_swapped
check $swapped $flow_dir/5_2_eco_swap.odb $flow_dir/$before.spef 0
set labels [list $before $swapped]

# HOLD PLAN AT THE FAST CORNER, EDITS AT THE SLOW ONE
# With ECO_HOLD=0 the swapped database, whose wires are untouched, is the stage's output.
if {$::env(ECO_HOLD)} {
  set database [list ECO_LABEL $swapped ECO_DB $flow_dir/5_2_eco_swap.odb ECO_SPEF $flow_dir/$before.spef THREADS $threads]
  close [session hold flow/eco_hold.tcl $database]
  close [session edit flow/eco_edit.tcl $database]
  close [session route flow/eco_route.tcl [concat $database ECO_ROUTE_IN 5_2_eco_edit ECO_ROUTE_OUT 5_2_eco_route \
    ECO_ROUTE_LOG $flow_dir/logs/eco_route.log]]
  set routed 5_2_eco_route
  check $routed $flow_dir/5_2_eco_route.odb $flow_dir/$routed.spef

  # LATE SWAP
  # The delay cells lengthen paths whose cells the first swap left in LVT. Those cells go to
  # SLVT too, the delay cells and the clock network excepted, and a swapped cell on a path that
  # fails hold at the fast corner goes back. Only masters change, so the routed database's
  # extraction serves every session; the database is never written from a session that
  # extracted, because extraction drops the router's patch rectangles (route-13 lost them so).
  set spef $flow_dir/$routed.spef
  close [session late_swap flow/eco_swap.tcl [list ECO_LABEL $routed ECO_DB $flow_dir/5_2_eco_route.odb \
    ECO_SPEF $spef ECO_SWAP_OUT 5_2_eco_late ECO_SWAP_KEEP HB* THREADS $threads]]
  close [session revert_func flow/eco_revert.tcl [list ECO_DB $flow_dir/5_2_eco_late.odb ECO_SPEF $spef \
    ECO_MODE func ECO_SWAP_TABLE $flow_dir/5_2_eco_late_swapped.tsv ECO_OUT $flow_dir/5_2_eco_revert_func.odb]]
  close [session revert_shift flow/eco_revert.tcl [list ECO_DB $flow_dir/5_2_eco_revert_func.odb ECO_SPEF $spef \
    ECO_MODE shift ECO_SWAP_TABLE $flow_dir/5_2_eco_late_swapped.tsv ECO_OUT $flow_dir/5_2_eco.odb]]
  set after 5_2_eco
  check $after $flow_dir/5_2_eco.odb $spef 0
  lappend labels $routed $after
} else {
  file copy -force $flow_dir/5_2_eco_swap.odb $flow_dir/5_2_eco.odb
}

# SUMMARY
# Setup counts register and port endpoints together. Times in ps, except TNS in ns.
set summary [open $flow_dir/reports/5_2_eco.txt w]
puts $summary [format "%-6s %-6s %-22s %s" corner mode figure [join [lmap label $labels {format %16s $label}] ""]]
foreach {corner mode} {SS func SS shift FF func FF shift} {
  set rows {}
  foreach label $labels {
    set values [figures ${label}_${corner}_$mode]
    dict set rows "setup WNS" $label [expr {min([dict get $values setup_wns], [dict get $values output_setup_wns])}]
    dict set rows "setup TNS (ns)" $label [format %.2f [expr {([dict get $values setup_tns] + [dict get $values output_setup_tns]) / 1000.0}]]
    dict set rows "setup endpoints" $label [expr {[dict get $values setup_count] + [dict get $values output_setup_count]}]
    dict set rows "hold WNS" $label [dict get $values hold_wns]
    dict set rows "hold endpoints" $label [dict get $values hold_count]
    dict set rows "output hold WNS" $label [dict get $values output_hold_wns]
    dict set rows "output hold endpoints" $label [dict get $values output_hold_count]
    dict set rows "slew violations" $label [dict get $values slew]
    dict set rows "capacitance violations" $label [dict get $values capacitance]
  }
  dict for {figure values} $rows {
    puts $summary [format "%-6s %-6s %-22s %s" $corner $mode $figure [join [lmap label $labels {format %16s [dict get $values $label]}] ""]]
  }
}
close $summary
set channel [open $flow_dir/reports/5_2_eco.txt]
puts [read $channel]
close $channel
