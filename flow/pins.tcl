# PIN TRACKS
# Pins sit on the routing tracks of their layer, one free track between two pins of a layer,
# and clear of the supply straps that reach the edge.
set pin_depth 0.2
set pin_tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
set pin_spacing 0.05
set pin_used [dict create]

proc bus {name msb lsb} {
  set names {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc supply_blocked {edge layer} {
  global pin_depth pin_spacing
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set blocked {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        switch $edge {
          south { set touches [expr {[$box yMin] <= [$die yMin] + $pin_depth * $dbu}] }
          north { set touches [expr {[$box yMax] >= [$die yMax] - $pin_depth * $dbu}] }
          west  { set touches [expr {[$box xMin] <= [$die xMin] + $pin_depth * $dbu}] }
        }
        if {!$touches} continue
        if {$edge eq "west"} {
          lappend blocked [list [expr {[$box yMin] / double($dbu) - $pin_spacing}] [expr {[$box yMax] / double($dbu) + $pin_spacing}]]
        } else {
          lappend blocked [list [expr {[$box xMin] / double($dbu) - $pin_spacing}] [expr {[$box xMax] / double($dbu) + $pin_spacing}]]
        }
      }
    }
  }
  return $blocked
}

proc track_free {edge layer index} {
  global pin_used pin_tracks supply
  lassign [dict get $pin_tracks $layer] offset pitch width
  foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    if {[dict exists $pin_used $edge $layer $neighbour]} {
      return 0
    }
  }
  set center [expr {$offset + $index * $pitch}]
  foreach interval [dict get $supply $edge $layer] {
    lassign $interval low high
    if {$center + $width / 2.0 > $low && $center - $width / 2.0 < $high} {
      return 0
    }
  }
  return 1
}

# Each pin takes the free track nearest to its ideal position.
proc place_edge_pin {name edge layer position} {
  global pin_used pin_tracks pin_depth die_height
  lassign [dict get $pin_tracks $layer] offset pitch width
  set ideal [expr {round(($position - $offset) / $pitch)}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach index [list [expr {$ideal + $step}] [expr {$ideal - $step}]] {
      if {$index >= 1 && [track_free $edge $layer $index]} {
        dict set pin_used $edge $layer $index 1
        set center [expr {$offset + $index * $pitch}]
        switch $edge {
          south { place_pin -pin_name $name -layer $layer -location [list $center [expr {$pin_depth / 2}]] -pin_size [list $width $pin_depth] }
          north { place_pin -pin_name $name -layer $layer -location [list $center [expr {$die_height - $pin_depth / 2}]] -pin_size [list $width $pin_depth] }
          west  { place_pin -pin_name $name -layer $layer -location [list [expr {$pin_depth / 2}] $center] -pin_size [list $pin_depth $width] }
        }
        return
      }
    }
  }
  error "pins: no free $layer track for $name on the $edge edge near $position"
}

# A group is spread evenly over its span, in list order, on alternating layers.
proc place_group {names edge layers from to} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_edge_pin $name $edge $layer [expr {$from + ($index + 0.5) * $step}]
    incr index
  }
}

set supply [dict create]
foreach {edge layers} {south {M5 M7} north {M5 M7} west {M4 M6}} {
  foreach layer $layers {
    dict set supply $edge $layer [supply_blocked $edge $layer]
  }
}

# CHIP PINS
# The clocks enter near x = 260 um, the centre of the sinks, on the upper layer.
place_edge_pin core_clk south M7 260.0
place_edge_pin scan_clk south M7 261.0
place_edge_pin div_sync south M5 259.0

# TOE INPUT
# Control first, at the west end of the group in front of the easternmost bay channel, then
# the data in byte-lane order under the datapath lanes.
set toe_control [concat toe_valid toe_ready [bus toe_conn 7 0] [bus toe_bytes 5 0]]
place_group $toe_control south {M5 M7} [expr {$bay_sram_east + 1.0}] [expr {$bay_east - 0.5}]
set lane_width [expr {($core_right - $bay_east) / 32.0}]
for {set lane 0} {$lane < 32} {incr lane} {
  set from [expr {$bay_east + $lane * $lane_width}]
  place_group [bus toe_data [expr {8 * $lane + 7}] [expr {8 * $lane}]] south {M5 M7} $from [expr {$from + $lane_width}]
}

# DMA OUTPUT
# Each staging bank has its 32 bytes and their enables above it. Valid, ready, the address and
# phase_div4 sit in the middle of the strip, between banks 1 and 2.
set middle [expr {$bay_east + 2 * $bank_pitch}]
set dma_control [concat dma_valid dma_ready phase_div4 [bus dma_addr 63 0]]
place_group $dma_control north {M5 M7} [expr {$middle - 4.0}] [expr {$middle + 4.0}]
for {set bank 0} {$bank < 4} {incr bank} {
  set names {}
  for {set byte [expr {32 * $bank}]} {$byte < 32 * ($bank + 1)} {incr byte} {
    lappend names {*}[bus dma_data [expr {8 * $byte + 7}] [expr {8 * $byte}]] "dma_be\[$byte\]"
  }
  set from [expr {$bay_east + $bank * $bank_pitch + 0.5}]
  set to [expr {$bay_east + ($bank + 1) * $bank_pitch - 0.5}]
  if {$bank == 1} { set to [expr {$middle - 4.5}] }
  if {$bank == 2} { set from [expr {$middle + 4.5}] }
  place_group $names north {M5 M7} $from $to
}

# WEST EDGE
# From south to north: test and resets, AXI4-Lite with phase_div2, events, capsules. The
# capsule SRAM covers the edge above them.
set test_pins [concat test_mode scan_en core_rst_n div2_rst_n div4_rst_n [bus scan_in 15 0] [bus scan_out 15 0]]
set axil_pins [concat axil_awvalid axil_awready [bus axil_awaddr 15 0] \
  axil_wvalid axil_wready [bus axil_wdata 31 0] [bus axil_wstrb 3 0] \
  axil_bvalid axil_bready [bus axil_bresp 1 0] \
  axil_arvalid axil_arready [bus axil_araddr 15 0] \
  axil_rvalid axil_rready [bus axil_rdata 31 0] [bus axil_rresp 1 0] phase_div2]
set event_pins [concat evt_valid evt_ready [bus evt_data 63 0]]
set capsule_pins [concat cap_valid cap_ready cap_last [bus cap_conn 7 0] [bus cap_data 63 0]]
set west_groups [list $test_pins $axil_pins $event_pins $capsule_pins]
set west_count 0
foreach group $west_groups {
  incr west_count [llength $group]
}
set west_top [expr {$capsule_y - $macro_halo}]
set from 1.0
foreach group $west_groups {
  set to [expr {$from + ($west_top - 1.0) * [llength $group] / double($west_count)}]
  place_group $group west {M4 M6} $from $to
  set from $to
}

# Every port must have been placed by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place on the floorplan"
  }
}
