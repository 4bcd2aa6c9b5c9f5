source flow/setup.tcl

set output $::env(SCAN_OUT)
load_stage $::env(SCAN_DB)
set block [ord::get_db_block]

if {[info exists ::env(SCAN_FAULTS)]} {
  source $::env(SCAN_FAULTS)
}

# EXPECTED CHAINS
# The stitching gives each clock domain chains in proportion to its scan flops, the largest
# domain taking the rounding, and cuts a domain into chains of equal length with the remainder
# on its last chain. Every SDFH passes QN on, so a chain inverts when its length is odd.
set chain_count 16
set domains {}
set total 0
foreach clock {core_clk div2_clk div4_clk} {
  set count 0
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      incr count
    }
  }
  dict set domains $clock $count
  incr total $count
}
if {$total == 0} {
  error "scan_shift: no scan flops in the database"
}

set shares {}
set assigned 0
dict for {clock count} $domains {
  set share [expr {max(1, int(round($chain_count * $count / double($total))))}]
  dict set shares $clock $share
  incr assigned $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - $assigned}]

set expected {}
dict for {clock count} $domains {
  set size [expr {int(ceil($count / double([dict get $shares $clock])))}]
  for {set start 0} {$start < $count} {incr start $size} {
    lappend expected [list $clock [expr {min($size, $count - $start)}]]
  }
}
if {[llength $expected] != $chain_count} {
  error "scan_shift: the domains give [llength $expected] chains, not $chain_count"
}

# WIRED CHAINS
# Each chain is followed from its scan_in port through buffers and inverters to scan flop SI
# pins and on to a scan_out port. This is only a note beside the simulation, which decides.
proc next_on_chain {net} {
  set nets [list [list $net 0]]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach entry $nets {
      lassign $entry net inverted
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName] $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return [list flop $inst $inverted]
        }
        if {[regexp {^(BUF|INV)} $master kind]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return [list none "" 0]
}

set expected_file [open $output/expected.hex w]
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $expected $chain] clock length
  set inverted [expr {$length % 2}]
  puts $expected_file [format %06x [expr {($inverted << 20) | $length}]]
  set longest [expr {max($longest, $length)}]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set inverters 0
  set end "nothing"
  while {$flops <= $total} {
    lassign [next_on_chain $net] kind object count
    incr inverters $count
    if {$kind eq "flop"} {
      incr flops
      incr inverters
      set net [[$object findITerm QN] getNet]
    } else {
      if {$kind eq "port"} {
        set end $object
      }
      break
    }
  }
  puts "chain $chain: $clock, expected $length flops; wired $flops flops and [expr {$inverters - $flops}] inverters to $end"
}
close $expected_file
puts "scan flops $total in [dict size $domains] domains, longest chain $longest"

# NETLIST
write_verilog $output/netlist.v
