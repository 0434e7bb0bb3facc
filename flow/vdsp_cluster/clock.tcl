source flow/vdsp_cluster/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on one macro tree with the tiles,
# clocked well apart from the registers. Their clock pins leave the clock
# net here and join an early tap of the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend sram_clocks $pin
}

# CLOCK TREE
# One tree reaches the top's registers and clock gates and the 16 tiles'
# clock pins, in LVT buffers on M5. Each tile's view carries the insertion
# delay inside it, which the builder balances against, so that the tiles'
# registers and the top's see the edge together. The router's own options
# bound the skew, which port budgets need near the registers' mean arrival.
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers {*}$clock_tree_options

# A gate with ten registers or fewer can be left without a tree, which
# sign-off fails: such a net gets one buffer.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set net [[[$block findInst [get_full_name $gate]] findITerm GCLK] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $clock_buffers} {
      set buffered 1
    }
  }
  if {!$buffered && [llength [$net getITerms]] > 1} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_vt -net [$net getName] \
      -buffer_name [$net getName]_tree -net_name [$net getName]_tree
  }
}

# SRAM TAP
# Each SRAM hangs on the nearest net of the ungated tree that drives only
# buffers of the leaves, one buffer ahead of the registers. The early edge
# gives the read path time and adds hold to every SRAM input.
set children {}
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  dict set children $net {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set child [[$inst findITerm Y] getNet]
      dict lappend children $net $child
      lappend nets $child
    } else {
      dict set leaves $net 1
    }
  }
}
set taps {}
dict for {net below} $children {
  if {[dict exists $leaves $net] || ![llength $below]} continue
  if {[llength [lmap child $below { if {[dict exists $leaves $child]} continue; set child }]]} continue
  lappend taps [list {*}[instance_centre [[$net getFirstOutput] getInst]] $net]
}
if {![llength $taps]} {
  error "the clock tree has no net that drives only leaf buffers"
}
foreach pin $sram_clocks {
  lassign [instance_centre [$pin getInst]] x y
  set nearest [lindex [lsort -real -index 0 [lmap tap $taps {
    list [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}] [lindex $tap 2]
  }]] 0 1]
  $pin connect $nearest
  puts "SRAM [[$pin getInst] getName] on [$nearest getName]"
}

# CONSTRAINTS AGAIN
# Port budgets count from the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
foreach sdc $::env(CLUSTER_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/clock_skew.rpt
report_cts -out_file $::env(REPORTS_DIR)/clock_cts.rpt
report_design_area
write_stage_reports clock $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
