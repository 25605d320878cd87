source flow/jsa/setup.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/checks.tcl

read_verilog $build_dir/synth.v
link_design $design
read_constraints $sdc_file
source $platform_dir/setRC.tcl

# OUTLINE
# West strip, a channel, the 4 x 4 tiles with their channels, a channel and the east strip.
set db [ord::get_db]
set block [ord::get_db_block]
set tile_master [$db findMaster jsa_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
proc snap {value grid} { expr {round($value / $grid) * $grid} }

set site_width 0.054
set row_height 0.27
set array_width [expr {4 * $tile_width + 3 * $channel}]
set array_height [expr {4 * $tile_height + 3 * $channel}]
set core_width [snap [expr {$west_strip + $channel + $array_width + $channel + $east_strip - 2 * $core_margin}] $site_width]
set core_height [snap [expr {$south_margin + $array_height + $north_margin - 2 * $core_margin}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: tile %.2f x %.2f um, die %.2f x %.2f um" $tile_width $tile_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TILE ARRAY
# Row 0 at the south, column 0 at the west, all in R0: operands enter every tile from the channel
# to its west and results leave to the east. Corners sit on the grids of sites and M5 tracks
# (0.432 um) and of rows and M4 tracks (2.16 um), and the pitches are rounded down to them, so
# no channel grows past its width.
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
set tile_x0 [snap [expr {$west_strip + $channel}] 0.432]
set tile_y0 [snap $south_margin 2.16]
set pitch_x [snap_down [expr {$tile_width + $channel}] 0.432]
set pitch_y [snap_down [expr {$tile_height + $channel}] 2.16]
set placed_tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jsa_tile"} continue
  if {![regexp {u_tile_r(\d)_c(\d)$} [$inst getName] -> row column]} {
    error "tile [$inst getName] has no row and column in its name"
  }
  set x [expr {$tile_x0 + $column * $pitch_x}]
  set y [expr {$tile_y0 + $row * $pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  incr placed_tiles
}
if {$placed_tiles != 16} {
  error "$placed_tiles tiles found, 16 expected"
}

# SRAMS
# Two columns along the west edge, mirrored so that the pins (M4, on one edge) face east into the
# control logic. The value SRAMs stand in the west column and the weight and height SRAMs in the
# east one, with a gap at mid-height in both for the stream in.
proc sram {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "SRAM $name not found" }
  return $inst
}
proc place_sram {name x y} {
  place_macro -macro_name $name -location [list [snap $x 0.432] [snap $y 2.16]] -orientation MY
}
set wide [$db findMaster fakeram_256x128]
set narrow [$db findMaster fakeram7_256x32]
set wide_width [ord::dbu_to_microns [$wide getWidth]]
set wide_height [ord::dbu_to_microns [$wide getHeight]]
set narrow_width [ord::dbu_to_microns [$narrow getWidth]]
set narrow_height [ord::dbu_to_microns [$narrow getHeight]]

set middle [expr {$die_height / 2.0}]
set below [expr {$middle - $stream_gap / 2.0}]
set above [expr {$middle + $stream_gap / 2.0}]

set west_x [expr {$core_margin + $sram_halo}]
set y [expr {$below - $wide_height}]
foreach name {u_values_sram_1.u_macro u_values_sram_0.u_macro} {
  place_sram [[sram $name] getName] $west_x $y
  set y [expr {$y - $sram_gap - $wide_height}]
}
set y $above
foreach name {u_values_sram_2.u_macro u_values_sram_3.u_macro} {
  place_sram [[sram $name] getName] $west_x $y
  set y [expr {$y + $wide_height + $sram_gap}]
}

# The east column is aligned on its pin edge, a pin channel east of the west column.
set east_edge [expr {$west_x + $wide_width + 8.0 + $wide_width}]
place_sram [[sram u_weights_sram.u_macro] getName] [expr {$east_edge - $wide_width}] [expr {$below - $wide_height}]
set y $above
foreach index {0 1 2 3} {
  place_sram [[sram u_heights_sram_$index.u_macro] getName] [expr {$east_edge - $narrow_width}] $y
  set y [expr {$y + $narrow_height + $sram_gap}]
}

# KEEP-OUTS
# A hard blockage around each macro keeps cells off its edges: room for the SRAM pins and their
# hold buffers, and a clear border along the tiles.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set halo [expr {[$master getName] eq "jsa_tile" ? $tile_halo : $sram_halo}]
  set grow [ord::microns_to_dbu $halo]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}

# SCAN FLOPS
# The first stage of every synchroniser stays a plain flop. The flops are swapped before the
# ports are buffered, so that their scan enables hang on the buffer of scan_en, not on its port net.
set swapped [swap_scan_flops $scan_enable {*u_first}]
puts "scan: $swapped flops swapped"

# PORT BUFFERS
# Every input is buffered before the first placement and its port net is kept as it is, because
# setup repair takes the buffers off stream inputs otherwise. One put back after routing stood
# 213 um from its pin, the strip being full by then.
buffer_ports -inputs
set stream_port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] { $iterm getInst }]
  if {![llength $loads] || [lsearch -not -glob [lmap inst $loads { [$inst getMaster] getName }] BUF*] >= 0} continue
  set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
  if {[string match s_axis_* [$bterm getName]]} {
    lappend stream_port_buffers {*}$loads
  }
}
puts "port buffers: [llength $stream_port_buffers] on the stream inputs"

