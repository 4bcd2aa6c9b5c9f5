# One fault of each kind that scripts/check_floorplan.tcl must report, applied to the loaded
# database before the check runs.
set fault_block [ord::get_db_block]
set fault_tech [ord::get_db_tech]

# orientation: the west SRAM of the first bay pair turned back to R0
set west_sram ""
foreach inst [$fault_block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {$west_sram eq "" || [[$inst getBBox] xMin] < [[$west_sram getBBox] xMin]} {
    set west_sram $inst
  }
}
$west_sram setPlacementStatus PLACED
$west_sram setOrient R0

# keep-out: the soft blockage of the easternmost bay channel removed
set east_blockage ""
foreach blockage [$fault_block getBlockages] {
  if {![$blockage isSoft]} continue
  if {$east_blockage eq "" || [[$blockage getBBox] xMin] > [[$east_blockage getBBox] xMin]} {
    set east_blockage $blockage
  }
}
odb::dbBlockage_destroy $east_blockage

# pin-layer and pin-side: an AXI4-Lite pin moved to M5, an event pin moved to the north edge
proc move_pin {name layer x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}
set fault_die [$fault_block getDieArea]
move_pin axil_awvalid M5 0 10000 24 10200
move_pin evt_valid M5 100000 [expr {[$fault_die yMax] - 200}] 100024 [$fault_die yMax]

# routing-layer: the flow allowed to route on M8
set max_routing_layer M8

# scan: a plain flop outside the clock unit
odb::dbInst_create $fault_block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] fault_plain_flop
