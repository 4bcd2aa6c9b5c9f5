source flow/setup.tcl

load_stage $flow_dir/3_place.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# SINKS HELD BACK
# The divider flops clock straight from the core mux, so the divided trees start one mux
# delay after it. The SRAM clock pins are kept from the tree builder, which would give them a
# macro tree of their own, and go on the nearest register leaf afterwards.
set dividers [lindex [divided_clock_sources] 0]
foreach inst $dividers {
  [$inst findITerm CLK] disconnect
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set iterm [$inst findITerm clk]
  lappend srams $iterm [$iterm getNet]
  $iterm disconnect
}

# CLOCK GATES AT THE LEAVES
# Three quarters of the registers sit behind 231 clock gates of up to 512 registers each,
# spread over up to 100 um, so each gate needed a tree of its own behind a weak ICGx1 (in
# cts-6, 110 ps from a staging entry gate's clock pin to its registers). Each gate is split
# into copies that clock one cluster of at most gate_fanout registers and stand at its centre,
# so that a gate is the last cell before its registers. The copies share the enable and test
# enable, and every gate becomes an SLVT ICGx8DC, which drives such a cluster in about 25 ps
# at the slow corner against 45 ps for an LVT ICGx4.
# A cluster is also bounded in extent: split by count alone, 609 of 1,329 copies in cts-10
# drove nets of over 30 um half-perimeter (up to 135 um), which set the clock slew that
# route-10's sign-off found (69.7 ps at the typical corner, against 60 ps) and widened the
# spread of core_clk's sinks. A part is halved until it has at most gate_fanout registers and
# a half-perimeter of at most gate_span.
set gate_fanout 16
set gate_span 30000
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Halves a set of pins across its longer side until no part exceeds the count limit or the
# half-perimeter span (in database units)
proc split_sinks {iterms limit span} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set points {}
  set x0 1e12
  set x1 -1e12
  set y0 1e12
  set y1 -1e12
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend points [list $iterm $x $y]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {[llength $iterms] <= $limit && ($x1 - $x0) + ($y1 - $y0) <= $span} {
    return [list $iterms]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set low {}
  set high {}
  foreach point [lrange $points 0 [expr {$half - 1}]] {
    lappend low [lindex $point 0]
  }
  foreach point [lrange $points $half end] {
    lappend high [lindex $point 0]
  }
  return [concat [split_sinks $low $limit $span] [split_sinks $high $limit $span]]
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

set gate_copies 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  $gate swapMaster $gate_master
  set index 0
  foreach part [split_sinks $loads $gate_fanout $gate_span] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_leaf$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    $copy setLocation {*}[centre_of $part]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "gates: [llength $gates] clock gates, $gate_copies copies added"

# The enables and test enables now reach more pins, so their nets are repaired again with the
# test inputs released from case analysis.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ROOT BUFFERS
# The AO22x2 clock muxes drive long wires poorly (150 ps of slew), so each gets a BUFx24
# beside it that drives the trunk or tree.
set roots {}
set root_nets {}
foreach {mux name} {u_clocks/u_mux_core/u_mux core u_clocks/u_mux_div2/u_mux div2 u_clocks/u_mux_div4/u_mux div4} {
  set output [get_pins $mux/Y]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  lassign [[sta::sta_to_db_inst [get_cells $mux]] getLocation] x y
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clkroot_$name -net_name clknet_root_$name
  set root [sta::sta_to_db_net [get_nets -of_objects $output]]
  lappend roots $root
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      dict set root_nets $name [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

# TRUNKS
# Each clock's sinks are split into columns of equal width over their span along the strip.
# Each column's tap stands at the centre of its sinks, and an H-tree joins the taps in pairs
# up to a centre node, which the root buffer at the clock pins drives over a spine. Every
# node sits midway between its two children, so both branches below it have the same wire.
# The taps and the level above them are SLVT inverters, about half the delay of a buffer,
# and the nodes further up, which drive the long wires, are buffers. The taps then feed the
# tree builder, which works only within its column.
set trunk_inverter [[ord::get_db] findMaster INVx13_ASAP7_75t_SL]
set trunk_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set core_box [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# A point inside a macro moves to the nearest point outside every macro, one row clear of the
# edges. Abutting macros, such as a mirrored pair, are left by the move that clears them all.
proc inside_macro {x y} {
  global macro_boxes
  set margin 1500
  foreach box $macro_boxes {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return $box
    }
  }
  return ""
}

proc clear_of_macros {x y} {
  global core_box
  set margin 1500
  set points [list [list $x $y]]
  set best [list $x $y]
  set best_distance -1
  for {set round 0} {$round < 16 && [llength $points]} {incr round} {
    set next {}
    foreach point $points {
      lassign $point px py
      set box [inside_macro $px $py]
      if {$box eq ""} {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
        continue
      }
      foreach move [list \
          [list [expr {[$box xMin] - $margin}] $py] [list [expr {[$box xMax] + $margin}] $py] \
          [list $px [expr {[$box yMin] - $margin}]] [list $px [expr {[$box yMax] + $margin}]]] {
        lassign $move mx my
        if {$mx < [$core_box xMin] || $mx > [$core_box xMax] || $my < [$core_box yMin] || $my > [$core_box yMax]} continue
        lappend next $move
      }
    }
    set points [lsort -unique $next]
  }
  if {$best_distance < 0} {
    error "cts: no point clear of the macros near $x $y"
  }
  return $best
}

set trunk_count 0
proc trunk_node {master x y loads} {
  global block trunk_count
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block $master clktrunk_$trunk_count]
  set net [odb::dbNet_create $block clknet_trunk_$trunk_count]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr trunk_count
  return $inst
}

# Builds the trunk below a root net over the given number of columns (a power of two) and
# returns the tap nets.
proc build_trunk {root columns} {
  global trunk_inverter trunk_buffer
  set x0 1e12
  set x1 -1e12
  set loads {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    lassign [iterm_xy $iterm] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
  }
  set width [expr {($x1 - $x0 + 1) / double($columns)}]
  set column_sinks [dict create]
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    dict lappend column_sinks [expr {min($columns - 1, int(($x - $x0) / $width))}] $iterm
  }

  set level {}
  set taps {}
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $column_sinks $column]} continue
    set members [dict get $column_sinks $column]
    set tap [trunk_node [expr {$columns > 1 ? $trunk_inverter : $trunk_buffer}] {*}[centre_of $members] $members]
    lappend level $tap
    lappend taps [[$tap findITerm Y] getNet]
    puts "trunk: [$root getName] column $column, [llength $members] sinks on [$tap getName]"
  }
  set master $trunk_inverter
  while {[llength $level] > 1} {
    set upper {}
    foreach {left right} $level {
      if {$right eq ""} {
        lassign [$left getLocation] lx ly
        lappend upper [trunk_node $master $lx $ly [list [$left findITerm A]]]
        continue
      }
      lassign [$left getLocation] lx ly
      lassign [$right getLocation] rx ry
      lappend upper [trunk_node $master [expr {($lx + $rx) / 2}] [expr {($ly + $ry) / 2}] \
        [list [$left findITerm A] [$right findITerm A]]]
    }
    set level $upper
    set master $trunk_buffer
  }
  [[lindex $level 0] findITerm A] connect $root
  return $taps
}

