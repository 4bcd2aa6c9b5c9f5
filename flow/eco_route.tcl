source flow/eco_setup.tcl

# The database in and out, and the session's log, which the DRT-1231 retry reads: the ECO stage's
# by default, the clock edits' when they are set.
set route_in [expr {[info exists ::env(ECO_ROUTE_IN)] ? $::env(ECO_ROUTE_IN) : "5_2_eco_edit"}]
set route_out [expr {[info exists ::env(ECO_ROUTE_OUT)] ? $::env(ECO_ROUTE_OUT) : "5_2_eco_route"}]
set route_log [expr {[info exists ::env(ECO_ROUTE_LOG)] ? $::env(ECO_ROUTE_LOG) : "$flow_dir/logs/eco_route.log"}]
read_db $flow_dir/$route_in.odb
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# TRUNK NETS WITH MARKERS
# Every layer from M2 to M7 takes rectangles only, and where a double-width trunk wire meets a
# via or pin on M4 and M5 the router leaves shapes that are not (82 markers after iteration 24
# of route-9, all on trunk nets). Such a net keeps the double spacing, takes the default width
# and is routed again.
set report [open [stage_report $route_out.txt] w]
set marked [dict create]
set drc_before [stage_report 5_route_drc.rpt]
if {[file exists $drc_before]} {
  set channel [open $drc_before]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
        dict set marked $net 1
      }
    }
  }
  close $channel
}
if {[dict size $marked] > 0} {
  create_ndr -name clock_trunk_spaced -spacing {*2}
  foreach net [dict keys $marked] {
    assign_ndr -ndr clock_trunk_spaced -net [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts $report "[dict size $marked] trunk nets with markers routed again with double spacing alone"

# DETAILED ROUTE
# The marker report is written after every iteration as well, so that a route that stops
# converging can be read while it runs. The router takes every net without a wire. On a routed block it can stop with DRT-1231, a pin
# without an access point, on a net that the edits did not touch. The wire of each net named in
# the message is then destroyed as well, and the router runs again.
set drc_report [stage_report ${route_out}_drc.rpt]
set routed 0
for {set round 1} {$round <= 3} {incr round} {
  if {![catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1} message]} {
    set routed 1
    break
  }
  puts $report "detailed route round $round stopped: $message"
  if {![regexp {DRT-1231} $message]} {
    error $message
  }
  # The error carries only its code. The pin is named in the router's message, in this
  # session's log, escaped as the database names it.
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set word $name
    set slash [string last / $word]
    set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string trimright [string range $word [expr {$slash + 1}] end] .,)]]
      if {$iterm ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set unrouted 0
  foreach net $nets {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  if {!$unrouted} {
    error "eco_route: no net with a wire named in: $message"
  }
  puts $report "  $unrouted nets unrouted as well"
}
if {!$routed} {
  error "eco_route: detailed route stopped three times"
}
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
puts $report "detailed route done in round $round, $markers markers left"

# FILL
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
close $report
show_report [stage_report $route_out.txt]
write_db $flow_dir/$route_out.odb
