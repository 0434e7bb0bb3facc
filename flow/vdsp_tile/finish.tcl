# Port budgets count from the registers' mean arrival behind the tree
set ::clock_tree_built 1
source flow/vdsp_tile/setup.tcl
source flow/common/reports.tcl
set_propagated_clock [all_clocks]

# FILL
# Plain fillers of each flavour close every gap in the rows, next to cells
# of their own implant. No decap: added after routing it can break spacing
# to the wires, and the drop judged here is static.
filler_placement [concat {*}[lmap vt $vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement
check_slvt_share

# The extraction drops the router's patches: the database is written first.
set final [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $final.def

# REPORTS
read_extracted_parasitics $final.spef
report_design_area
write_stage_reports final $::env(REPORTS_DIR)
report_clock_skew > $::env(REPORTS_DIR)/final_clock_skew.rpt
report_power -scene [lindex $corners 0] > $::env(REPORTS_DIR)/final_power.rpt

# Hold of scan_en, free in shift mode, at the fast corner
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -from [get_ports scan_en] -scenes [lindex $corners end] -group_path_count 5 \
  > $::env(REPORTS_DIR)/final_scan_en_hold.rpt
set_case_analysis 0 [get_ports scan_en]

# IR DROP
# The top's M7 straps land on the M6 supply pins every 10.8 um for each
# net, VDD and VSS 5.4 um apart. Their phase depends on the tile's column;
# these sources take VDD from 5.4 um and VSS from 10.8 um off the west edge.
set corner [lindex $corners 0]
set supply [dict get {slow 0.63 typical 0.70 fast 0.77} $corner]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $unit}]
set feeds {}
foreach {net first} {VDD 5.4 VSS 10.8} {
  set columns {}
  for {set x $first} {$x < $die_width - 1.0} {set x [expr {$x + 10.8}]} {
    lappend columns $x
  }
  lappend feeds $net $columns
}
foreach {net columns} $feeds {
  set sources $::env(REPORTS_DIR)/final_${net}_sources.txt
  set file [open $sources w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $unit}]
      foreach x $columns {
        puts $file [format "%.3f, %.3f, 0.288, %.2f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
      }
    }
  }
  close $file
  analyze_power_grid -net $net -corner $corner -vsrc $sources \
    -voltage_file $::env(REPORTS_DIR)/final_${net}_voltage.csv
}
