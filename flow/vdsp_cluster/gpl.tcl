source flow/vdsp_cluster/setup.tcl
source flow/common/reports.tcl

# GLOBAL PLACEMENT
# The first placement is timed and leaves the scan chains to be stitched
# by where the flops land; macros and pins stand fixed from the floorplan.
set density 0.60
global_placement -timing_driven -density $density

# REPORTS
estimate_parasitics -placement
report_design_area
write_stage_reports gpl $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
