source flow/vdsp_cluster/setup.tcl
source flow/common/reports.tcl

set block [ord::get_db_block]

# PLAN
# From the west the columns are c0 (MY), the west spine, c1 (R0), a plain
# channel, c2 (MY), the east spine and c3 (R0), so that the pins of every
# tile face a spine. Four rows of tiles stand on the south band. The die
# follows from the tile's abstract: four tiles, two spines and the channel
# across, the band, four tiles and three channels up, and a margin round
# the core.
set site_width 0.054
set row_height 0.27
set spine_width 16.2
set channel_width 8.1
set band_height 70.2
set core_margin 2.16

set tile [[ord::get_db] findMaster $tile_master]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]

proc on_grid {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

set column_x [list $core_margin]
foreach gap [list $spine_width $channel_width $spine_width] {
  set left [lindex $column_x end]
  lappend column_x [on_grid [expr {$left + $tile_width + $gap}] $site_width]
}
# A tile row starts on a common step of the M4 and M6 tracks, so that the
# tile's pins fall on the top's tracks where it stands.
set track_step 0.192
set row_y {}
for {set row 0} {$row < 4} {incr row} {
  set bottom [expr {$core_margin + $band_height + $row * ($tile_height + $channel_width)}]
  lappend row_y [on_grid $bottom $track_step]
}
set core_right [on_grid [expr {[lindex $column_x end] + $tile_width}] $site_width]
set core_top [on_grid [expr {[lindex $row_y end] + $tile_height + $track_step}] $row_height]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "die $die_width x $die_height um, tile $tile_width x $tile_height um"

# TILES
# Rows from the south, columns c0 to c3. Each spine reads its tiles in the
# result order, so the west spine holds 0, 3, 5, 6, 8, 11, 13 and 14.
set tile_grid {
  {0 3 1 2}
  {5 6 4 7}
  {8 11 9 10}
  {13 14 12 15}
}
set column_orient {MY R0 MY R0}
set tile_place {}
set row 0
foreach numbers $tile_grid {
  set column 0
  foreach number $numbers {
    dict set tile_place $number [list $row $column]
    incr column
  }
  incr row
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set name [$inst getName]
  if {![regexp {u_tile_(\d+)$} $name -> number]} {
    error "tile instance $name has no number"
  }
  lassign [dict get $tile_place $number] row column
  place_macro -macro_name $name \
    -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation [lindex $column_orient $column]
}

# SRAM ROW
# The pairs ch0, ch1, smp0 and smp1 stand from the west, centred under the
# plain channel where the read data register sits. In each pair _a is
# mirrored and _b is not, so that their pin edges face across a logic column
# with room for the address logic and the hold buffers of every input.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set logic_column 10.8
set pair_gap 2.16
set pair_width [expr {2 * $sram_width + $logic_column}]
set row_width [expr {4 * $pair_width + 3 * $pair_gap}]
set sram_left [on_grid [expr {($die_width - $row_width) / 2}] $site_width]
set sram_bottom [on_grid [expr {$core_margin + ($band_height - $sram_height) / 2}] $row_height]

set pair_order {ch0 ch1 smp0 smp1}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {u_sram_([a-z]+[0-9])_([ab])\M} $name -> pair half]} {
    error "SRAM instance $name has no pair"
  }
  set x [expr {$sram_left + [lsearch $pair_order $pair] * ($pair_width + $pair_gap)}]
  set orient MY
  if {$half eq "b"} {
    set x [expr {$x + $sram_width + $logic_column}]
    set orient R0
  }
  place_macro -macro_name $name -location [list $x $sram_bottom] -orientation $orient
}

# Placement puts each macro's pins on the tracks, which may move it a little.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is not placed inside the core"
  }
}

# TAPS
# The plain channels between tiles are kept for wires and get no rows: the
# halo above and below a macro spans half a channel, and the row pieces left
# between the tiles of c1 and c2 are narrower than the least row kept. A
# spine keeps 14 um of row between the tiles' side halos, a logic column
# between SRAMs 8.6 um.
set macro_halo 1.08
set macro_halo_y [expr {$channel_width / 2 + $row_height}]
set least_row 8.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_y -row_min_width $least_row

# POWER GRID
source flow/vdsp_cluster/pdn.tcl

# PINS
# The stream pins run along the south edge in the stated order from the west
# end, input stream first, on M5 at an even pitch.
set stream_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend stream_pins "s_axis_tdata\[$bit\]"
}
lappend stream_pins s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast
for {set bit 0} {$bit < 128} {incr bit} {
  lappend stream_pins "m_axis_tdata\[$bit\]"
}
lappend stream_pins m_axis_tvalid m_axis_tready m_axis_tlast

set pin_margin 8.0
set pin_pitch [expr {($die_width - 2 * $pin_margin) / ([llength $stream_pins] - 1)}]
set x $pin_margin
foreach pin $stream_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

# Clock, reset and scan pins lie on the west edge within the south band, on
# M4 at an even pitch: the scan pairs of chains 0 to 7 from the south, then
# rst_n, clk and scan_en, then the pairs of chains 8 to 15.
set west_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 8} {
    lappend west_pins rst_n clk scan_en
  }
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_bottom [expr {$core_margin + 2.0}]
set west_pitch [expr {($band_height - 4.0) / ([llength $west_pins] - 1)}]
set y $west_bottom
foreach pin $west_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

# REPORTS
set reports $::env(REPORTS_DIR)
report_design_area
write_stage_reports floorplan $reports
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