# REGIONS
# The registers of the control logic are held to the west strip, those of the reduction tree and
# stream out to the east strip, and each column's operand retiming and reset registers to the
# channel west of its tiles. A gate joins a region when all its fenced neighbours, through nets of
# few pins, belong to it, so that logic stays with its registers and the gates between two
# regions stay free to sit between them. Regions never overlap, and a register joins the first
# region that claims it. Legalization keeps free cells out of every region, so the place stage
# lets them join the region in which they stand.
proc fence_region {name boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  }
  return [odb::dbGroup_create $region $name]
}

proc fence {name boxes pattern} {
  set block [ord::get_db_block]
  set group [fence_region $name $boxes]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $::fenced $inst]} continue
    if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      dict set ::fenced $inst $group
      incr members
    }
  }
  if {!$members} {
    error "region $name: no cell matches $pattern"
  }
  puts "region $name: $members registers in [llength $boxes] boxes"
}

# The rectangles that cover a box less the holes in it, in slabs between the holes' x edges.
proc box_less {box holes} {
  lassign $box x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $x0 && $x < $x1} { lappend edges $x }
    }
  }
  set edges [lsort -real -unique $edges]
  set pieces {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set free [list [list $y0 $y1]]
    foreach hole $holes {
      lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
      if {$hole_x0 >= $right || $hole_x1 <= $left} continue
      set remaining {}
      foreach span $free {
        lassign $span low high
        if {$hole_y1 <= $low || $hole_y0 >= $high} {
          lappend remaining $span
          continue
        }
        if {$hole_y0 > $low} { lappend remaining [list $low $hole_y0] }
        if {$hole_y1 < $high} { lappend remaining [list $hole_y1 $high] }
      }
      set free $remaining
    }
    foreach span $free {
      lappend pieces [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $pieces
}

proc gather_gates {passes} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set joined {}
    foreach inst [$block getInsts] {
      if {[dict exists $::fenced $inst]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $::fenced $neighbour]} { dict incr votes [dict get $::fenced $neighbour] }
        }
      }
      if {[dict size $votes] == 1} {
        dict set joined $inst [lindex [dict keys $votes] 0]
      }
    }
    dict for {inst group} $joined {
      $group addInst $inst
      dict set ::fenced $inst $group
    }
    puts "regions, pass $pass: [dict size $joined] gates joined"
  }
}
set fenced {}

set core_top [expr {$core_margin + $core_height}]
set array_east [expr {$tile_x0 + 3 * $pitch_x + $tile_width}]
set array_top [expr {$tile_y0 + 3 * $pitch_y + $tile_height}]

