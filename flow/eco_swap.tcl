source flow/eco_setup.tcl

# SLOW CORNER, FUNCTIONAL MODE
# Cells on failing setup paths are swapped to the SLVT flavour of the same cell. The flavours
# share their layout apart from the implant, so the routed wires and the extracted parasitics
# stay valid and no net is routed again. The session runs twice in the ECO stage: on the routed
# database, and again after the hold repair, whose delay cells lengthen paths that the first
# swap left alone because they met timing then. The second keeps the delay cells (ECO_SWAP_KEEP)
# and writes each swapped cell's old master, so that a swap on a path that fails hold at the
# fast corner can be undone (flow/eco_revert.tcl).
set label $::env(ECO_LABEL)
set output $::env(ECO_SWAP_OUT)
set keep [expr {[info exists ::env(ECO_SWAP_KEEP)] ? $::env(ECO_SWAP_KEEP) : ""}]
read_corner SS $::env(ECO_DB) $::env(ECO_SPEF) func
set block [ord::get_db_block]
set database [ord::get_db]

# SHARE LIMIT
# The specification allows SLVT on at most 32% of the cells. The swap stops at 28%, which
# leaves room for the cells that the hold and electrical repairs add in LVT afterwards.
set swap_limit_pct 28.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set swap_budget [expr {int($cells * $swap_limit_pct / 100.0) - $slvt}]

# CELLS THAT STAY
# The clock network keeps its cells, and every clock gate too.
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
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> cell flavor]} {
    return ""
  }
  global keep
  if {[string match ICG* $cell] || ($keep ne "" && [string match $keep $cell])} {
    return ""
  }
  set master [$database findMaster ${cell}_ASAP7_75t_SL]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    return ""
  }
  return $master
}

# SWAP ROUNDS
# Each round takes the worst path to every failing endpoint, worst first, and swaps every cell
# on it that can be swapped, until the budget is spent.
set report [open [stage_report $output.txt] w]
puts $report [format "before: setup WNS %.1f ps, TNS %.1f ns; %d of %d cells SLVT, budget %d swaps" \
  [worst_slack -max] [expr {[total_negative_slack -max] / 1000.0}] $slvt $cells $swap_budget]
set swapped 0
set old_masters {}
for {set round 1} {$round <= 6 && $swapped < $swap_budget} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} break
  set before $swapped
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $held $inst]} continue
      set master [slvt_master $inst]
      if {$master eq ""} continue
      lappend old_masters [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster $master
      incr swapped
      if {$swapped >= $swap_budget} break
    }
    if {$swapped >= $swap_budget} break
  }
  puts $report [format "round %d: %d failing endpoints, %d cells swapped, setup WNS %.1f ps, TNS %.1f ns" \
    $round [llength $paths] [expr {$swapped - $before}] [worst_slack -max] [expr {[total_negative_slack -max] / 1000.0}]]
  flush $report
  if {$swapped == $before} break
}
puts $report [format "after: %d cells swapped, %d of %d cells SLVT (%.1f%%)" $swapped [expr {$slvt + $swapped}] $cells \
  [expr {100.0 * ($slvt + $swapped) / $cells}]]
close $report
show_report [stage_report $output.txt]
set channel [open $flow_dir/${output}_swapped.tsv w]
foreach {name master} $old_masters {
  puts $channel "$name\t$master"
}
close $channel
write_db $flow_dir/$output.odb
