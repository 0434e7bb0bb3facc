source flow/vdsp_tile/setup.tcl
source flow/common/reports.tcl

# GLOBAL PLACEMENT
set density 0.70
global_placement -timing_driven -density $density
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
write_stage_reports gpl $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
