# Port budgets count from the registers' mean arrival behind the tree
set ::clock_tree_built 1
source flow/vdsp_tile/setup.tcl
set_propagated_clock [all_clocks]

# VIEWS
# One corner a session: with several loaded, a fast view takes the slow
# clock-to-output. The view is timed on the routed tile's extraction, with
# port budgets from the registers' mean arrival, and without driving cells,
# which would count into every arc.
set corner [lindex $corners 0]
set suffix [dict get {slow ss typical tt fast ff} $corner]
set views $::env(VIEWS_DIR)
read_extracted_parasitics $views/vdsp_tile_$suffix.spef
# Functional mode holds scan_en at 0, which would leave its pin without
# setup and hold. It is free while the model is written, so that the
# level above times it in shift mode; functional mode there holds it
# at 0 again.
unset_case_analysis [get_ports scan_en]
write_timing_model -scene $corner -library_name vdsp_tile_$suffix -cell_name vdsp_tile $views/vdsp_tile_$suffix.lib
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay min_max -format end -group_path_count 1 > $views/vdsp_tile_$suffix.rpt

# The abstract, netlist and constraints are the same in every corner's
# session, and come from the slow one.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/vdsp_tile.lef
  write_verilog $views/vdsp_tile.v
  write_sdc $views/vdsp_tile.sdc
}
