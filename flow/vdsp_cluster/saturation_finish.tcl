set ::clock_tree_built 1
source flow/vdsp_cluster/setup.tcl
source flow/common/reports.tcl
set_propagated_clock [all_clocks]

# CHECKS OF THE ROUTED CHANGE
check_placement
set final [file rootname $::env(STAGE_INPUT)]
write_verilog $final.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef

# REPORTS
write_stage_reports saturation $::env(REPORTS_DIR)
