source flow/eco_setup.tcl

# SLOW CORNER, FUNCTIONAL MODE
# The hold cells of the ECO stage lengthen some setup paths whose cells the first swap left in
# LVT, because those paths still met timing then. Their cells go to SLVT here, as in the first
# swap, but the delay cells and the clock network keep their masters.
read_corner SS $::env(ECO_DB) $::env(ECO_SPEF) func 1
set block [ord::get_db_block]
set database [ord::get_db]

set held [dict create]
foreach net [clock_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set held [$iterm getInst] 1
    }
  }
}

proc slvt_master {inst} {
  global database
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> cell flavor] || [regexp {^(ICG|HB)} $cell]} {
    return ""
  }
  set master [$database findMaster ${cell}_ASAP7_75t_SL]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    return ""
  }
  return $master
}

# SWAP ROUNDS
set report [open [stage_report 5_3_eco_late_swap.txt] w]
puts $report [format "before: setup WNS %.1f ps, TNS %.1f ns" [worst_slack -max] [expr {[total_negative_slack -max] / 1000.0}]]
set swapped {}
for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} break
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $held $inst]} continue
      set master [slvt_master $inst]
      if {$master eq ""} continue
      lappend swapped [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster $master
      incr count
    }
  }
  puts $report [format "round %d: %d failing endpoints, %d cells swapped, setup WNS %.1f ps, TNS %.1f ns" \
    $round [llength $paths] $count [worst_slack -max] [expr {[total_negative_slack -max] / 1000.0}]]
  flush $report
  if {$count == 0} break
}
puts $report "after: [expr {[llength $swapped] / 2}] cells swapped"
close $report
show_report [stage_report 5_3_eco_late_swap.txt]

# The old masters go with the database, so that the hold sessions can undo a swap.
set channel [open $flow_dir/5_3_eco_late_swapped.tsv w]
foreach {name master} $swapped {
  puts $channel "$name\t$master"
}
close $channel
write_db $flow_dir/5_3_eco_late_swap.odb
