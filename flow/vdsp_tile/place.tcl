source flow/vdsp_tile/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

# INCREMENTAL PLACEMENT
# Chains and scan enable tree join in
set density 0.70
global_placement -incremental -timing_driven -density $density

# PORT BUFFERS
# A buffer at each switching port; scan_en, held in this mode, has the
# root of its tree.
buffer_ports -inputs -outputs

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# SLVT is freed only where LVT and RVT leave setup missed, and only then.
estimate_parasitics -placement
if {[sta::worst_slack -max -scene slow] < 0} {
  unset_dont_use $slvt_cells
  repair_timing -setup
  detailed_placement
}
improve_placement
check_placement
global_connect

# VT SHARE
set slvt_share [dict get [vt_shares SL] SL]
if {$slvt_share > 35.0} {
  error "SLVT holds [format %.1f $slvt_share]% of the cells, over the 35% allowed"
}

# REPORTS
trace_scan_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}
estimate_parasitics -placement
report_design_area
write_stage_reports place $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
