# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set flow_dir $::env(FLOW)
set design rxe

# LVT comes first, so synthesis maps flops and the tree builder picks clock buffers from it
set vt_flavors {L R SL}
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs {}
foreach master $sram_masters {
  lappend macro_lefs $lef_dir/$master.lef
}

# Kit corners: SS for setup, FF for hold, TT for views only
proc liberty_files {corner} {
  global lib_dir vt_flavors sram_masters
  set files {}
  foreach flavor $vt_flavors {
    foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
      lappend files $lib_dir/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_${date}.lib$suffix
    }
  }
  # The SRAMs have a typical view only, which the SDC derates
  foreach master $sram_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

# SYNTHESIS AND PLACEMENT SETTINGS
set dont_use_cells $::env(DONT_USE_CELLS)
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
set place_density 0.60

# FLOORPLAN SETTINGS
# Regions in um from the south-west corner of the die
set target_utilization 0.50
set core_margin 2.16
set macro_halo 1.08
set west_band 28.0
set bay_east 190.0
set output_band 16.0
set channel 12.0

# ROUTING SETTINGS
set min_routing_layer M1
set min_global_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set supply_pin_layer M7

# SESSION
proc read_libraries {} {
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach file [liberty_files $kit_corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_sdc constraints/rxe_func.sdc
  set_parasitics_model
}

# Platform layer values, then the clock wire model on M5 rather than the platform's 51 ohm/um
proc set_parasitics_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The divider flops and the nets from each to its clock mux, walked back from the mux input
proc divided_clock_sources {} {
  set flops {}
  set nets {}
  foreach mux {u_clocks/u_mux_div2/u_mux u_clocks/u_mux_div4/u_mux} {
    set net [[[sta::sta_to_db_inst [get_cells $mux]] findITerm A1] getNet]
    while {1} {
      lappend nets $net
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "no divider flop behind $mux"
      }
      if {[string match DFF* [[$driver getMaster] getName]]} {
        lappend flops $driver
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [list $flops $nets]
}

proc stage_report {name} {
  global flow_dir
  file mkdir $flow_dir/reports
  return $flow_dir/reports/$name
}

suppress_message STA 1212
suppress_message STA 1140
set_thread_count $::env(THREADS)
