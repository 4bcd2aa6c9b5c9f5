# SCAN FLOPS
# Every DFFHQN becomes the SDFH of its drive and flavor, SE on scan_en. The dividers stay plain
# flops, because their outputs are clock sources. SI is tied low until the chains are stitched
# after global placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(S?[LR])$} [[$inst getMaster] getName] -> drive flavor]} continue
  if {$inst in $divider_flops} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to SDFH, [llength $divider_flops] divider flops left plain"
