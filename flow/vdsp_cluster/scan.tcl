source flow/vdsp_cluster/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

# SCAN FLOP SWAP
swap_scan_flops scan_en

# scan_en keeps its loads until the chains are stitched by place; its tree
# is built then.
set_dont_touch [get_nets scan_en]

# REPORTS
report_design_area
write_stage_reports scan $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
