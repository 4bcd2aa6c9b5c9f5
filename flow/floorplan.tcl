source flow/setup.tcl

read_libraries
read_physical
read_verilog $flow_dir/1_synth.v
link_design $design
read_sdc constraints/rxe_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign [divided_clock_sources] divider_flops divider_nets

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# Frozen at RTL freeze: a 4:1 strip sized so that cells, taps and macros of the first full
# synthesis filled half of the core. The die adds a margin around the core, so that the outer
# rails and their vias lie inside it and no supply shape reaches the edge.
set row_height 0.27
set die_width 521.64
set die_height 133.65
set core_right [format %.3f [expr {$die_width - $core_margin}]]
set core_top [format %.3f [expr {$die_height - $core_margin}]]
set core_width [format %.3f [expr {$core_right - $core_margin}]]
set core_height [format %.3f [expr {$core_top - $core_margin}]]
puts "floorplan: cells $cell_area um2, macros $macro_area um2, core $core_width x $core_height um"

initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin $core_right $core_top"
source $platform_dir/openRoad/make_tracks.tcl

# The first synthesis fixes the utilization target, so keep its cell area for the floorplan check.
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

proc srams {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# SRAM BAY
# Context, header/tail and tag SRAMs stand on the south edge. Pairs are mirrored so that the
# pins of both (left edge, M4) face one shared channel. The context SRAM comes last, facing
# east into the parse slices, and the tag SRAM next to it.
set bay {}
set context {}
set tag {}
foreach inst [srams fakeram_256x128] {
  set name [$inst getName]
  if {[string match *ctx* $name] || [string match *context* $name]} {
    lappend context $inst
  } elseif {[string match *tag* $name]} {
    lappend tag $inst
  } else {
    lappend bay $inst
  }
}
if {[llength $context] != 1 || [llength $tag] != 1 || [llength $bay] != 5} {
  error "floorplan: expected one context, one tag and five header/tail SRAMs of fakeram_256x128"
}
lappend bay {*}$tag {*}$context

set bay_sram_width 16.72
set x $west_band
set index 0
foreach inst $bay {
  if {$index % 2 == 0} {
    place_sram $inst $x $core_margin MY
    set x [expr {$x + $bay_sram_width + $channel}]
  } else {
    place_sram $inst $x $core_margin R0
    set x [expr {$x + $bay_sram_width}]
  }
  incr index
}
set bay_top [expr {$core_margin + 84.0}]
set bay_sram_east [expr {[[[lindex $bay end] getBBox] xMax] / double($dbu)}]
if {$bay_sram_east + $channel > $bay_east + $channel / 2} {
  error "floorplan: the SRAM bay ends at $bay_sram_east, too close to $bay_east"
}

# CAPSULE SRAM
# North-west corner, pins facing east. Its top is set on the M4 pin grid.
set capsule [srams fakeram_256x64]
set capsule_y [expr {floor(($core_top - 42.0) / 2.16) * 2.16}]
place_sram [lindex $capsule 0] $core_margin $capsule_y MY

# STAGING BANKS
# Bank q holds bytes 32q to 32q+31 of a line, west to east, each with its write-buffer channel
# on its pin side. They sit under the output band.
set banks [srams fakeram7_64x256]
set bank_width 33.25
set bank_height 46.8
set bank_pitch [expr {($core_right - $bay_east) / 4.0}]
set bank_y [expr {floor(($core_top - $output_band - $bank_height - $macro_halo) / 2.16) * 2.16}]
foreach inst [lsort -command {apply {{a b} {
      regexp {(\d+)[^0-9]*$} [$a getName] -> ia
      regexp {(\d+)[^0-9]*$} [$b getName] -> ib
      expr {$ia - $ib}}}} $banks] {
  regexp {(\d+)[^0-9]*$} [$inst getName] -> bank
  set x [expr {$bay_east + ($bank + 1) * $bank_pitch - $bank_width}]
  place_sram $inst $x $bank_y R0
}

# KEEP-OUTS
# Logic stays out of the bay channels in global placement, so the SRAM inputs keep room for
# hold buffers there. The blockages are soft, so legalization may still use them.
foreach inst $bay {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation eq "MY"} {
    set x0 [expr {[$box xMax] / double($dbu)}]
    set x1 [expr {$x0 + $channel}]
    set blockage [odb::dbBlockage_create $block [expr {int($x0 * $dbu)}] [expr {int($core_margin * $dbu)}] \
      [expr {int($x1 * $dbu)}] [expr {int($bay_top * $dbu)}]]
    $blockage setSoft
  }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CLOCK ENTRY
# The clock muxes and the divider flops sit together at the clock pins, so that the roots and
# the divider outputs, which the resizer may not touch, stay short. Each cell takes the first
# free sites of the first rows east of the clock pins.
proc place_fixed_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $dbu < [$box yMin] || $y * $dbu >= [$box yMax]} continue
    if {$x * $dbu < [$box xMin] || $x * $dbu >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + int(($x * $dbu - [$box xMin]) / $site) * $site}]
    while {$left + $width <= [$box xMax]} {
      set free 1
      foreach other [$block getInsts] {
        if {![$other isPlaced]} continue
        set o [$other getBBox]
        if {[$o xMin] < $left + $width && $left < [$o xMax] && [$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]} {
          set free 0
          set left [expr {[$box xMin] + int(([$o xMax] - [$box xMin] + $site - 1) / $site) * $site}]
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "floorplan: no room for [$inst getName] near $x $y"
}

set entry_cells {}
foreach mux {u_mux_core u_mux_div2 u_mux_div4} {
  lappend entry_cells [sta::sta_to_db_inst [get_cells u_clocks/$mux/u_select_inv]]
  lappend entry_cells [sta::sta_to_db_inst [get_cells u_clocks/$mux/u_mux]]
}
lappend entry_cells {*}$divider_flops
set entry_y [expr {$core_margin + 0.1}]
foreach inst $entry_cells {
  place_fixed_cell $inst 262.0 $entry_y
  set entry_y [expr {$entry_y + $row_height}]
}

# POWER GRID AND PINS
source flow/pdn.tcl
source flow/pins.tcl

# TIES
repair_tie_fanout -separation 2.0 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 2.0 [get_lib_pins */$tie_high_cell/H]

# SCAN
source flow/scan.tcl

# The resizer must leave the path from each divider flop to its clock mux alone. Rebuffering it
# crashes timing-driven placement, and it is part of the divided clocks' source latency.
foreach net $divider_nets {
  $net setDoNotTouch 1
}

# REPORT
set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core [$block getCoreArea]
set area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set channel_file [open [stage_report floorplan.txt] w]
puts $channel_file "die_um $die_width x $die_height"
puts $channel_file "core_um $core_width x $core_height"
puts $channel_file "synthesized_cell_area_um2 [format %.1f $cell_area]"
puts $channel_file "macro_area_um2 [format %.1f $macro_area]"
puts $channel_file "taps $taps"
puts $channel_file "tap_area_um2 [format %.1f $tap_area]"
puts $channel_file "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $area}]]"
foreach inst [concat $bay $capsule $banks] {
  set box [$inst getBBox]
  puts $channel_file "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
[format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]"
}
close $channel_file

write_db $flow_dir/2_floorplan.odb
