source flow/vdsp_tile/setup.tcl
source flow/common/reports.tcl

# CLOCK TREE
# The router's own options bound the skew, which port budgets need near
# the registers' mean arrival.
set clock_buffers "BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt"
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers {*}$clock_tree_options

# A gate with ten registers or fewer can be left without a tree, which
# sign-off fails: such a net gets one buffer.
set block [ord::get_db_block]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set net [[[$block findInst [get_full_name $gate]] findITerm GCLK] getNet]
  set loads [llength [$net getITerms]]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $clock_buffers} {
      set buffered 1
    }
  }
  if {!$buffered && $loads > 1} {
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] \
      -buffer_name [$net getName]_tree -net_name [$net getName]_tree
  }
}

# OVERLOADED TREE BUFFERS
# The tree builder can leave its smallest buffer on a whole result-buffer
# slot: one BUFx4 drove 32 registers in the fast tile, and its output slew
# read 65.5 ps at TT against sign-off's 60 ps. A smallest buffer that
# drives more than 24 register clock pins takes the next size; the
# placement is made legal again after the repair below.
set overloaded_sinks 24
set next_size [[ord::get_db] findMaster [lindex $clock_buffers 1]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $clock_buffers 0]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > $overloaded_sinks} {
    puts "clock buffer [$inst getName] drives $sinks registers: [lindex $clock_buffers 1]"
    $inst swapMaster $next_size
  }
}
set_propagated_clock [all_clocks]

# PORT BUDGETS AFTER THE TREE
# Read again, the constraints count port delays from the registers' mean
# arrival.
set ::clock_tree_built 1
foreach sdc $::env(TILE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_hold
detailed_placement
check_placement
global_connect
check_slvt_share

# REPORTS
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/clock_skew.rpt
report_cts -out_file $::env(REPORTS_DIR)/clock_cts.rpt
write_stage_reports clock $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
