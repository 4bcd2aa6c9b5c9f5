source flow/eco_setup.tcl

# CLOCK TREE EDITS ON THE ROUTED DATABASE
# The edits of flow/eco_clock.tsv are made on the routed database, and every net that they
# change loses its wire, so that the ECO route session takes it again. Each line is one edit:
#   remove INSTANCE            a buffer of the tree goes, and its loads move to its input net
#   master INSTANCE MASTER     the cell takes another flavour of the same size
#   repeater NET MASTER X Y    a buffer at (X, Y) um drives every load of NET
# The file names the instances of the database that it was written for, so an edit that does not
# find its instance, or a master of another size, stops the session.
read_libraries
read_db $flow_dir/5_route.odb
set block [ord::get_db_block]
set database [ord::get_db]

remove_fillers
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
global_route -start_incremental

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_clock: no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco_clock: [$inst getName] has no output net"
}

set changed [dict create]
set counts [dict create remove 0 master 0 repeater 0]
set channel [open flow/eco_clock.tsv]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    remove {
      set inst [find_inst [lindex $fields 1]]
      set input [[$inst findITerm A] getNet]
      set output [output_net $inst]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      dict unset changed $output
      odb::dbNet_destroy $output
      dict set changed $input 1
    }
    master {
      set inst [find_inst [lindex $fields 1]]
      set master [$database findMaster [lindex $fields 2]]
      if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        error "eco_clock: [lindex $fields 2] is no master of the size of [$inst getName]"
      }
      $inst swapMaster $master
    }
    repeater {
      lassign [lrange $fields 1 4] name cell x y
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_clock: no net $name"
      }
      set index [dict get $counts repeater]
      set inst [odb::dbInst_create $block [$database findMaster $cell] clkrepeat_$index]
      set load_net [odb::dbNet_create $block clknet_repeat_$index]
      $load_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $load_net setNonDefaultRule [$net getNonDefaultRule]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $load_net
        }
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $load_net
      set dbu [$block getDbUnitsPerMicron]
      $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $inst setPlacementStatus PLACED
      dict set changed $net 1
      dict set changed $load_net 1
    }
    default {
      error "eco_clock: unknown edit: $line"
    }
  }
  dict incr counts [lindex $fields 0]
}

# New cells are legalized with every other cell locked, and then every net on a moved cell is
# routed again too.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkrepeat_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {![string match clkrepeat_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set changed [$iterm getNet] 1
    }
  }
}
foreach net [dict keys $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental -allow_congestion

set report [open [stage_report 5_2_clock_edit.txt] w]
puts $report [format "%d buffers removed, %d masters changed, %d repeaters added, %d nets to route again" \
  [dict get $counts remove] [dict get $counts master] [dict get $counts repeater] [dict size $changed]]
close $report
show_report [stage_report 5_2_clock_edit.txt]
write_db $flow_dir/5_2_clock_edit.odb
