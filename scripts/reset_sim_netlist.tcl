yosys -import

# KIT CELLS AND MEMORIES
# The wrappers' kit cells and the SRAM macros stay as instances, so that the
# simulation uses the kit's own cell models and the SRAM models in sim/.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [list \
    $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz] {
  read_liberty -lib -overwrite $file
}
set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
foreach master $macros {
  read_liberty -lib -overwrite $lib_dir/$master.lib
}

# ELABORATION
set slang_args [list --top rxe --ignore-assertions -G PARSE_SLICES=$::env(PARSE_SLICES)]
foreach master $macros {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}[lsort [glob $::env(RESET_SIM_RTL)/*.sv]]

# Every flop must start unknown, as a flop does at power-up.
setattr -unset init
hierarchy -check -top rxe

# GENERIC GATES
# Case statements become AND/OR trees, and every synchronous reset or enable
# becomes a mux in front of a plain flop, so an unknown select gives an
# unknown result instead of taking a branch. setundef, opt -undriven and
# opt_dff are left out, because they give x a value and can hide an unknown.
yosys proc
flatten
memory -nomap
memory_map
opt_clean
select -assert-none t:\$dlatch t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre t:\$sr
dffunmap
techmap

# read_slang fills a mux input that its own select never chooses with x. With
# an unknown select that x would make the result unknown even where both real
# inputs agree, so those inputs are dropped, as synthesis drops them.
opt_expr -mux_undef
opt_clean
select -assert-none t:* t:\$_AND_ t:\$_OR_ t:\$_XOR_ t:\$_NOT_ t:\$_MUX_ t:\$_DFF_P_ \
  t:*_ASAP7_75t_R t:fakeram* %u %u %u %u %u %u %u %d
check -assert

# Each flop becomes an instance of a small flop module. Icarus did not finish
# compiling the same flops as processes in one flat scope within 15 minutes.
chtype -map \$_DFF_P_ reset_sim_flop

tee -o $::env(RESET_SIM_OUT)/netlist_stat.txt stat
write_verilog -noattr $::env(RESET_SIM_OUT)/rxe_gates.v
