yosys -import

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_dir $::env(FLOW)
set period_ps $::env(CORE_PERIOD_PS)

# LIBRARIES
# Every flavor is read as black boxes, because the RTL instantiates RVT cells in its wrappers.
# Mapping uses LVT at the slow corner.
set map_libs {}
foreach flavor {L R SL} {
  foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
    set file $lib_dir/asap7sc7p5t_${family}_${flavor}VT_SS_nldm_${date}.lib$suffix
    read_liberty -lib -overwrite -setattr liberty_cell $file
    if {$flavor eq "L"} {
      lappend map_libs $file
    }
  }
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty -lib -overwrite -setattr liberty_cell $lib_dir/$master.lib
}

set liberty_args {}
foreach file $map_libs {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
# The SRAM names are black boxes here, so the kit's Liberty defines them and no model is synthesized.
set top $::env(TOP)
set slang_args [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS -G PARSE_SLICES=$::env(PARSE_SLICES)]
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Leaf names keep the RTL path with a slash, so the constraints and the floorplan find
# instances such as u_clocks/u_mux_div2/u_mux.
scratchpad -set flatten.separator /

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge
yosys rename -wire
opt -purge

# REGISTERS
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# COMBINATIONAL MAPPING
set constraint_file $flow_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -D $period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# TIES
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS
file mkdir $flow_dir/reports
tee -o $flow_dir/reports/synth_check.txt check
tee -o $flow_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec -noattr $flow_dir/1_synth.v