# SRAM read data are held right at the pins. Each wrapper's hold register, its clock gate and read
# flag stand in a box just past the halo of the macro's pin edge: the pin channel for the outer
# column, the strip's west border for the inner one. Placed freely they were drawn towards the
# sequencer, up to 210 um from the pins.
set hold_boxes {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set west [expr {[ord::dbu_to_microns [$box xMax]] + $sram_halo}]
  set hold_box [list $west [ord::dbu_to_microns [$box yMin]] [expr {$west + $hold_width}] [ord::dbu_to_microns [$box yMax]]]
  set wrapper [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  fence hold_$wrapper [list $hold_box] "^$wrapper\\.(read_data|read_pending|u_hold_gate)"
  lappend hold_boxes $hold_box
}

# Operand bus tie-downs. A column register drives the same pin of the four tiles of its column,
# and the point halfway between that pin in rows 0 and 3 lies, for any pin height, in the band from
# the middle of tile row 1 to the middle of tile row 2. The column registers are held to that band
# and the launch register to the same band at the strip's east edge. Placed freely, a third of them
# sat in the channels between rows 0 and 1 or rows 2 and 3, up to 310 um from a tile pin.
set band_south [expr {$tile_y0 + $pitch_y + $tile_height / 2.0}]
set band_north [expr {$tile_y0 + 2 * $pitch_y + $tile_height / 2.0}]
set launch_box [list [expr {$west_strip - $launch_width}] $band_south $west_strip $band_north]
fence launch [list $launch_box] {^u_operand_bus\.(launch|u_launch_gate)}
for {set column 0} {$column < 4} {incr column} {
  set east [expr {$tile_x0 + $column * $pitch_x - $tile_halo}]
  set west [expr {$column == 0 ? $west_strip : $east - ($pitch_x - $tile_width) + 2 * $tile_halo}]
  fence channel_$column [list [list $west $band_south $east $band_north]] \
    "^u_(operand_bus\\.g_column\\\[$column\\\]|reset_ctrl\\.tile_reset_n\\\[$column\\\])"
}

# The stream inputs' buffers stand at the west edge in the gap between the SRAMs, beside their pins.
set stream_port_box [list $core_margin [expr {$below + $sram_halo}] \
  [expr {$core_margin + $port_buffer_width}] [expr {$above - $sram_halo}]]
set stream_ports [fence_region stream_ports [list $stream_port_box]]
foreach inst $stream_port_buffers {
  $stream_ports addInst $inst
  dict set fenced $inst $stream_ports
}

# The register port, the core half of the register crossing and the synchronisers of both
# configuration resets stand in the south margin under the west strip, beside the reg_*, cfg_clk
# and cfg_rst_n pins and the input of chain 19. Placed with the rest of the strip, they sat at
# mid-height and chain 19 ran about 300 um.
set register_port_box [list $core_margin $core_margin $west_strip $south_margin]
fence register_port [list $register_port_box] \
  {^u_(reg_port\.|reg_core\.|reset_ctrl\.u_(cfg_reset|core_into_cfg|cfg_into_core)_)}

set holes [concat $hold_boxes [list $launch_box $stream_port_box $register_port_box]]
fence west_strip [box_less [list $core_margin $core_margin $west_strip $core_top] $holes] \
  {^u_(reset_ctrl\.(?!tile_reset_n|east_reset_n)|stream_in\.|weight_gen\.|sequencer\.|heights_sram_|values_sram_|weights_sram\.)}
fence east_strip [list [list [expr {$array_east + $channel / 2.0}] $core_margin [expr {$core_margin + $core_width}] $core_top]] \
  {^u_(reduce\.|stream_out\.|reset_ctrl\.east_reset_n)}
gather_gates 4

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# POWER GRID
# M1 and M2 rails, joined by M5 straps between the macros as in the tiles, M6 and M7 straps over
# the whole die and M8 and M9 as the mesh. The tiles' M5 pins join the M6 straps, and M5 straps
# over each SRAM join its M4 supply pins. The cut pitches keep the V6 and V8 arrays apart enough
# for the kit's spacing rules. The M6 straps stand every 2.7 um, so each of the tiles' M5 pins
# takes a via twice as often: with straps every 5.4 um the top's drop on VSS was 2.006%, worst on
# a tile's M5 pin midway between two M6 straps. Wider M6 straps lose their vias onto the tiles'
# pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# TOP_M6_PITCH sets another pitch for a comparison build in a folder of its own; the stage's
# content stamp does not see it.
set m6_pitch [expr {[info exists ::env(TOP_M6_PITCH)] ? $::env(TOP_M6_PITCH) : 2.7}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -voltage_domains CORE -macro -cells jsa_tile
add_pdn_connect -grid tiles -layers {M5 M6}

define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} -halo 2.0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

# PINS
# Stream in on the west edge in the gap between the SRAMs, stream out on the east edge, both at
# mid-height. Register port, clocks, resets and test controls on the south edge: cfg_clk and the
# register port under the west strip, clk under the middle vertical channel.
proc spread_pins {ports edge from to layer} {
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * ($to - $from) / $count}]
    if {$edge eq "south"} {
      place_south_pin $port $along $layer
    } else {
      place_edge_pin $port $edge $along $layer
    }
    incr index
  }
}
proc bus {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend ports "$name\[$bit\]" }
  return $ports
}

