source flow/vdsp_tile/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

# SCAN CHAINS
# Two chains of equal length, each a strip of the die walked in bands of
# some 60 flops, starting and ending on the west edge by the scan pins.
set flops_per_band 60
set scan_inputs {scan_in[0] scan_in[1]}
set scan_outputs {scan_out[0] scan_out[1]}
stitch_scan_chains $scan_inputs $scan_outputs BUFx2_ASAP7_75t_$primary_vt $flops_per_band

# SCAN ENABLE TREE
# Every scan flop and clock gate, 24 loads a buffer
set scan_enable_fanout 24
unset_dont_touch [get_nets scan_en]
buffer_tree scan_en BUFx4_ASAP7_75t_$primary_vt $scan_enable_fanout

# The tree's nets carry their buffers' names, and Verilog keeps nets and
# instances in one name space: such nets are renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# REPORTS
trace_scan_chains $scan_inputs $scan_outputs
estimate_parasitics -placement
report_design_area
write_stage_reports stitch $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
