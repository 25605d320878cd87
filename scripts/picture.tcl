set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The supply grid covers the whole die at these scales, so the supply nets, fill, taps and the
# macros' keep-outs are hidden. Of the other nets, those of the types in PICTURE_NETS are drawn.
set view {}
foreach {control visible} {
  Nets/* false
  Instances/Physical/* false
  Misc/Instances/Blockages false
  Blockages/Placement false
  {Misc/Scale bar} true
} {
  lappend view -display_option [list $control $visible]
}
set net_types [expr {[info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : {Signal Clock}}]
foreach type $net_types {
  lappend view -display_option [list Nets/$type true]
}

# HIGHLIGHTS
# Nets named in PICTURE_HIGHLIGHT, such as the clock trunk, are drawn in the first highlight colour.
# Highlights are drawn only when the tool runs with its GUI.
foreach pattern [expr {[info exists ::env(PICTURE_HIGHLIGHT)] ? $::env(PICTURE_HIGHLIGHT) : {}}] {
  select -type Net -name $pattern -highlight 0
}

# IMAGES
# The pin markers stand outside the die, so the image takes a margin around it.
set die [[ord::get_db_block] getDieArea]
set margin 4.0
set area [list \
  [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$view [file normalize $::env(PICTURE_PNG)]
if {[info exists ::env(PICTURE_SMALL_PNG)]} {
  save_image -area $area -width $::env(PICTURE_SMALL_WIDTH) {*}$view [file normalize $::env(PICTURE_SMALL_PNG)]
}
exit
