source /opt/signoff/sdc.tcl

# SCAN CLOCK
# In shift the three clock muxes select scan_clk, so one clock reaches every register
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

# MODE
# Shift holds test_mode and scan_en at 1, which bypasses the dividers and selects SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/rxe_common.sdc

# TESTER INTERFACE
# Every port other than the clocks and the resets is timed against scan_clk
set tester_in {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk scan_clk core_rst_n div2_rst_n div4_rst_n}} {
    lappend tester_in $port
  }
}
set_input_delay -max 2500.0 {*}[at_mean_arrival scan_clk] $tester_in
set_input_delay -min 0.0 {*}[at_mean_arrival scan_clk] $tester_in
set_output_delay -max 2500.0 {*}[at_mean_arrival scan_clk] [all_outputs]
set_output_delay -min 0.0 {*}[at_mean_arrival scan_clk] [all_outputs]