# Columns of about 65 um, rounded to a power of two, and of at least 64 sinks each
set tap_nets {}
foreach name {core div2 div4} {
  set root [dict get $root_nets $name]
  set x0 1e12
  set x1 -1e12
  set count 0
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_xy $iterm] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    incr count
  }
  set columns 1
  while {$columns * 65000 < 0.75 * ($x1 - $x0) && $count >= 128 * $columns} {
    set columns [expr {$columns * 2}]
  }
  lappend tap_nets {*}[build_trunk $root $columns]
}
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(clktrunk_|clkroot_)} [$inst getName]]} {
    lappend trunk_nets [[$inst findITerm Y] getNet]
  }
}
puts "trunk: $trunk_count nodes"

# Trunk wires are drawn at the default width with twice the spacing. The kit's width tables
# allow on M4 to M7 only the minimum width and widths of 5, 9, 13 ... times it, and its
# rect-only rule forbids bends in wide wires, which a rule of twice the width broke (runs,
# route-9: 82 router markers and 14 width and bend markers on the trunk).
# Those above the taps are held from the tree builder. Its wire repair is not asked for, since
# it stops at a held net (RSZ-3006), and no wire below a tap is longer than a column.
create_ndr -name clock_trunk -spacing {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  if {$net ni $tap_nets} {
    $net setDoNotTouch 1
  }
}

