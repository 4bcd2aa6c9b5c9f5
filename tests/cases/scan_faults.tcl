# Three broken chains that scripts/scan_shift.sh must report, applied to the loaded database
# before its netlist is written.
# chains: 3 7 11
set fault_block [ord::get_db_block]
set fault_db [ord::get_db]

# The scan flops of a chain in shift order, found through buffers only
proc fault_chain_flops {chain} {
  set flops {}
  set nets [list [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $nets]} {
    set next_nets {}
    set successor ""
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set successor $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_nets $output
          }
        }
      }
    }
    if {$successor ne ""} {
      lappend flops $successor
      set next_nets [list [[$successor findITerm QN] getNet]]
    }
    set nets $next_nets
  }
  return $flops
}

# Chain 3: the eleventh flop takes its SI from the tenth flop's SI, so the tenth is skipped
set flops [fault_chain_flops 3]
set skipped_si [[lindex $flops 9] findITerm SI]
set bypass [[lindex $flops 10] findITerm SI]
$bypass disconnect
$bypass connect [$skipped_si getNet]

# Chain 7: an inverter between the last flop and the scan_out buffer
set flops [fault_chain_flops 7]
set last_qn [[lindex $flops end] findITerm QN]
set out_buffer [$fault_block findInst scan_out_buffer_7]
set inverter [odb::dbInst_create $fault_block [$fault_db findMaster INVx1_ASAP7_75t_L] fault_scan_inverter]
set inverted_net [odb::dbNet_create $fault_block fault_scan_inverted]
[$inverter findITerm A] connect [$last_qn getNet]
[$inverter findITerm Y] connect $inverted_net
[$out_buffer findITerm A] disconnect
[$out_buffer findITerm A] connect $inverted_net

# Chain 11: the twentieth flop has its scan enable tied low, so it captures its D input
set flops [fault_chain_flops 11]
set tie [odb::dbInst_create $fault_block [$fault_db findMaster TIELOx1_ASAP7_75t_L] fault_scan_tie]
set tie_net [odb::dbNet_create $fault_block fault_scan_low]
[$tie findITerm L] connect $tie_net
set enable [[lindex $flops 19] findITerm SE]
$enable disconnect
$enable connect $tie_net
