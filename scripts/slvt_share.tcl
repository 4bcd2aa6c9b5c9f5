source flow/setup.tcl

set limit_pct 32.0

proc count_flavors {database} {
  read_db $database
  set block [ord::get_db_block]
  if {[info exists ::env(SLVT_FAULTS)]} {
    source $::env(SLVT_FAULTS)
  }

  # Every standard cell counts except taps, fill and decap, which carry no logic
  set counts [dict create L 0 R 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    } else {
      dict incr counts other
    }
  }
  return $counts
}

set database $::env(CHECK_DB)
if {[catch {count_flavors $database} counts]} {
  puts "SLVT SHARE FAIL: could not count the cells of $database: $counts"
  exit 1
}
set cells 0
dict for {flavor count} $counts {
  incr cells $count
}
if {$cells == 0} {
  puts "SLVT SHARE FAIL: $database has no standard cells"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set figures [format "%.2f%% SLVT (%d of %d cells; LVT %d, RVT %d, other %d), limit %.0f%% (%s)" \
  $share [dict get $counts SL] $cells [dict get $counts L] [dict get $counts R] [dict get $counts other] \
  $limit_pct $database]
if {$share > $limit_pct} {
  puts "SLVT SHARE FAIL: $figures"
  exit 1
}
puts "SLVT SHARE PASS: $figures"
