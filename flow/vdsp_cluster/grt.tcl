set ::clock_tree_built 1
source flow/vdsp_cluster/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/arrivals.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# M1 carries the ways into the cells' pins alone: the deck's V0.M1.AUX.3
# flags router wires on M1 that merge with a pin around its V0.
set routing_adjustment 0.15
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment M1 1.0
global_route -congestion_report_file $::env(REPORTS_DIR)/grt_congestion.rpt -verbose

# TIMING REPAIR
# Setup at the slow corner and hold at both, on the global routes. Slew
# keeps a tenth of its limit and hold 10 ps in hand for the detailed routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 10 -setup_margin $cluster_setup_floor {*}$hold_repair_options

# SHIFT MODE REPAIR
# Functional mode holds scan_en at 0, which hides its tree and its paths to
# every scan flop and clock gate. With the hold lifted, as in shift mode,
# the tree is repaired for slew and its paths for hold; hold does not
# depend on the period, and the shift period leaves setup far in hand.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
repair_timing -hold -hold_margin 10 -setup_margin $cluster_setup_floor {*}$hold_repair_options
set_case_analysis 0 [get_ports scan_en]

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/grt_congestion_repaired.rpt
check_placement
global_connect

# REPORTS
estimate_parasitics -global_routing
report_design_area
write_clock_arrivals grt $::env(REPORTS_DIR) {slow fast} $sram_master
write_stage_reports grt $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
