# Port budgets count from the registers' mean arrival behind the tree
set ::clock_tree_built 1
source flow/vdsp_tile/setup.tcl
source flow/common/reports.tcl
set_propagated_clock [all_clocks]

# ENTRY
# Global routing stops on overflow. Detailed routing is spent only where
# setup at the slow corner on the global routes misses by under 1% of the
# period.
estimate_parasitics -global_routing
set period [get_property [get_clocks clk] period]
set setup_slack [sta::worst_slack -max -scene [lindex $corners 0]]
if {$setup_slack < -0.01 * $period} {
  error "setup misses by [format %.1f [expr {-$setup_slack}]] ps on the global routes: repair before detailed routing"
}

# DETAILED ROUTE
# Wires start on M2, as on the global routes: the deck's V0.M1.AUX.3 flags
# router wires on M1 that merge with a cell pin around its V0.
set top_layer [lindex [split $signal_layers -] end]
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_layer -verbose 1
check_slvt_share

# The extraction drops the router's patches: the database is written first.
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# REPORTS
read_extracted_parasitics [file rootname $::env(STAGE_OUTPUT)].spef
write_stage_reports route $::env(REPORTS_DIR)
