source flow/vdsp_tile/setup.tcl
source flow/common/reports.tcl

# REPORTS
# A stage's database read again under the constraints given, with no change
estimate_parasitics -placement
write_stage_reports $::env(STAGE_NAME) $::env(REPORTS_DIR)
