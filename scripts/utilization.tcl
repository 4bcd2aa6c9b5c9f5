source flow/setup.tcl

# The outline is fixed from the first synthesis, where cells, taps and macros fill half of the
# core. The core is rounded to whole rows and sites, so one point is allowed.
set tolerance_points 1.0
set aspect_ratio 4.0
set aspect_tolerance 0.05
set planned_macro_area 16758.0

set failures {}
proc fail {category message} {
  global failures
  lappend failures $category
  puts "FAIL $category: $message"
}

proc measure {database} {
  global target_utilization tolerance_points aspect_ratio aspect_tolerance planned_macro_area

  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[info exists ::env(UTILIZATION_FAULTS)]} {
    source $::env(UTILIZATION_FAULTS)
  }

  # AREAS
  # Fill and decap (class CORE SPACER) are left out of the cells, as they fill what is free.
  set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict set areas fill [expr {[dict get $areas fill] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  set core [$block getCoreArea]
  set width [expr {[$core dx] / double($dbu)}]
  set height [expr {[$core dy] / double($dbu)}]
  set core_area [expr {$width * $height}]
  if {$core_area <= 0.0} {
    error "the database has no core area"
  }
  set fixed [expr {[dict get $areas taps] + [dict get $areas macros]}]
  set placed [expr {100.0 * ([dict get $areas cells] + $fixed) / $core_area}]

  # STARTING UTILIZATION
  set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
  if {$property eq "NULL"} {
    error "the database does not record the synthesized cell area"
  }
  set synthesized [$property getValue]
  set starting [expr {100.0 * ($synthesized + $fixed) / $core_area}]
  set target [expr {100.0 * $target_utilization}]
  if {abs($starting - $target) > $tolerance_points} {
    fail utilization [format "starting utilization %.2f%%, target %.0f%% with %.0f point allowed" \
      $starting $target $tolerance_points]
  }

  # OUTLINE
  set aspect [expr {$width / $height}]
  if {abs($aspect / $aspect_ratio - 1.0) > $aspect_tolerance} {
    fail outline [format "the core is %.1f x %.1f um, %.2f to 1, not a %.0f to 1 strip" $width $height $aspect $aspect_ratio]
  }
  if {abs([dict get $areas macros] - $planned_macro_area) > 1.0} {
    fail macros [format "the macros take %.1f um2, the plan has %.0f um2" [dict get $areas macros] $planned_macro_area]
  }

  return [format "starting %.2f%% (target %.0f%%), placed %.2f%%, core %.1f x %.1f um (%.2f to 1), cells %.0f um2, taps %.0f um2, macros %.0f um2, fill %.0f um2" \
    $starting $target $placed $width $height $aspect [dict get $areas cells] [dict get $areas taps] \
    [dict get $areas macros] [dict get $areas fill]]
}

set database $::env(CHECK_DB)
if {[catch {measure $database} figures]} {
  puts "UTILIZATION FAIL: could not measure $database: $figures"
  exit 1
}
if {[llength $failures]} {
  puts "UTILIZATION FAIL: [join $failures {, }]; $figures ($database)"
  exit 1
}
puts "UTILIZATION PASS: $figures ($database)"
