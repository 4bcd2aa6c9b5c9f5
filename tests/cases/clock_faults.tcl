# Two div4_clk sinks and one div4_clk clock gate moved from their leaves to a buffer of their own
# at the root of the div4 tree, applied to the loaded database before scripts/clock_report.tcl
# reads its constraints. Each line below names a miss that the report must then show, and the
# moved instances that it may name. A sink clocked through the moved gate counts as the gate.
# Where several moved instances feed one miss, the tree decides which is the extreme, so the
# line lists each of them.
# reports: div4_clk skew | dma_valid$ u_staging/accepted$ u_staging/u_address_gate/u_icg
# reports: core_clk -> div4_clk skew | dma_valid$ u_staging/u_address_gate/u_icg
# reports: div4_clk -> core_clk skew | u_staging/accepted$
# reports: core_clk -> div4_clk gates skew | u_staging/u_address_gate/u_icg
set fault_block [ord::get_db_block]
set fault_mux [sta::sta_to_db_inst [get_cells u_clocks/u_mux_div4/u_mux]]
set fault_root [[$fault_mux findITerm Y] getNet]

# ROOT BUFFER
# The buffer sits on the mux and takes its input from the mux output. The moved pins are not put
# on the mux output itself, because the mux then drives their wire and delays the whole tree,
# which moves unplanted sinks and pairs past the limits.
set fault_buffer [odb::dbInst_create $fault_block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_fault_buffer]
$fault_buffer setLocation {*}[$fault_mux getLocation]
$fault_buffer setPlacementStatus PLACED
set fault_net [odb::dbNet_create $fault_block clock_fault_clk]
$fault_net setSigType CLOCK
[$fault_buffer findITerm A] connect $fault_root
[$fault_buffer findITerm Y] connect $fault_net

# MOVED SINKS
# The output register of dma_valid, which takes its data from core_clk registers, and the
# register that tells the core domain a line was accepted
set fault_moved 0
foreach fault_inst [$fault_block getInsts] {
  set fault_name [string map {\\/ /} [$fault_inst getName]]
  if {![string match {dma_valid$*} $fault_name] && ![string match {u_staging/accepted$*} $fault_name]} continue
  set fault_clock [$fault_inst findITerm CLK]
  $fault_clock disconnect
  $fault_clock connect $fault_net
  incr fault_moved
}
if {$fault_moved != 2} {
  error "clock faults: moved $fault_moved sinks, expected 2"
}

# MOVED GATE
# The gate of the DMA address register, whose enable comes from core_clk registers
set fault_gate u_staging/u_address_gate/u_icg
set fault_gate_clock [[sta::sta_to_db_inst [get_cells $fault_gate]] findITerm CLK]
$fault_gate_clock disconnect
$fault_gate_clock connect $fault_net

# SINKS BEHIND THE GATE
# Listed for scripts/clock_report.sh, through buffers, inverters and further gates
set fault_outputs [get_pins $fault_gate/GCLK]
set fault_sinks 0
while {[llength $fault_outputs]} {
  set fault_outputs [lassign $fault_outputs fault_output]
  foreach fault_load [get_pins -of_objects [get_nets -of_objects $fault_output] -filter "direction == input"] {
    set fault_cell [$fault_load instance]
    set fault_type [get_lib_cells -of_objects $fault_cell]
    if {[get_property $fault_type is_buffer] || [get_property $fault_type is_inverter]
        || [string match ICG* [get_property $fault_cell ref_name]]} {
      lappend fault_outputs {*}[get_pins -of_objects $fault_cell -filter "direction == output"]
      continue
    }
    puts "PLANTED $fault_gate [get_full_name $fault_cell]"
    incr fault_sinks
  }
}
if {$fault_sinks == 0} {
  error "clock faults: no sink is clocked through $fault_gate"
}
