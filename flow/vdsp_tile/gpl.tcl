source flow/vdsp_tile/setup.tcl
source flow/common/reports.tcl

# GLOBAL PLACEMENT
# The east corners stay empty at 0.70, and that is kept. At 0.60, and at
# 0.59 (the placer's floor for this core), the free 40% of the core moved
# into holes among the cells, and sign-off setup at SS read +15.5, +21.1
# and +8.9 ps with no trend. Every density routed with no overflow.
set density 0.70
global_placement -timing_driven -density $density
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
write_stage_reports gpl $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
