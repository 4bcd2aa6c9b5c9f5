set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_$::env(KIT_CORNER)_nldm_2*] {
  read_liberty $file
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$master.lib
}
