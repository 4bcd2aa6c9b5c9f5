# PORTS WITH ARCS
set modelled {}
set pin_name ""
foreach line [split $liberty \n] {
  if {[regexp {pin\("([^"]+)"\)} $line -> pin_name]} {
    continue
  }
  if {[string match *timing()* $line]} {
    dict set modelled $pin_name 1
  }
}

# REFERENCE TIMING
# The mode's derates, uncertainty and port delays give way, as they do in write_timing_model.
# Every port is timed against an ideal clock of the root period instead. An output's arc is then
# its arrival, an input's setup margin is that period less its setup slack, and its hold margin
# is its hold slack negated.
set root_clock [dict get {func core_clk shift scan_clk} $mode]
set divided_clocks [get_clocks -quiet {div2_clk div4_clk}]
set period [get_property [get_clocks $root_clock] period]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
create_clock -name arc_reference -period $period
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
unset_input_delay $inputs
unset_output_delay $outputs
set_input_delay 0 -clock arc_reference $inputs
set_output_delay 0 -clock arc_reference $outputs

# write_timing_model gives a reset the recovery margin at its synchronizer and not the bound of
# its set_max_delay, so the bound is lifted here as well.
set resets [get_ports -quiet {core_rst_n div2_rst_n div4_rst_n}]
if {[llength $resets]} {
  unset_path_exceptions -setup -from $resets
}

# CLOCKS OF THE PORTS
# An input meets the clocks of the registers that it reaches along enabled arcs, and an output
# the clocks that launch its paths.
set port_clocks {}
set input_names {}
foreach port $inputs {
  dict set input_names [get_name $port] 1
}
set clock_names [concat $root_clock [lmap clock $divided_clocks {get_name $clock}]]
foreach clock [get_clocks $clock_names] {
  set sinks [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]]
  foreach pin [get_fanin -to $sinks -startpoints_only -trace_arcs enabled -flat] {
    if {[dict exists $input_names [get_full_name $pin]]} {
      dict lappend port_clocks [get_full_name $pin] [get_name $clock]
    }
  }
  foreach path_end [find_timing_paths -from $clock -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    dict lappend port_clocks [get_full_name [get_property $path_end endpoint]] [get_name $clock]
  }
}

# The top relaxes a divided port's paths by its clock's ratio, which is sound only when the port
# meets no other clock.
set divided_ports {}
dict for {port clocks} $port_clocks {
  set divided [lsearch -all -inline -not $clocks $root_clock]
  if {[llength $divided] == 0} {
    continue
  }
  if {[llength $clocks] > 1} {
    error "handoff_divided_arcs: $port meets [join $clocks {, }]"
  }
  dict set divided_ports $port [lindex $divided 0]
}

# INPUT ARCS
# An edge without a check has an infinite slack and no constraint, as a reset has no hold check
# and no check on assertion.
set arcs {}
foreach port [get_ports -quiet [dict keys $divided_ports] -filter "direction == input"] {
  set text ""
  foreach {type check} {setup_rising max hold_rising min} {
    set constraints ""
    foreach edge {rise fall} {
      set slack [get_property $port slack_${check}_$edge]
      if {!([string is double -strict $slack] && abs($slack) < 1e20)} {
        continue
      }
      set margin [expr {$check eq "max" ? $period - $slack : -$slack}]
      append constraints "
        ${edge}_constraint(scalar) {
          values(\"[format %.5f $margin]\");
        }"
    }
    if {$constraints ne ""} {
      append text "
      timing() {
        related_pin : \"$root_clock\";
        timing_type : $type;$constraints
      }"
    }
  }
  if {$text ne ""} {
    dict set arcs [get_name $port] $text
  }
}

# OUTPUT ARCS
# One table point a load, with the same index for every output. The slow model serves setup and
# the fast one hold, so an output takes its latest arrival in the first and its earliest in the
# second. write_timing_model takes the latest in both, so in the fast model the root clock's
# outputs are written again too. Their arcs from write_timing_model give way.
set side [dict get {SS max FF min} $kit_corner]
set loads {2.88 5.76 11.52 23.04 46.08 92.16 184.32}
set output_names [dict keys $divided_ports]
if {$side eq "min"} {
  set output_names [dict keys $port_clocks]
}
set tabulated [get_ports -quiet $output_names -filter "direction == output"]
set rewritten {}
foreach port $tabulated {
  if {[dict exists $modelled [get_name $port]]} {
    dict set rewritten [get_name $port] 1
  }
}
set properties [list arrival_${side}_rise slew_${side}_rise arrival_${side}_fall slew_${side}_fall]
set tables {}
foreach load $loads {
  set_load $load $tabulated
  foreach port $tabulated {
    set pin [sta::get_port_pin $port]
    foreach property $properties {
      dict lappend tables [list [get_name $port] $property] [format %.5f [get_property $pin $property]]
    }
  }
}
set index [join [lmap load $loads {format %.5f $load}] ", "]
foreach port [lmap port $tabulated {get_name $port}] {
  set text "
      timing() {
        related_pin : \"$root_clock\";
        timing_type : rising_edge;"
  foreach group {cell_rise rise_transition cell_fall fall_transition} property $properties {
    append text "
        $group\(output_load) {
          index_1(\"$index\");
          values(\"[join [dict get $tables [list $port $property]] ,]\");
        }"
  }
  dict set arcs $port "$text
      }"
}

# Faults for the bad case of the check below
if {[info exists ::env(HANDOFF_ARC_FAULTS)]} {
  source $::env(HANDOFF_ARC_FAULTS)
  foreach port $dropped_arcs {
    dict unset arcs $port
  }
}

# CHECK
# Every port with a timed path must now have an arc
set missing {}
foreach port [dict keys $port_clocks] {
  if {![dict exists $modelled $port] && ![dict exists $arcs $port]} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  error "handoff_divided_arcs: [llength $missing] timed ports without arcs: [join [lsort -dictionary $missing] {, }]"
}
foreach clock $divided_clocks {
  set ports [lsort -dictionary [dict keys [dict filter $divided_ports value [get_name $clock]]]]
  set ratio [expr {round([get_property $clock period] / $period)}]
  set groups [lsort -unique [regsub -all {\[[0-9]+\]} $ports {[*]}]]
  puts "divided arcs: [get_name $clock], $ratio $root_clock cycles, [llength $ports] ports ([join $groups {, }])"
}
puts "divided arcs: [dict size $port_clocks] timed ports, every one with arcs; [dict size $rewritten] outputs of write_timing_model written again"

# MODEL TEXT
# The new arcs go after each pin's capacitance, and a rewritten pin loses the rising_edge groups
# of write_timing_model.
set lines {}
set pin_name ""
set pending 0
set group {}
set depth 0
foreach line [split $liberty \n] {
  if {[llength $group] || ([dict exists $rewritten $pin_name] && [regexp {^\s*timing\(\) \{} $line])} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {[lsearch -glob $group "*timing_type : rising_edge;*"] < 0} {
        lappend lines {*}$group
      }
      set group {}
    }
    continue
  }
  if {[regexp {^\s*cell \(} $line] && [dict size $arcs]} {
    lappend lines "  lu_table_template(output_load) {
    variable_1 : total_output_net_capacitance;
    index_1(\"$index\");
  }"
  }
  lappend lines $line
  if {[regexp {pin\("([^"]+)"\)} $line -> pin_name]} {
    set pending [dict exists $arcs $pin_name]
  } elseif {$pending && [string match "*capacitance :*" $line]} {
    lappend lines [string trimleft [dict get $arcs $pin_name] \n]
    set pending 0
  }
}
set liberty [join $lines \n]
