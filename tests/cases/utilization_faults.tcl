# Faults that scripts/utilization.tcl must report, applied to the loaded database.
set fault_block [ord::get_db_block]

# utilization: the recorded synthesized cell area 20% larger than the outline was made for
set fault_property [odb::dbDoubleProperty_find $fault_block synthesized_cell_area]
$fault_property setValue [expr {1.2 * [$fault_property getValue]}]

# outline: the core cut to 80% of its width
set fault_core [$fault_block getCoreArea]
set fault_rect [odb::Rect]
$fault_rect init [$fault_core xMin] [$fault_core yMin] \
  [expr {[$fault_core xMin] + int(0.8 * [$fault_core dx])}] [$fault_core yMax]
$fault_block setCoreArea $fault_rect

# macros: one staging bank removed
foreach fault_inst [$fault_block getInsts] {
  if {[[$fault_inst getMaster] getName] eq "fakeram7_64x256"} {
    odb::dbInst_destroy $fault_inst
    break
  }
}
