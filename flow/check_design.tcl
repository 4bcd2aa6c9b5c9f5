source flow/setup.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

set mode $::env(MODE)

# CONSTRAINTS
# Every name in the mode's constraints must match an object. The warning that reports an
# unmatched name is counted while the file is read.
read_libraries
read_db $flow_dir/3_1_global.odb
rename ::sta::sta_warn ::sta::sta_warn_counted
set unmatched {}
proc ::sta::sta_warn {id message} {
  global unmatched
  if {[string match "*not found*" $message]} {
    lappend unmatched $message
  }
  ::sta::sta_warn_counted $id $message
}
read_sdc constraints/rxe_$mode.sdc
foreach message $unmatched {
  fail "constraint in mode $mode matches nothing: $message"
}

# ENDPOINTS
# Shift holds scan_en at 1, and OpenSTA passes no clock edge through a clock gate whose test
# enable is held at 1, so every gated register would show as unclocked. Here the enable is
# held at the scan flops alone, and the gates pass the clock as they do on silicon.
if {$mode eq "shift"} {
  set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}
set_parasitics_model
estimate_parasitics -placement
set endpoint_report [stage_report unconstrained_$mode.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $endpoint_report
set channel [open $endpoint_report]
set text [read $channel]
close $channel
if {[string trim $text] ne ""} {
  fail "check_setup reports:\n$text"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

set channel [open [stage_report ci_checks_$mode.txt] w]
puts $channel "failures [llength $failures]"
foreach failure $failures {
  puts $channel $failure
}
close $channel
if {[llength $failures]} {
  error "[llength $failures] design checks failed"
}
puts "design checks passed in mode $mode"
