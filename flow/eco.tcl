set flow_dir $::env(FLOW)
file mkdir $flow_dir/logs

# An openroad session in the background, its log in the flow folder. Closing the channel waits for
# it and raises an error if it failed.
proc start {name script settings} {
  global flow_dir
  foreach {variable value} $settings {
    set ::env($variable) $value
  }
  puts "eco: $name, log in $flow_dir/logs/eco_$name.log"
  return [open |[list openroad -no_init -no_splash -exit $script >& $flow_dir/logs/eco_$name.log] w]
}

# Timing of one database at each corner and mode. The slow functional session extracts the
# parasitics that the others read.
proc check {label odb spef} {
  set database [list ECO_LABEL $label ECO_DB $odb ECO_SPEF $spef]
  close [start ${label}_SS_func flow/eco_check.tcl [concat $database ECO_CORNER SS ECO_MODE func ECO_EXTRACT 1]]
  set sessions {}
  foreach {corner mode} {SS shift FF func FF shift} {
    lappend sessions [start ${label}_${corner}_$mode flow/eco_check.tcl \
      [concat $database ECO_CORNER $corner ECO_MODE $mode ECO_EXTRACT 0]]
  }
  foreach session $sessions {
    close $session
  }
}

# BEFORE
check 5_2_eco_before $flow_dir/5_route.odb $flow_dir/5_route.spef

# HOLD AT THE FAST CORNER, SLEW AND ROUTING AT THE SLOW ONE
close [start hold flow/eco_hold.tcl {}]
close [start route flow/eco_route.tcl {}]

# AFTER
check 5_2_eco $flow_dir/5_2_eco.odb $flow_dir/5_2_eco.spef
foreach label {5_2_eco_before 5_2_eco} {
  foreach name {SS_func SS_shift FF_func FF_shift} {
    puts [read [set channel [open $flow_dir/reports/${label}_$name.txt]]]
    close $channel
  }
}
