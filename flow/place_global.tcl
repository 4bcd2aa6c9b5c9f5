source flow/setup.tcl

load_stage $flow_dir/2_floorplan.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every port gets a buffer at the edge. The test inputs are held by case analysis, which
# buffer_ports skips, so they get theirs by name.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# GLOBAL PLACEMENT
# PLACE_DRIVEN is 1 for both drives, 0 for none, or "routability" for the routability drive
# alone, which costs minutes where the timing drive costs most of an hour.
set drives {}
if {$::env(PLACE_DRIVEN) eq "routability"} {
  set drives {-routability_driven}
} elseif {$::env(PLACE_DRIVEN)} {
  set drives {-timing_driven -routability_driven}
}
global_placement {*}$drives -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
# Stitched here, so that the database that continuous integration checks carries the chains
source flow/scan_stitch.tcl

# SPARE CELLS
# About 1% of the logic, in groups on a grid over the datapath and the bay top, inputs tied low
# and dont_touch, for metal-only changes. Flops are left out, because a dont_touch flop stops
# the tree builder. Detailed placement legalizes them with the rest.
set spare_masters {NAND2x1 NOR2x1 INVx2 BUFx4 AOI21x1 OAI21x1 XOR2x1 AND2x2}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(BUF|TIE|HB)} [$master getName]]} continue
  incr logic_cells
}
set groups [expr {int(ceil(0.01 * $logic_cells / [llength $spare_masters]))}]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set spare_regions [list \
  [list 30.0 [expr {$core_margin + 86.0}] $bay_east [expr {$core_top - 2.0}]] \
  [list [expr {$bay_east + 2.0}] [expr {$core_margin + 2.0}] [expr {$core_right - 2.0}] [expr {$core_margin + 48.0}]]]
set spare_area 0.0
foreach region $spare_regions {
  lassign $region x0 y0 x1 y1
  set spare_area [expr {$spare_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set group 0
set spares {}
set spare_nets {}
foreach region $spare_regions {
  lassign $region x0 y0 x1 y1
  set share [expr {max(1, int(round($groups * ($x1 - $x0) * ($y1 - $y0) / $spare_area)))}]
  set rows [expr {max(1, int(round(sqrt($share * ($y1 - $y0) / ($x1 - $x0)))))}]
  set columns [expr {int(ceil($share / double($rows)))}]
  for {set index 0} {$index < $share} {incr index} {
    set x [expr {int(($x0 + ($index % $columns + 0.5) * ($x1 - $x0) / $columns) * $dbu)}]
    set y [expr {int(($y0 + ($index / $columns + 0.5) * ($y1 - $y0) / $rows) * $dbu)}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low_cell] "spare_${group}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${group}_low"]
    [$tie findITerm L] connect $tie_net
    foreach name $spare_masters {
      set spare [odb::dbInst_create $block [[ord::get_db] findMaster ${name}_ASAP7_75t_L] "spare_${group}_$name"]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      lappend spares $spare
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spares $tie
    lappend spare_nets $tie_net
    incr group
  }
}
puts "place: $group spare groups for $logic_cells logic cells"

# Supplies are connected before dont_touch is set, because global_connect skips dont_touch cells
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
report_design_area
write_db $flow_dir/3_1_global.odb
