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

# TREES
clock_tree_synthesis -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -distance_between_buffers 100 -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50 -repair_clock_nets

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

# ROOT BUFFERS
# The AO22x2 clock muxes drive the long wire to the tree roots poorly (150 ps of slew), so
# each gets a BUFx24 beside it. The tree builder skips a net that already has a buffer, hence
# after the trees.
set roots {}
foreach {mux name} {u_clocks/u_mux_core/u_mux core u_clocks/u_mux_div2/u_mux div2 u_clocks/u_mux_div4/u_mux div4} {
  set output [get_pins $mux/Y]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  lassign [[sta::sta_to_db_inst [get_cells $mux]] getLocation] x y
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clkroot_$name -net_name clknet_root_$name
  lappend roots [sta::sta_to_db_net [get_nets -of_objects $output]]
}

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

# LONG TREE WIRES
# Once routed, the tree nets of route-5 that ran over 100 um took up to three times their
# estimated delay (clknet_1_0_0_clk_regs: 271 um to four loads, 148 ps at the fast corner
# against 46 ps), which spread the port registers 172 ps around their mean arrival. Buffers
# now split every tree wire over 60 um (141 nets and 309 buffers on place-9's tree), so that
# the placement estimate that balancing works from is closer to the routed delay.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# BALANCING
# The tree builder balances the gated branches against the free ones with delay buffers on the
# register tree's root, which left 150 ps of skew. Its delay buffers are removed, and every
# subtree is then delayed by whole buffers, as high up as its latest sink allows, so that its
# latest sink comes within one buffer delay of the latest sink of all three clocks. The
# registers on a net that also feeds subtrees are delayed apart from them. Three passes are
# needed because the buffer delays are only estimated.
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
  set latest -1e9
  foreach root $roots {
    map_tree $root
    set latest [expr {max($latest, [lindex [subtree_range $root] 1])}]
  }
  set before $delay_count
  foreach root $roots {
    raise_subtree $root 0.0 $latest
  }
  puts [format "balancing pass %d: latest sink %.1f ps, %d delay buffers added" $pass $latest [expr {$delay_count - $before}]]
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
  if {![regexp {^(clkbuf|clkroot|clkdelay)} [$inst getName]]} continue
  if {![regexp {^BUFx(12f|16f|24)_} [[$inst getMaster] getName]]} continue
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
  if {![regexp {^(clkbuf|clkroot|clkdelay)} [$inst getName]]} continue
  if {![regexp {^BUFx(12f|16f|24)_} [[$inst getMaster] getName]]} continue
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
# Repaired in a session of its own with the fast corner alone, which writes 4_cts.odb.
exec openroad -no_init -no_splash -exit flow/hold.tcl >@ stdout 2>@ stderr
