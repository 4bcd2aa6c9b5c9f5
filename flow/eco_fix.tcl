source flow/eco_setup.tcl

# ROUTER MARKERS LEFT BY THE ECO ROUTE
# Every signal net that a marker of the ECO route's last report names loses its wire, and the
# stage's route session (flow/eco_route.tcl, with its retry on DRT-1231) takes those nets again.
# Run V's ECO route stopped at 60 markers (shorts and spacing, spread over the block) from its
# fourth to its 64th iteration after a DRT-1231 retry. Only wires change, so the ECO stage's
# timing stands apart from the parasitics of the rerouted nets, which the final extraction reads.
# A second round reads the first round's database and markers, and with ECO_FIX_HALO (um) also
# unroutes every signal net with a wire on a marker's layer that near it, because a round on the
# marked nets alone left 28 markers unchanged over 60 iterations.
set fix_in [expr {[info exists ::env(ECO_FIX_IN)] ? $::env(ECO_FIX_IN) : "5_2_eco"}]
set fix_markers [expr {[info exists ::env(ECO_FIX_MARKERS)] ? $::env(ECO_FIX_MARKERS) : "5_2_eco_route_drc.rpt"}]
set fix_out [expr {[info exists ::env(ECO_FIX_OUT)] ? $::env(ECO_FIX_OUT) : "5_2_eco_unrouted"}]
set fix_report [expr {[info exists ::env(ECO_FIX_REPORT)] ? $::env(ECO_FIX_REPORT) : "5_2_eco_fix.txt"}]
set fix_halo [expr {[info exists ::env(ECO_FIX_HALO)] ? $::env(ECO_FIX_HALO) : 0}]
read_db $flow_dir/$fix_in.odb
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

set markers_file [stage_report $fix_markers]
if {![file exists $markers_file]} {
  error "eco_fix: no marker report $markers_file"
}
set nets [dict create]
set windows {}
set unit [$block getDbUnitsPerMicron]
set halo [expr {round($fix_halo * $unit)}]
set channel [open $markers_file]
foreach line [split [read $channel] \n] {
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    set layers [list $layer]
    if {[regexp {^V(\d+)$} $layer -> cut]} {
      set layers [list M$cut M[expr {$cut + 1}]]
    }
    lappend windows [list [expr {round($x0 * $unit) - $halo}] [expr {round($y0 * $unit) - $halo}] \
      [expr {round($x1 * $unit) + $halo}] [expr {round($y1 * $unit) + $halo}] $layers]
  }
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $net 1
    }
  }
}
close $channel
set channel [open $markers_file]
set count [regexp -all {violation type} [read $channel]]
close $channel
if {$count != [llength $windows]} {
  error "eco_fix: $count markers in $markers_file, [llength $windows] with a box read"
}
set marked [dict size $nets]

# NEIGHBOURS
# The wire is read as the path between consecutive points, on the layer of the later point.
if {$halo > 0} {
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $nets $net] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous {}
        continue
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint] x y
      if {$previous eq {}} {
        set previous [list $x $y]
        continue
      }
      lassign $previous px py
      set previous [list $x $y]
      set layer [[$decoder getLayer] getName]
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1 layers
        if {max($x, $px) >= $wx0 && min($x, $px) <= $wx1 && max($y, $py) >= $wy0 && min($y, $py) <= $wy1
            && $layer in $layers} {
          dict set nets $net 1
          break
        }
      }
      if {[dict exists $nets $net]} break
    }
  }
}

remove_fillers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
global_route -start_incremental
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
set report [open [stage_report $fix_report] w]
if {$halo > 0} {
  puts $report "$marked nets at the markers of $fix_markers and [expr {[dict size $nets] - $marked}] nets within $fix_halo um of them lose their wires"
} else {
  puts $report "[dict size $nets] nets at the ECO route's markers lose their wires"
}
close $report
show_report [stage_report $fix_report]
write_db $flow_dir/$fix_out.odb
