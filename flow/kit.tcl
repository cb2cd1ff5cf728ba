set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_dir build/kit

# CELL LIBRARIES
# Liberty files are read from unpacked run-time copies under build/kit.
set flavour_tags [dict create LVT L RVT R SLVT SL]

proc kit_libs {flavours corner} {
  set libs {}
  foreach flavour $flavours {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend libs $::kit_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib
    }
  }
  return $libs
}

# The first flavour named gives the flip-flops, ties and clock buffers.
set primary_flavour [lindex $cell_flavours 0]
set primary_tag [dict get $flavour_tags $primary_flavour]
set sequential_lib $kit_dir/asap7sc7p5t_SEQ_${primary_flavour}_SS_nldm_220123.lib

# SRAM MACROS
# fakeram Liberty is typical only, and serves every corner.
set macro_libs {}
set macro_lefs {}
foreach macro $sram_macros {
  lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

# LEF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $cell_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $flavour_tags $flavour]_1x_220121a.lef
}

# CELLS KEPT OUT
# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped for SDFH later.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}
