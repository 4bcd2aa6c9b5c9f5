# Useful-skew candidates on a routed database: for each clock buffer or inverter of the tree,
# the setup slack at SS (func) of the registers and SRAMs below it, as capture (worst data
# input, sum of the negative ones) and as launch (worst output). A cell whose sinks capture
# failing paths and launch with room can take a slower flavour; one whose sinks launch failing
# paths and capture with room a faster one. Prints "TREE cell master sinks d dneg q qneg" for
# every cell with a negative figure; flow/eco_skew.tsv's clock lines were chosen from it.
# Environment: FLOW, THREADS, DONT_USE_CELLS, DB, SPEF (slow corner), and LIST, a file of
# "INSTANCE<tab>MASTER" lines applied first (may be empty).
source flow/eco_setup.tcl
read_corner SS $::env(DB) $::env(SPEF) func 0
set channel [open $::env(LIST)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] name cell
  replace_cell [get_cells [string map {\\ ""} $name]] [lindex [get_lib_cells */$cell] 0]
}
close $channel
set block [ord::get_db_block]
set clocknets [dict create]
foreach net [clock_nets] { dict set clocknets [$net getName] 1 }

proc sinks_below {inst} {
  set out {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      if {[regexp {^(BUF|INV|ICG|HB)} [[$load_inst getMaster] getName]]} {
        set out [concat $out [sinks_below $load_inst]]
      } else {
        lappend out $load_inst
      }
    }
  }
  return $out
}

set slack_cache [dict create]
proc sink_slacks {inst} {
  global slack_cache
  set name [$inst getName]
  if {[dict exists $slack_cache $name]} { return [dict get $slack_cache $name] }
  set capture 1e9
  set launch 1e9
  foreach pin [get_pins -of_objects [get_cells [string map {\\ ""} $name]]] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} continue
    if {[get_property $pin direction] eq "input"} {
      set capture [expr {min($capture, $slack)}]
    } else {
      set launch [expr {min($launch, $slack)}]
    }
  }
  dict set slack_cache $name [list $capture $launch]
  return [list $capture $launch]
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)[^_]*_ASAP7_75t_(L|R|SL)$} $master]} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clocknets [[$iterm getNet] getName]]} {
      set on_clock 1
    }
  }
  if {!$on_clock} continue
  set sinks [sinks_below $inst]
  set d 1e9
  set q 1e9
  set dneg 0.0
  set qneg 0.0
  foreach sink $sinks {
    lassign [sink_slacks $sink] capture launch
    set d [expr {min($d, $capture)}]
    set q [expr {min($q, $launch)}]
    if {$capture < 0} { set dneg [expr {$dneg + $capture}] }
    if {$launch < 0} { set qneg [expr {$qneg + $launch}] }
  }
  if {$d < 0 || $q < 0} {
    puts [format "TREE %-45s %-22s sinks %5d d %8.2f dneg %8.1f q %8.2f qneg %8.1f" \
      [$inst getName] $master [llength $sinks] $d $dneg $q $qneg]
  }
}
