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
# The parasitics are read ahead of the constraints, which place the port budgets at the
# register nearest the mean clock arrival. With extract set, they are extracted first.
proc read_corner {corner odb spef mode {extract 0}} {
  global platform_dir
  define_corners $corner
  foreach file [gate_timed_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
  read_db $odb
  if {$extract} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/rxe_$mode.sdc
}

# Pin and value pairs from a table that another session wrote
proc read_table {file} {
  set pairs {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line ne ""} {
      lappend pairs {*}[split $line \t]
    }
  }
  close $channel
  return $pairs
}

proc write_table {file pairs} {
  set channel [open $file w]
  foreach {name value} $pairs {
    puts $channel "$name\t[format %.2f $value]"
  }
  close $channel
}

proc show_report {file} {
  set channel [open $file]
  puts [read $channel]
  close $channel
}

proc sta_pin {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# The clock network as it stands: every net that the tree builder marked, and the nets from the
# divider flops to the clock muxes
proc clock_nets {} {
  set nets [lindex [divided_clock_sources] 1]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# A pin that may take a delay cell: a cell input on a data net, with clock_nets a dict of the
# clock network's nets. A port has no slash in its name.
proc data_input {pin} {
  global clock_nets
  if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "input"} {
    return 0
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && ![dict exists $clock_nets $net] && [[$iterm getMTerm] getSigType] ne "CLOCK"}]
}
