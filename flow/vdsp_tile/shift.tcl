source flow/vdsp_tile/setup.tcl
source flow/common/reports.tcl

# SHIFT MODE
# scan_en is free here, so its tree to every scan flop and clock gate and
# the chains themselves are timed at the shift period.
estimate_parasitics -placement
write_stage_reports shift $::env(REPORTS_DIR)
report_checks -path_delay max -through [get_ports scan_en] -group_path_count 5 > $::env(REPORTS_DIR)/shift_scan_en.rpt
report_checks -path_delay min -to [get_pins -hierarchical */SI] -group_path_count 20 > $::env(REPORTS_DIR)/shift_chain_hold.rpt
