set ::clock_tree_built 1
source flow/vdsp_cluster/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/arrivals.tcl
set_propagated_clock [all_clocks]

# FILL
# Every row is filled ahead of detailed routing, since decap cells put
# among finished wires can break their spacing.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
# Wires start on M2, as on the global routes.
set top_layer [lindex [split $signal_layers -] end]
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_layer -verbose 1

# The extraction drops the router's patches: the database is written first.
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
read_spef [file rootname $::env(STAGE_OUTPUT)].spef

# REPORTS
write_clock_arrivals route $::env(REPORTS_DIR) {slow fast} $sram_master
write_stage_reports route $::env(REPORTS_DIR)
