# Two div4_clk sinks and one div4_clk clock gate moved from their leaves to the root of the div4
# tree, applied to the loaded database before scripts/clock_report.tcl reads its constraints. Each
# line below names a miss that the report must then show, and the moved instance that it names.
# reports: div4_clk skew | u_staging/accepted$
# reports: core_clk -> div4_clk skew | dma_valid$
# reports: div4_clk -> core_clk skew | u_staging/accepted$
# reports: core_clk -> div4_clk gates skew | u_staging/u_address_gate/u_icg
set fault_root [[[sta::sta_to_db_inst [get_cells u_clocks/u_mux_div4/u_mux]] findITerm Y] getNet]

# The output register of dma_valid, which takes its data from core_clk registers, and the
# register that tells the core domain a line was accepted
set fault_moved 0
foreach fault_inst [[ord::get_db_block] getInsts] {
  set fault_name [string map {\\/ /} [$fault_inst getName]]
  if {![string match {dma_valid$*} $fault_name] && ![string match {u_staging/accepted$*} $fault_name]} continue
  set fault_clock [$fault_inst findITerm CLK]
  $fault_clock disconnect
  $fault_clock connect $fault_root
  incr fault_moved
}
if {$fault_moved != 2} {
  error "clock faults: moved $fault_moved sinks, expected 2"
}

# The gate of the DMA address register, whose enable comes from core_clk registers
set fault_gate [[sta::sta_to_db_inst [get_cells u_staging/u_address_gate/u_icg]] findITerm CLK]
$fault_gate disconnect
$fault_gate connect $fault_root
