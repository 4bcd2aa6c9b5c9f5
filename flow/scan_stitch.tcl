# SCAN CHAINS
# 16 chains, each within one clock domain, so that no chain crosses between the trees that
# scan_clk drives through the three clock muxes. A domain gets chains in proportion to its scan
# flops.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

set domains {}
set total 0
foreach clock {core_clk div2_clk div4_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set domains $clock $flops
  incr total [llength $flops]
}

set shares {}
set assigned 0
dict for {clock flops} $domains {
  set share [expr {max(1, int(round($chain_count * [llength $flops] / double($total))))}]
  dict set shares $clock $share
  incr assigned $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - $assigned}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs east along the lower half of its band and back west along the upper half, so
# that it starts and ends near the scan ports on the west edge.
proc snake {flops} {
  set by_y {}
  foreach inst $flops {
    lappend by_y [list $inst {*}[center $inst]]
  }
  set by_y [lsort -integer -index 2 $by_y]
  set half [expr {[llength $by_y] / 2}]
  set east [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap entry [concat $east $west] {lindex $entry 0}]
}

# Each domain is cut into horizontal bands of equal flop count, one chain a band, south first.
set chains {}
dict for {clock flops} $domains {
  set share [dict get $shares $clock]
  set by_y {}
  foreach inst $flops {
    lappend by_y [list $inst [lindex [center $inst] 1]]
  }
  set by_y [lsort -integer -index 1 $by_y]
  set size [expr {int(ceil([llength $by_y] / double($share)))}]
  for {set start 0} {$start < [llength $by_y]} {incr start $size} {
    set band [lmap entry [lrange $by_y $start [expr {$start + $size - 1}]] {lindex $entry 0}]
    lappend chains [snake $band]
  }
}
if {[llength $chains] != $chain_count} {
  error "scan: [llength $chains] chains formed, expected $chain_count"
}

# PORT BUFFERS
proc port_buffer {name location} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set tie_net [$block findNet scan_tie]
set index 0
foreach chain $chains {
  set previous ""
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    if {$previous eq ""} {
      set bterm [$block findBTerm "scan_in\[$index\]"]
      set buffer [port_buffer "scan_in_buffer_$index" [port_location $bterm]]
      [$buffer findITerm A] connect [$bterm getNet]
      set net [odb::dbNet_create $block "scan_in_buffered_$index"]
      [$buffer findITerm Y] connect $net
      $si connect $net
    } else {
      $si connect [[$previous findITerm QN] getNet]
    }
    set previous $flop
  }

  # The RTL ties each scan_out low; the last flop of the chain takes its place
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $driver
    }
  }
  set buffer [port_buffer "scan_out_buffer_$index" [port_location $bterm]]
  [$buffer findITerm A] connect [[$previous findITerm QN] getNet]
  [$buffer findITerm Y] connect $port_net
  puts "scan: chain $index has [llength $chain] flops"
  incr index
}

odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

# Ties left without a load by the stitching
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
global_connect
