# ASAP7 kit files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(FLOW_LIB_DIR)

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# List cell flavours, LVT first
# The flops, ties and clock buffers are taken from the first flavour.
set flavours {L R SL}
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# List Liberty files at one corner
# The compressed kit files are read from unpacked copies under build/.
proc kit_libs {corner} {
  set libs {}
  foreach flavour $::flavours {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] name date
      set file asap7sc7p5t_${name}_${flavour}VT_${corner}_nldm_${date}.lib
      if {[file exists $::platform_dir/lib/NLDM/$file]} {
        lappend libs $::platform_dir/lib/NLDM/$file
      } else {
        lappend libs $::lib_dir/$file
      }
    }
  }
  return $libs
}

# Bar cells from mapping and repair
# Fractional drives are barred, as in the platform, to ease congestion.
# DFFHQx4 is barred so that every flop maps to DFFHQN, which has an SDFH twin
# for the scan swap. Synthesis gets no scan flops or clock gates, but repair
# may still size the scan flops.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*}
set synth_dont_use_cells [concat $dont_use_cells SDF*]
