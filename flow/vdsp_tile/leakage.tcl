# Port budgets count from the registers' mean arrival behind the tree
set ::clock_tree_built 1
source flow/vdsp_tile/setup.tcl
source flow/common/reports.tcl
source flow/common/leakage.tcl
set_propagated_clock [all_clocks]

# FROZEN LAYOUT
# The routed tile's own extraction times the swaps. A flavour swap keeps
# each cell's outline and pins, so no wire moves and the extraction stays
# valid.
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
set mix $::env(REPORTS_DIR)/leakage_vt_mix.txt
file delete $mix
write_vt_mix $mix before
report_power -scene [lindex $corners 0] > $::env(REPORTS_DIR)/leakage_power_before.rpt

# SPARE FLAVOURS
# Set by the slack of the frozen layout around each group; the swaps below
# leave the spare cells alone. A change of three gate levels through x1
# spares costs some 150 to 250 ps at SS with its wires, so a group stays in
# LVT unless the registers near it have more than 200 ps.
set_spare_flavours 15.0 200.0 [lindex $corners 0] $::env(REPORTS_DIR)/spare_flavours.txt

# SWAP BY SLACK
# Setup keeps the grade's floor at SS (13 ps in the standard grade, 15 in
# the fast one) and hold the layout stages' margin at FF.
# In the fast grade rst_n has its own split (DR-20), and the top's side of
# it ran late enough in flat timing that the recovered pair fell to +4.9 ps
# (revision B's first layout), so the cells behind rst_n keep their flavour.
set kept {}
if {$grade eq "fast"} {
  foreach cell [get_fanout -from [get_ports rst_n] -only_cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
      lappend kept [get_full_name $cell]
    }
  }
  puts "Leakage recovery: [llength $kept] cells behind rst_n kept"
}
recover_leakage $tile_setup_floor $hold_margin [lindex $corners 0] [lindex $corners end] 256 $kept
check_slvt_share
write_vt_mix $mix after
report_power -scene [lindex $corners 0] > $::env(REPORTS_DIR)/leakage_power_after.rpt

set final [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $final.def
write_verilog $final.v

# REPORTS
read_extracted_parasitics $final.spef
write_stage_reports leakage $::env(REPORTS_DIR)
