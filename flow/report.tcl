# TIMING BY CLOCK
# Setup at the slow corner and hold at the fast one, worst paths of every clock group
set timing_report [stage_report ${stage}_timing.txt]
set summary_report [stage_report ${stage}_summary.txt]

report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -unconstrained -path_delay max -corner slow -group_path_count 1 >> $timing_report

set channel [open $summary_report w]
puts $channel "stage $stage"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {side corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $side -corner $corner -path_group $name -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts $channel [format "%-10s %-5s worst %8.1f ps  %s -> %s" $name $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts $channel "setup_tns_ps [format %.1f [total_negative_slack -corner slow -max]]"
puts $channel "setup_wns_ps [format %.1f [worst_slack -corner slow -max]]"
puts $channel "hold_wns_ps [format %.1f [worst_slack -corner fast -min]]"

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0]
set cells 0
set logic_cells 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
  if {![regexp {^(BUF|TIE|HB)} [$master getName]]} {
    incr logic_cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $channel "cells $cells"
puts $channel "logic_cells $logic_cells"
dict for {flavor count} $counts {
  puts $channel [format "vt_%s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / max(1, $cells)}]]
}
puts $channel [format "utilization_pct %.2f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report ${stage}_electrical.txt]
puts [read [set channel [open $summary_report]]]
close $channel
