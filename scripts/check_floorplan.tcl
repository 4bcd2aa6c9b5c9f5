source flow/setup.tcl

set database $::env(CHECK_DB)
read_libraries
read_db $database
read_sdc constraints/rxe_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

if {[info exists ::env(FLOORPLAN_FAULTS)]} {
  source $::env(FLOORPLAN_FAULTS)
}

set failures 0
proc fail {category message} {
  global failures
  incr failures
  puts "FAIL $category: $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# UTILIZATION
# Standard cells, taps and macros over the core. The floorplan keeps the synthesized cell area,
# which sets the 50% target, and the placed figure is reported beside it.
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area_of $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
  fail utilization "the database does not record the synthesized cell area"
} else {
  set synthesized [expr {100.0 * ([$property getValue] + $tap_area + $macro_area) / $core_area}]
  puts [format "utilization at synthesis %.2f%%, placed %.2f%%" $synthesized \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  if {abs($synthesized - 100.0 * $target_utilization) > 2.0} {
    fail utilization [format "%.2f%% at synthesis, the target is %.0f%%" $synthesized [expr {100.0 * $target_utilization}]]
  }
}

# MACROS
# The bay holds seven 256x128 SRAMs on the south edge of the core in mirrored pairs, each pair's
# pins facing one channel. The capsule SRAM sits in the north-west corner with its pins to the
# east, and the four staging banks face west into their channels, in bank order.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list $inst [[$inst getBBox] xMin]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

set bay [macros_of fakeram_256x128]
if {[llength $bay] != 7} {
  fail orientation "[llength $bay] SRAMs of fakeram_256x128, expected 7"
}
set index 0
foreach inst $bay {
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail orientation "[$inst getName] is [$inst getOrient], its place in the bay needs $expected"
  }
  if {[[$inst getBBox] yMin] != [$core yMin]} {
    fail orientation "[$inst getName] does not stand on the south edge of the core"
  }
  if {$index % 2 == 1} {
    set gap [um [expr {[[$inst getBBox] xMin] - [[[lindex $bay [expr {$index - 1}]] getBBox] xMax]}]]
    if {abs($gap - $channel) > 0.5} {
      fail orientation "the pin channel in front of [$inst getName] is $gap um, not $channel"
    }
  }
  incr index
}
if {[um [[[lindex $bay end] getBBox] xMax]] > $bay_east} {
  fail orientation "the SRAM bay reaches past x = $bay_east um"
}

set capsule [macros_of fakeram_256x64]
foreach inst $capsule {
  if {[$inst getOrient] ne "MY" || [[$inst getBBox] xMin] != [$core xMin] || [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 2.2} {
    fail orientation "[$inst getName] is not in the north-west corner with its pins to the east"
  }
}

set banks [macros_of fakeram7_64x256]
set bank_pitch [expr {([um [$core xMax]] - $bay_east) / 4.0}]
set index 0
foreach inst $banks {
  if {[$inst getOrient] ne "R0"} {
    fail orientation "staging bank [$inst getName] is [$inst getOrient], not R0"
  }
  if {![regexp "(\\D)$index\\D*$" [$inst getName]]} {
    fail orientation "staging bank [$inst getName] is in the place of bank $index"
  }
  incr index
}

# KEEP-OUTS
# No row comes within the halo of a macro, and each bay channel carries its soft blockage.
set halo [expr {int(round($macro_halo * $dbu))}]
set macros [concat $bay $capsule $banks]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set m [$inst getBBox]
    if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
      fail keep-out "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}
set channels 0
foreach inst $bay {
  if {[$inst getOrient] ne "MY"} continue
  set x [[$inst getBBox] xMax]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] == $x && [um [$box getDX]] >= $channel - 0.01} {
      set covered 1
    }
  }
  if {!$covered} {
    fail keep-out "the channel east of [$inst getName] has no soft blockage"
  }
}

