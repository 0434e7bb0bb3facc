source flow/vdsp_cluster/setup.tcl
source flow/common/reports.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc macro_boxes {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

proc bound {boxes edge reduce} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[tcl::mathfunc::$reduce {*}[lmap box $boxes { $box $edge }]] / double($unit)}
}

# LANDMARKS
# The spines lie between the tile columns c0 and c1, and c2 and c3; the
# band under the lowest tile row holds the SRAM row.
set tiles [macro_boxes $tile_master]
set srams [macro_boxes $sram_master]
set tile_left [lsort -unique -integer [lmap box $tiles { $box xMin }]]
set tile_right [lsort -unique -integer [lmap box $tiles { $box xMax }]]
set tile_bottom [lsort -unique -integer [lmap box $tiles { $box yMin }]]
set tile_top [lsort -unique -integer [lmap box $tiles { $box yMax }]]
if {[llength $tile_left] != 4 || [llength $tile_bottom] != 4} {
  error "tiles stand in [llength $tile_left] columns and [llength $tile_bottom] rows, not four and four"
}
set west_spine [expr {([lindex $tile_right 0] + [lindex $tile_left 1]) / 2.0 / $unit}]
set east_spine [expr {([lindex $tile_right 2] + [lindex $tile_left 3]) / 2.0 / $unit}]
set row_middle [lmap bottom $tile_bottom top $tile_top { expr {($bottom + $top) / 2.0 / $unit} }]
set band_top [expr {[lindex $tile_bottom 0] / double($unit)}]
set sram_left [bound $srams xMin min]
set sram_right [bound $srams xMax max]
set sram_bottom [bound $srams yMin min]
set sram_top [bound $srams yMax max]
set over_srams [expr {($sram_top + $band_top) / 2}]
set sram_middle [expr {($sram_bottom + $sram_top) / 2}]
set die_middle [expr {[[$block getDieArea] xCenter] / double($unit)}]

# SPARE GROUPS
# Ten groups stand where the output data registers settle: two over the
# east end of the SRAM row by the east spine, two east of the SRAM row, and
# six up the east spine beside the first tile row, 16 um apart. Each 16-bit
# part of m_axis_tdata then has a whole group within 15 um for its change,
# with two to spare. The others are spread along both spines and the band.
set places [list \
  output_0 [expr {$east_spine - 16}] $over_srams \
  output_1 [expr {$east_spine + 2}] $over_srams \
  output_2 [expr {$sram_right + 10}] [expr {$sram_middle + 8}] \
  output_3 [expr {$sram_right + 24}] [expr {$sram_middle + 18}] \
  output_4 $east_spine [expr {$band_top + 8}] \
  output_5 $east_spine [expr {$band_top + 24}] \
  output_6 $east_spine [expr {$band_top + 40}] \
  output_7 $east_spine [expr {$band_top + 56}] \
  output_8 $east_spine [expr {$band_top + 72}] \
  output_9 $east_spine [expr {$band_top + 88}] \
  west_1 $west_spine [lindex $row_middle 1] \
  west_3 $west_spine [lindex $row_middle 3] \
  east_2 $east_spine [lindex $row_middle 2] \
  east_3 $east_spine [lindex $row_middle 3] \
  band_west [expr {$sram_left - 30}] $sram_middle \
  band_middle $die_middle $over_srams]

set spans [fixed_spans_by_row $block]
set groups {}
foreach {place x y} $places {
  lappend groups spare_$place [insert_spare_group spare_$place $x $y $primary_vt spans]
}
global_connect

# REPORTS
write_spare_report $::env(REPORTS_DIR)/spares.txt $groups
report_design_area
write_stage_reports spares $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
