source flow/setup.tcl

load_stage $flow_dir/3_place.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_global_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# SINKS HELD BACK
# The divider flops clock straight from the core root, so the divided trees start one mux
# delay after it and their sinks land near the core sinks. The SRAM clock pins are kept from
# the tree builder, which would give them a macro tree of their own, and go on the nearest
# register leaf afterwards.
set dividers {}
foreach inst [lindex [divided_clock_sources] 0] {
  set iterm [$inst findITerm CLK]
  lappend dividers $iterm [$iterm getNet]
  $iterm disconnect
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

# SINKS RESTORED
foreach {iterm root} $dividers {
  $iterm connect $root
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

# TIMING WITH PROPAGATED CLOCKS
# Port budgets now count from the mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/rxe_func.sdc
estimate_parasitics -placement
report_clock_skew -setup -corner slow > [stage_report 4_cts_skew.txt]
report_clock_latency >> [stage_report 4_cts_skew.txt]
write_db $flow_dir/4_1_tree.odb

# REPAIR
# Hold only: setup is repaired once on global-route parasitics, where it is judged.
# REPAIR=0 leaves both for a quick pass to the GDS.
if {$::env(REPAIR)} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 10
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set stage 4_cts
source flow/report.tcl
write_db $flow_dir/4_cts.odb
