# Port budgets count from the registers' mean arrival behind the tree
set ::clock_tree_built 1
source flow/vdsp_tile/setup.tcl
source flow/common/reports.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# M1 carries the ways into the cells' pins alone: the deck's V0.M1.AUX.3
# flags router wires on M1 that merge with a pin around its V0.
set routing_adjustment 0.25
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment M1 1.0
global_route -congestion_report_file $::env(REPORTS_DIR)/grt_congestion.rpt -verbose

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one, on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup

repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/grt_congestion_repaired.rpt
check_placement
global_connect
check_slvt_share

# REPORTS
estimate_parasitics -global_routing
report_design_area
write_stage_reports grt $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