# TREES BELOW THE TAPS
# SLVT buffers, as in the trunk, since every stage of the tree adds to the insertion delay.
clock_tree_synthesis -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -clk_nets [lmap net $tap_nets {$net getName}] -sink_clustering_enable \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 -macro_clustering_size 6 \
  -macro_clustering_max_diameter 20
foreach net $trunk_nets {
  $net setDoNotTouch 0
}

# LEAF BUFFERS
# The tree builder leaves some leaf buffers tens of um from their registers, some across an
# SRAM, where a column of them crowded one channel past the global router's limit (GRT-0229).
# Each leaf buffer and its dummy load go to the middle of the registers that it drives.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
      continue
    }
    if {![regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
      set count 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} continue
  set x [expr {int($sum_x / $count)}]
  set y [expr {int($sum_y / $count)}]
  foreach cell [concat [list $inst] $dummies] {
    $cell setLocation $x $y
  }
  incr moved
}
puts "cts: $moved leaf buffers moved to their registers"

# Nets of a tree below its root, through the builder's buffers and inverters but not through
# clock gates, and the leaf position of each net that clocks a register
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set clocks_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
          set clocks_register 1
        }
      }
      if {$clocks_register} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend leaves [list $net $x $y]
          }
        }
      }
    }
    set nets $next
  }
  return $leaves
}

# SINKS RESTORED
# Each SRAM clock pin goes on the nearest register leaf, and the divider flops back on the
# core mux.
set leaves [dict create]
foreach {iterm root} $srams {
  if {![dict exists $leaves $root]} {
    dict set leaves $root [register_leaves $root]
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance -1
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
foreach inst $dividers {
  [$inst findITerm CLK] connect [lindex $roots 0]
}

# SCAN ORDER BY LEAF
# A chain link between two registers of one leaf needs no hold cell, while a link across
# leaves can see their whole skew. Each chain keeps its registers and visits them leaf by leaf,
# in the order in which placement's stitching first reached each leaf, except that the leaf
# of its last register comes last, so that both ends stay at the scan ports. Repair buffers
# that served only a chain link are removed.
proc chain_load {net pin} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && ![string match scan_out_buffer* [$inst getName]]} {
      set found [chain_load [[$inst findITerm Y] getNet] $pin]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reaches {net target} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {$inst eq $target} {
      return 1
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [reaches [[$inst findITerm Y] getNet] $target]} {
      return 1
    }
  }
  return 0
}

set links 0
for {set index 0} {$index < 16} {incr index} {
  set first [$block findNet "scan_in_buffered_$index"]
  set out_buffer [$block findInst "scan_out_buffer_$index"]
  set chain {}
  set net $first
  while {[set flop [chain_load $net SI]] ne ""} {
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {![llength $chain] || ![reaches $net $out_buffer]} {
    error "scan: chain $index cannot be traced to its scan_out buffer"
  }

  set leaves {}
  foreach flop $chain {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set first_leaf [[[lindex $chain 0] findITerm CLK] getNet]
  set last_leaf [[[lindex $chain end] findITerm CLK] getNet]
  if {$last_leaf ne $first_leaf} {
    set last_flops [dict get $leaves $last_leaf]
    dict unset leaves $last_leaf
    dict set leaves $last_leaf $last_flops
  }
  set source $first
  foreach flop [concat {*}[dict values $leaves]] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$flop findITerm QN] getNet]
  }
  set input [$out_buffer findITerm A]
  $input disconnect
  $input connect $source
  incr links [expr {[dict size $leaves] - 1}]
  puts "scan: chain $index has [llength $chain] flops on [dict size $leaves] leaves"
}
puts "scan: $links links between leaves"

set unloaded 1
set removed 0
while {$unloaded} {
  set unloaded 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set unloaded 1
  }
}
puts "scan: $removed unloaded buffers removed"