spread_pins [concat [bus s_axis_tdata 128] s_axis_tvalid s_axis_tlast s_axis_tready] west \
  [expr {$below + 1.0}] [expr {$above - 1.0}] $pin_layer_side
spread_pins [concat [bus m_axis_tdata 128] m_axis_tvalid m_axis_tlast m_axis_tready] east \
  [expr {$middle - 30.0}] [expr {$middle + 30.0}] $pin_layer_side

set middle_channel [expr {$tile_x0 + $pitch_x + $tile_width + ($pitch_x - $tile_width) / 2.0}]
place_south_pin clk $middle_channel $pin_layer_south
spread_pins {core_rst_n scan_en test_mode} south [expr {$west_strip + 1.0}] [expr {$tile_x0 - 1.0}] $pin_layer_south

# Scan inputs are in the west half of the south edge and scan outputs in the east half. The place
# stage stitches the core chains along one snake that starts at the west edge and ends at the
# south of the east strip, so the core chains' inputs sit at the west end of the edge and their
# outputs under the east strip, next to the chains' ends. The configuration chain's output
# crosses to the middle of the edge, which its 4 ns clock covers many times over.
spread_pins [concat {scan_in[16]} {scan_in[17]} {scan_in[18]} {scan_in[19]} cfg_clk cfg_rst_n reg_req reg_we \
  [bus reg_addr 16] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]] south \
  [expr {$core_margin + 2.0}] [expr {$west_strip - 2.0}] $pin_layer_south
spread_pins {scan_out[16] scan_out[17] scan_out[18]} south \
  [expr {$array_east + $channel / 2.0 + 2.0}] [expr {$die_width - $core_margin - 2.0}] $pin_layer_south
spread_pins {scan_out[19]} south [expr {$die_width / 2.0 + 2.0}] [expr {$die_width / 2.0 + 4.0}] $pin_layer_south

# Chains 0 to 15 run through the tile rows, in on the west and out on the east at each row.
for {set row 0} {$row < 4} {incr row} {
  set row_middle [expr {$tile_y0 + $row * $pitch_y + $tile_height / 2.0}]
  set ports_in [lrange [bus scan_in 20] [expr {4 * $row}] [expr {4 * $row + 3}]]
  set ports_out [lrange [bus scan_out 20] [expr {4 * $row}] [expr {4 * $row + 3}]]
  spread_pins $ports_in west [expr {$row_middle - 2.0}] [expr {$row_middle + 2.0}] M6
  spread_pins $ports_out east [expr {$row_middle - 2.0}] [expr {$row_middle + 2.0}] $pin_layer_side
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
