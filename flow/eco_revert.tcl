source flow/eco_setup.tcl

# FAST CORNER, ONE MODE
# A cell of the late swap (flow/eco_swap.tcl) that lies on a path failing hold at the fast corner
# goes back to its old master. Each mode's session reads the database that the one before it
# wrote. Only masters change, so the parasitics of the routed database serve.
set mode $::env(ECO_MODE)
read_corner FF $::env(ECO_DB) $::env(ECO_SPEF) $mode
set block [ord::get_db_block]
set database [ord::get_db]

set old [dict create]
foreach {name master} [read_table $::env(ECO_SWAP_TABLE)] {
  dict set old $name $master
}

set report [open [stage_report [file rootname [file tail $::env(ECO_OUT)]].txt] w]
set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20000 -endpoint_path_count 1]
set reverted 0
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set name [$inst getName]
    if {![dict exists $old $name] || [[$inst getMaster] getName] eq [dict get $old $name]} continue
    $inst swapMaster [$database findMaster [dict get $old $name]]
    incr reverted
  }
}
puts $report "$mode: [llength $paths] endpoints fail hold, $reverted swapped cells on their paths reverted, hold WNS now [format %.1f [worst_slack -min]] ps"
close $report
show_report [stage_report [file rootname [file tail $::env(ECO_OUT)]].txt]
write_db $::env(ECO_OUT)
