# The first 40% of the standard cells, spares aside, swapped to their SLVT twins of the same
# footprint, so that scripts/slvt_share.tcl must fail.
set fault_db [ord::get_db]
set fault_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$inst isDoNotTouch]} continue
  lappend fault_cells $inst
}
set fault_swapped 0
foreach inst [lrange $fault_cells 0 [expr {int(0.4 * [llength $fault_cells])}]] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$fault_db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr fault_swapped
  }
}
puts "slvt fault: $fault_swapped cells swapped to SLVT"