# BALANCING
# The tree builder balances the gated branches against the free ones with delay buffers on the
# register tree's root, which left 150 ps of skew. Its delay buffers are removed, and every
# subtree is then delayed by whole buffers, as high up as its latest sink allows, so that its
# latest sink comes within one buffer delay of its clock's target. The registers on a net that
# also feeds subtrees are delayed apart from them. Three passes are needed because the buffer
# delays are only estimated, and the targets are set in the first.
#
# Each divided clock's target is its own latest sink. The divided trees start one divider and
# one clock mux after the core tree, so the core target is its own latest sink but no less than
# the divided trees' latest less divided_lead, which keeps the crossing registers within the
# 80 ps skew target with the core clock at most that much earlier. With 60 ps, cts-8 read
# crossings of 85.7 and -93.0 ps at SS, because the core sinks spread over 61 ps below the target.
set divided_lead 40.0
# div2_clk, whose tree is short, is raised to the core target less div2_lag, since with its own
# latest sink as target run E of place-11 read core to div2 crossings of -91.6 and 94.1 ps at SS.
set div2_lag 60.0
set delay_count 0
set node_cell BUFx4_ASAP7_75t_L       ;# in front of a tree buffer or clock gate
set node_step 25.0                     ;# ps at the slow corner
set group_cell BUFx24_ASAP7_75t_L     ;# drives the registers of a net
set group_step 27.0
set window 30.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

# A chain of buffers between a set of loads and the net that drives them
proc insert_chain {loads count cell x y} {
  global block delay_count
  set source [[lindex $loads 0] getNet]
  set master [[ord::get_db] findMaster $cell]
  for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $master clkdelay_$delay_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_delay_$delay_count]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    set source $net
    incr delay_count
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
}

proc map_tree {net} {
  global children sinks dividers
  set children($net) {}
  set sinks($net) {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $dividers} continue
    if {[is_tree_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children($net) [$output getNet]
          map_tree [$output getNet]
        }
      }
    } else {
      lappend sinks($net) $iterm
    }
  }
}

proc arrival_range {iterms} {
  global arrival
  set low 1e9
  set high -1e9
  foreach iterm $iterms {
    if {[info exists arrival($iterm)]} {
      set low [expr {min($low, $arrival($iterm))}]
      set high [expr {max($high, $arrival($iterm))}]
    }
  }
  return [list $low $high]
}

proc subtree_range {net} {
  global children sinks range
  lassign [arrival_range $sinks($net)] low high
  foreach child $children($net) {
    lassign [subtree_range $child] child_low child_high
    set low [expr {min($low, $child_low)}]
    set high [expr {max($high, $child_high)}]
  }
  set range($net) [list $low $high]
  return $range($net)
}

proc raise_subtree {net shift latest} {
  global children sinks range node_cell node_step group_cell group_step window
  lassign $range($net) low high
  if {$low > $high} return
  set driver [driver_of $net]
  if {$driver ne "" && [is_tree_cell $driver]} {
    set count [expr {int(($latest - $high - $shift) / $node_step)}]
    if {$count > 0 && $low + $shift < $latest - $window} {
      lassign [$driver getLocation] x y
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      insert_chain [list $input] $count $node_cell $x $y
      set shift [expr {$shift + $count * $node_step}]
    }
  }

  set groups {}
  set registers {}
  foreach iterm $sinks($net) {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend groups [list $iterm]
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $registers] && [llength $children($net)]} {
    lappend groups $registers
  }
  foreach group $groups {
    lassign [arrival_range $group] group_low group_high
    set count [expr {int(($latest - $group_high - $shift) / $group_step)}]
    if {$count > 0 && $group_low + $shift < $latest - $window} {
      lassign [[lindex $group 0] getAvgXY] found x y
      if {$driver ne ""} {
        lassign [$driver getLocation] x y
      }
      insert_chain $group $count $group_cell $x $y
    }
  }

  foreach child $children($net) {
    raise_subtree $child $shift $latest
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "balancing: $removed delay buffers of the tree builder removed"

# Each SRAM clock pin gets a BUFx8 of its own beside the pin, so that it can be delayed apart
# from the registers on its leaf.
foreach {iterm root} $srams {
  lassign [$iterm getAvgXY] found x y
  insert_chain [list $iterm] 1 BUFx8_ASAP7_75t_L $x $y
}

set_propagated_clock [all_clocks]
foreach pass {1 2 3} {
  estimate_parasitics -placement
  sta::find_timing
  array unset arrival
  foreach clock {core_clk div2_clk div4_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path eq "NULL"} {
        puts "balancing: no arrival at [get_full_name $pin]"
        continue
      }
      set arrival([sta::sta_to_db_pin $pin]) [expr {[$path arrival] * 1e12}]
    }
  }
  array unset children
  array unset sinks
  array unset range
  set highs {}
  foreach root $roots {
    map_tree $root
    lappend highs [lindex [subtree_range $root] 1]
  }
  if {$pass == 1} {
    lassign $highs core_high div2_high div4_high
    set core_target [expr {max($core_high, max($div2_high, $div4_high) - $divided_lead)}]
    set targets [list $core_target [expr {max($div2_high, $core_target - $div2_lag)}] $div4_high]
  }
  set before $delay_count
  foreach root $roots target $targets {
    raise_subtree $root 0.0 $target
  }
  puts [format "balancing pass %d: latest sinks %s ps, targets %s ps, %d delay buffers added" $pass \
    [lmap high $highs {format %.1f $high}] [lmap target $targets {format %.1f $target}] [expr {$delay_count - $before}]]
}

