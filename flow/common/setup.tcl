set level $::env(LEVEL)
set build $::env(BUILD_DIR)/$level
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build
source flow/$level/settings.tcl

# PDK VIEWS
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach vt $threshold_flavors {
  set suffix [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $suffix $corner_tag]
  }
}

# Only typical views of the SRAMs exist, so every corner times them with the one model.
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# HARDENED BLOCKS
foreach block $block_masters {
  read_lef $::env(BUILD_DIR)/$block/$block.lef
  read_liberty $::env(BUILD_DIR)/$block/${block}_$corner.lib
}

set_thread_count $::env(NUM_THREADS)

# CHECKPOINTS
proc open_checkpoint {stage} {
  read_db $::build/$stage.odb
  read_sdc $::build/synth.sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc save_checkpoint {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  write_verilog $::build/$stage.v
}
