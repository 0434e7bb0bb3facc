set ::clock_tree_built 1
source flow/vdsp_cluster/setup.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/common/arrivals.tcl
source flow/common/leakage.tcl
set_propagated_clock [all_clocks]

# FROZEN LAYOUT
# OpenROAD's extraction of the routed top times the swaps, with the
# recovered tile's views: the router's own read the spine's long nets
# light, and a recovery timed on it missed setup in sign-off. A flavour
# swap keeps each cell's outline and pins, so no wire moves and the
# extraction stays valid.
read_spef $::env(STAGE_SPEF)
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
# Setup keeps the top's floor at SS for the paths into the tiles, which
# flat timing judges again. Hold at FF may not fall below what the frozen
# top has, since the SRAMs' typical-only view leaves sign-off's hold some
# picoseconds under this one.
# The cells between the ports and their registers keep their flavour. Flat
# timing counts the port budgets from another register than this session
# does, and on the fast top a swap that this session passed left
# s_axis_tready 36.6 ps short there (revision B's first layout).
set kept {}
foreach cell [concat [get_fanin -to [all_outputs] -only_cells] \
    [get_fanout -from [lsearch -all -inline -not [all_inputs] [get_ports clk]] -only_cells]] {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
    lappend kept [get_full_name $cell]
  }
}
puts "Leakage recovery: [llength $kept] cells between the ports and their registers kept"
recover_leakage $cluster_setup_floor 1000.0 [lindex $corners 0] [lindex $corners end] 256 $kept
write_vt_mix $mix after
report_power -scene [lindex $corners 0] > $::env(REPORTS_DIR)/leakage_power_after.rpt

set final [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $final.def
write_verilog $final.v

# REPORTS
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
write_clock_arrivals leakage $::env(REPORTS_DIR) {slow fast} $sram_master
write_stage_reports leakage $::env(REPORTS_DIR)