# STRONG CLOCK DRIVERS ON THE SUPPLY STRAPS
# Route-5's sign-off found VSS 5.43% down at the clock root, where four BUFx24 of the tree
# sat within 6 um between two M5 strap pairs 5.4 um apart, so that their current ran along the
# 18 nm rails to the straps. Each strong buffer of the trees is centred on the nearest pair
# of core M5 straps, whose via stacks then take its current straight up; legalization moves
# it by a few sites where the pair is taken.
set strap_centres {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < 50000} continue
      lappend strap_centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set strap_centres [lsort -integer $strap_centres]
set pairs {}
foreach left [lrange $strap_centres 0 end-1] right [lrange $strap_centres 1 end] {
  if {$right - $left < 500} {
    lappend pairs [expr {($left + $right) / 2}]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set snapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|clkroot|clktrunk|clkdelay)} [$inst getName]]} continue
  if {![regexp {^(BUFx(12f|16f|24)|INVx13)_} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set centre [expr {$x + $width / 2}]
  set best [lindex $pairs 0]
  foreach pair $pairs {
    if {abs($pair - $centre) < abs($best - $centre)} {
      set best $pair
    }
  }
  set x [expr {$row_x + (($best - $width / 2 - $row_x) / $site_width) * $site_width}]
  $inst setLocation $x $y
  incr snapped
}
puts "supply: [llength $pairs] M5 strap pairs, $snapped strong clock buffers centred on them"
detailed_placement
set covering 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|clkroot|clktrunk|clkdelay)} [$inst getName]]} continue
  if {![regexp {^(BUFx(12f|16f|24)|INVx13)_} [[$inst getMaster] getName]]} continue
  set x [lindex [$inst getLocation] 0]
  foreach pair $pairs {
    if {$pair > $x && $pair < $x + [[$inst getMaster] getWidth]} {
      incr covering
      break
    }
  }
}
puts "supply: $covering of $snapped strong clock buffers span a strap pair after legalization"

# TIMING WITH PROPAGATED CLOCKS
# Port budgets now count from the mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/rxe_func.sdc
estimate_parasitics -placement

# SETUP
# The tree costs about 200 ps of setup against ideal clocks. It is repaired here on placement
# parasitics, before the hold session. With the divider's count driving only the clock muxes,
# a probe on place-10's tree made 340 moves in about ten minutes (cts-6); before that change,
# ten moves took eight minutes (cts-5). The worst quarter of the failing endpoints are mended.
if {$::env(REPAIR)} {
  repair_timing -setup -skip_last_gasp -max_passes 4 -repair_tns 25
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew -setup -corner slow > [stage_report 4_cts_skew.txt]
report_clock_latency >> [stage_report 4_cts_skew.txt]
check_placement -verbose
global_connect
set stage 4_1_tree
source flow/report.tcl
write_db $flow_dir/4_1_tree.odb

# HOLD
# Repaired in sessions of their own with the fast corner alone, one for each mode; the second
# writes 4_cts.odb.
foreach mode {func shift} {
  set ::env(HOLD_MODE) $mode
  exec openroad -no_init -no_splash -exit flow/hold.tcl >@ stdout 2>@ stderr
}
