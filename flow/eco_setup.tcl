source flow/setup.tcl

# The kit's clock gates give their clock arc the condition "ENA or SE", which OpenSTA reads as no
# clock edge once SE is held at 1, so every register behind a gate goes untimed in shift. The ECO
# sessions read copies of the sequential libraries without that condition, as the sign-off's
# timing does. The copies are written once into the flow folder.
proc gate_timed_liberty_files {corner} {
  global flow_dir
  set files {}
  foreach file [liberty_files $corner] {
    if {[string match *_SEQ_* [file tail $file]]} {
      set copy $flow_dir/liberty/[file tail $file]
      if {![file exists $copy]} {
        file mkdir $flow_dir/liberty
        set channel [open $file]
        set text [read $channel]
        close $channel
        regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
        set channel [open $copy.[pid] w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $copy.[pid] $copy
      }
      set file $copy
    }
    lappend files $file
  }
  return $files
}

# One kit corner (SS or FF) and one database per session. With both corners loaded, a divided
# clock takes the slow corner's latency up to its divider at the fast corner too. With the shift
# constraints read into a second mode of one session, the timer aborted in its reference-pin
# input delays, so each mode has a session of its own as well.
proc read_corner {corner odb} {
  define_corners $corner
  foreach file [gate_timed_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
  read_db $odb
}

# Pin and slack pairs from a table that a check session wrote
proc read_table {file} {
  set pairs {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lappend pairs {*}[split $line \t]
  }
  close $channel
  return $pairs
}

# Unchanged cells are locked around legalization, so that only new and resized cells move.
# The masters are those recorded before the edits.
proc place_new_cells {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  return $masters
}

# Every signal net on a new or resized cell loses its wire, so that the router takes it again.
proc unroute_changed_nets {masters} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed $net 1
      }
    }
  }
  foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $changed]
}

proc open_incremental_routing {} {
  global min_global_routing_layer max_routing_layer min_clock_layer
  set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
  global_route -start_incremental
}
