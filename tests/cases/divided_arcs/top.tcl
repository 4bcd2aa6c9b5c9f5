source tests/cases/divided_arcs/libraries.tcl
if {$::env(VIEW) eq "flat"} {
  read_verilog $::env(NETLIST)
} else {
  read_liberty $::env(MODEL)
}
read_verilog tests/cases/divided_arcs/$::env(TOP).v
link_design $::env(TOP)
if {$::env(VIEW) eq "flat" && $::env(SPEF) ne ""} {
  read_spef -path u_rxe $::env(SPEF)
}
read_sdc tests/cases/divided_arcs/top.sdc
read_sdc $::env(TOP_SDC)

# The pins of the block on a net that reaches another cell of the top, other than the clock and
# mode pins
set names {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] < 2} {
    continue
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string match u_rxe/* $name] && [string range $name 6 end] ni {core_clk scan_clk test_mode scan_en}} {
      lappend names [string range $name 6 end]
    }
  }
}
foreach name $names {
  set slacks {}
  foreach check {max min} {
    set path_ends [find_timing_paths -through [get_pins u_rxe/$name] -path_delay $check -sort_by_slack]
    if {[llength $path_ends]} {
      lappend slacks [format %.2f [get_property [lindex $path_ends 0] slack]]
    } else {
      lappend slacks none
    }
  }
  puts "slack $name [join $slacks { }]"
}
