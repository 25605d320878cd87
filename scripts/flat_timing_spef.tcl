# Placement-estimated parasitics of one level, in SPEF, for trying the flat timing before routing.
set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(SPEF_LEFS)] ? $::env(SPEF_LEFS) : {}}] {
  read_lef $lef
}
foreach vt {LVT RVT SLVT} {
  foreach lib [list \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform_dir/lib/NLDM/$lib
  }
}
foreach lib [expr {[info exists ::env(SPEF_LIBS)] ? $::env(SPEF_LIBS) : {}}] {
  read_liberty $lib
}
read_def $::env(SPEF_DEF)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
if {![file exists $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
  puts "no parasitics written to $::env(SPEF_OUT)"
  exit 1
}
puts "wrote $::env(SPEF_OUT)"
