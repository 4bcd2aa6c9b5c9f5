# Every clock sink's latest path at one corner, root first, with the mean of early and late
# arrival at each pin on it in ps, the edge at each pin following the inverters. One line a sink:
# CLOCK<tab>PIN|CELL|ARRIVAL PIN|CELL|ARRIVAL ... The input of scripts/clock_eco/plan.py, which
# chose the edits of flow/eco_clock.tsv and flow/eco_trim.tsv. Environment: FLOW, THREADS,
# DONT_USE_CELLS, CORNER (SS or FF), DB, SPEF, OUT.
source flow/setup.tcl
set corner $::env(CORNER)
define_corners $corner
foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
read_db $::env(DB)
set ::clock_tree_built 0
read_sdc constraints/rxe_func.sdc
set_propagated_clock [all_clocks]
set_parasitics_model
read_spef $::env(SPEF)
sta::find_timing
array set mid {}
proc mid_of {pin clock rf} {
  global mid
  set key "[get_full_name $pin] $rf"
  if {[info exists mid($key)]} { return $mid($key) }
  set edge [[sta::find_clock $clock] time rise]
  set v {}
  foreach side {min max} {
    set p [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $side]
    lappend v [expr {([$p arrival] - $edge) * 1e12}]
  }
  set mid($key) [format %.1f [expr {([lindex $v 0] + [lindex $v 1]) / 2.0}]]
  return $mid($key)
}
set out [open $::env(OUT) w]
foreach clock {core_clk div2_clk div4_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set items {}
    foreach p [lreverse [$path pins]] {
      if {[$p is_top_level_port]} continue
      lappend items $p
    }
    set rf rise
    set text {}
    foreach p $items {
      set cell [$p instance]
      set ref [get_property $cell ref_name]
      if {[get_property $p direction] eq "output" && [regexp {^(INV|CKINV)} $ref]} {
        set rf [expr {$rf eq "rise" ? "fall" : "rise"}]
      }
      lappend text "[get_full_name $p]|$ref|[mid_of $p $clock $rf]"
    }
    puts $out "$clock\t[join $text { }]"
  }
}
close $out
