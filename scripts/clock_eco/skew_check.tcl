# Setup or hold of a routed database with a list of cells in other masters, one corner and mode
# a session, on parasitics that the list leaves valid (same-size masters). Prints the failing
# endpoints before and after ("TRY base", "TRY swapped"), each listed cell that captures or
# launches a path within MARGIN ps of failing ("HIT"), and for hold the full report of up to
# ten failing paths. flow/eco_skew.tsv was checked with it at SS, TT and FF in both modes.
# Environment: FLOW, THREADS, DONT_USE_CELLS, DB, SPEF, LIST ("INSTANCE<tab>MASTER" lines),
# CORNER (SS, TT or FF), MODE (func or shift), SIDE (max or min), MARGIN (ps).
source flow/eco_setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set side $::env(SIDE)
read_corner $corner $::env(DB) $::env(SPEF) $mode 0

proc leaf_of {pin} {
  set cell [get_cells -of_objects [get_pins $pin]]
  foreach clock_pin [get_pins -of_objects $cell] {
    if {![get_property $clock_pin is_clock]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $clock_pin]] {
      if {[get_property $driver direction] eq "output"} {
        return [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
  return ""
}

proc metrics {tag} {
  set count 0
  set worst 0.0
  set total 0.0
  set pins {}
  foreach path [find_timing_paths -path_delay $::side -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    incr count
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    if {[llength $pins] < 4} {
      lappend pins "[get_full_name [get_property $path endpoint]] [format %.2f $slack]"
    }
  }
  puts [format "TRY %-8s %s %s %s: %d endpoints, worst %.2f, total %.1f | %s" \
    $tag $::corner $::mode $::side $count $worst $total [join $pins ", "]]
}

metrics base
set listed [dict create]
set channel [open $::env(LIST)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  if {[lindex $fields 0] eq "master"} { set fields [lrange $fields 1 end] }
  lassign $fields name cell
  set name [string map {\\ ""} $name]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
  dict set listed $name $cell
}
close $channel
metrics swapped

set hits [dict create]
foreach path [find_timing_paths -path_delay $side -slack_max $::env(MARGIN) -group_path_count 1000000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set slack [format %.2f [get_property $path slack]]
  set capture [leaf_of $end]
  set launch [leaf_of [get_full_name [get_property $path startpoint]]]
  foreach {role leaf} [list capture $capture launch $launch] {
    if {[dict exists $listed $leaf]} {
      dict lappend hits $leaf "$role $end $slack"
    }
  }
}
foreach leaf [dict keys $hits] {
  set items [dict get $hits $leaf]
  puts "HIT $leaf [dict get $listed $leaf] [llength $items]: [lrange $items 0 3]"
}
if {$side eq "min"} {
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 10 -endpoint_path_count 1] {
    report_checks -path_delay min -to [get_property $path endpoint] -format full -digits 2
  }
}