# PINS
# Each interface has its edge and layers. Supply pins are on the top straps.
set sides {
  {toe_* core_clk scan_clk div_sync} south {M5 M7}
  {dma_*} north {M5 M7}
  {phase_div4} {north west} {M4 M5 M6 M7}
  {axil_* cap_* evt_* phase_div2 test_mode scan_en scan_in* scan_out* *_rst_n} west {M4 M6}
}
proc pin_edge {box} {
  global die
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set pin_x [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail pin-layer "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set rule ""
  foreach {patterns edges layers} $sides {
    foreach pattern $patterns {
      if {$rule eq "" && [string match $pattern $name]} {
        set rule [list $edges $layers]
      }
    }
  }
  if {$rule eq ""} {
    fail pin-side "$name belongs to no interface"
    continue
  }
  lassign $rule edges layers
  if {[llength $bpins] != 1} {
    fail pin-side "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge [pin_edge $box]
  if {$edge ni $edges} {
    fail pin-side "$name is on the $edge edge, not [join $edges { or }]"
  }
  if {$layer ni $layers} {
    fail pin-layer "$name is on $layer, not [join $layers { or }]"
  }
  dict set pin_x $name [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# TOE data in byte-lane order, west to east, with the control pins west of lane 0
proc byte_center {bus byte} {
  global pin_x
  set sum 0.0
  for {set bit 0} {$bit < 8} {incr bit} {
    set sum [expr {$sum + [dict get $pin_x "$bus\[[expr {8 * $byte + $bit}]\]"]}]
  }
  return [expr {$sum / 8.0}]
}
set previous -1.0
for {set byte 0} {$byte < 32} {incr byte} {
  set center [byte_center toe_data $byte]
  if {$center <= $previous} {
    fail pin-side "toe_data byte $byte is not east of byte [expr {$byte - 1}]"
  }
  set previous $center
}
foreach name {toe_valid toe_ready} {
  if {[dict get $pin_x $name] >= [dict get $pin_x "toe_data\[0\]"]} {
    fail pin-side "$name is not at the west end of the TOE group"
  }
}

# DMA data bytes over their staging bank
for {set byte 0} {$byte < 128} {incr byte} {
  set bank [expr {$byte / 32}]
  set center [byte_center dma_data $byte]
  set low [expr {$bay_east + $bank * $bank_pitch}]
  if {$center < $low || $center > $low + $bank_pitch} {
    fail pin-side "dma_data byte $byte is not over staging bank $bank"
  }
}

# ROUTING LAYERS
if {$min_routing_layer ne "M1" || $max_routing_layer ne "M7"} {
  fail routing-layer "the flow routes $min_routing_layer to $max_routing_layer, not M1 to M7"
}
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set layer [odb::dbWirePath_layer_get $path]
    if {[$layer getRoutingLevel] > $top_level} {
      fail routing-layer "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# SCAN
# Every flop is a scan flop except the two dividers, whose outputs are clock sources, and the
# synchronizer stages with asynchronous pins.
set scan_flops {}
set plain_flops {}
set enable_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFFHQN* $master]} {
    lappend plain_flops $inst
  }
}
puts "scan flops [llength $scan_flops], plain flops [llength $plain_flops]"
if {[llength $plain_flops] != 2} {
  fail scan "[llength $plain_flops] flops are not scan flops, expected only the two dividers: [lmap inst $plain_flops {$inst getName}]"
}
foreach inst $plain_flops {
  if {![string match u_clocks* [$inst getName]]} {
    fail scan "[$inst getName] is a plain flop outside the clock unit"
  }
}

# The enable reaches every scan flop from the scan_en port through buffers only. The tree that
# repair_design builds for it is a chain of 30 or more buffers, so the walk allows 100.
proc source_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set checked [dict create]
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    fail scan "[$inst getName] has no scan enable"
    continue
  }
  if {![dict exists $checked $net]} {
    dict set checked $net [source_port $net]
  }
  if {[dict get $checked $net] ne "scan_en"} {
    fail scan "the scan enable of [$inst getName] does not come from scan_en"
  }
}

# Once stitched, 16 chains run from scan_in to scan_out, each flop on one chain and each chain
# within one clock domain.
if {[$block findNet scan_tie] eq "NULL"} {
  set domain [dict create]
  foreach clock {core_clk div2_clk div4_clk} {
    foreach cell [all_registers -clock $clock -cells] {
      dict set domain [sta::sta_to_db_inst $cell] $clock
    }
  }
  set on_chain [dict create]

  # The next scan input or scan_out port after a net, through buffers only
  proc scan_successor {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
      set next_nets {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
          }
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
          }
          if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend next_nets [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next_nets
    }
    return {}
  }

  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set end ""
    while {$end eq ""} {
      lassign [scan_successor $net] kind object
      if {$kind eq "flop"} {
        if {[dict exists $on_chain $object]} {
          fail scan "[$object getName] is on two chains"
          break
        }
        dict set on_chain $object $chain
        incr length
        if {[dict exists $domain $object]} {
          lappend clocks [dict get $domain $object]
        }
        set net [[$object findITerm QN] getNet]
      } elseif {$kind eq "port"} {
        set end $object
      } else {
        break
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      fail scan "chain $chain from scan_in\[$chain\] does not end at scan_out\[$chain\]"
    }
    if {[llength [lsort -unique $clocks]] > 1} {
      fail scan "chain $chain crosses clock domains: [lsort -unique $clocks]"
    }
    puts "chain $chain: $length flops, [lsort -unique $clocks]"
  }
  if {[dict size $on_chain] != [llength $scan_flops]} {
    fail scan "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops are on no chain"
  }
} else {
  puts "scan chains not stitched yet"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
