source flow/vdsp_tile/setup.tcl
source flow/common/reports.tcl

# SPARE GROUPS
# A 4 x 4 grid of groups over the core, about 1.5% of the tile's cells, in
# the primary flavour. The leakage recovery later sets each group's flavour
# by the slack around it.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns 4
set rows 4
set spans [fixed_spans_by_row $block]
set groups {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $columns) / $unit}]
    set y [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $rows) / $unit}]
    set name [format spare_r%dc%d $row $column]
    lappend groups $name [insert_spare_group $name $x $y $primary_vt spans]
  }
}
global_connect

# REPORTS
write_spare_report $::env(REPORTS_DIR)/spares.txt $groups
report_design_area
write_stage_reports spares $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
