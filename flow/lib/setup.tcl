set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# CORNERS
# SS is the corner of every setup repair. FF joins for hold once the clock tree is built.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set lib_dir $platform_dir/lib/NLDM
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach lib [list \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty {*}$corner_option $lib_dir/$lib
    }
  }
  foreach lib $macro_libs {
    read_liberty {*}$corner_option $lib
  }
}

# CELL CHOICE
# Repair follows the synthesis bar on the smallest drives. Scan flops stay free for the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}

# HOOKS
# Options that belong to one place and route tool come from its own folder of hooks, if the flow
# names one. Each hook runs at the top level and may add to the stage's option lists.
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}
