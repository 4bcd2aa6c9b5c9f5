source flow/setup.tcl

# CLOCK CELL FLAVOURS
# Each line of flow/eco_trim.tsv, "master INSTANCE MASTER", gives a cell of the clock-edited
# database another master of the same size. The flavours share their layout apart from the
# implant, so no wire changes and the database is written without extraction. The eco-skew
# stage applies flow/eco_skew.tsv to the rerouted database in the same way.
set trim_in [expr {[info exists ::env(ECO_TRIM_IN)] ? $::env(ECO_TRIM_IN) : "5_2_clock"}]
set trim_list [expr {[info exists ::env(ECO_TRIM_LIST)] ? $::env(ECO_TRIM_LIST) : "flow/eco_trim.tsv"}]
set trim_out [expr {[info exists ::env(ECO_TRIM_OUT)] ? $::env(ECO_TRIM_OUT) : "5_2_clock_trim"}]
read_db $flow_dir/$trim_in.odb
set block [ord::get_db_block]
set swapped 0
set channel [open $trim_list]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] kind name cell
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $cell]
  if {$kind ne "master" || $inst eq "NULL" || $master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco_trim: cannot apply: $line"
  }
  $inst swapMaster $master
  incr swapped
}
close $channel
puts "eco_trim: $swapped cells of $trim_list take another flavour"
write_db $flow_dir/$trim_out.odb
