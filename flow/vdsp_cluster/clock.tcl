source flow/vdsp_cluster/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/arrivals.tcl

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on one macro tree with the tiles,
# clocked well apart from the registers. Their clock pins leave the clock
# net here, and each pair, whose clock pins face across its logic column,
# gets a buffer of its own there once the tree stands, the largest of the
# tree's, for the 25 fF of each SRAM's clock pin.
set sram_pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {u_sram_([a-z]+[0-9])_[ab]\M} [$inst getName] -> pair]} {
    error "SRAM instance [$inst getName] has no pair"
  }
  set pin [$inst findITerm clk]
  $pin disconnect
  dict lappend sram_pairs $pair $pin
}

# CLOCK TREE
# One tree reaches the top's registers and clock gates and the 16 tiles'
# clock pins, in LVT buffers on M5. Each tile's view carries the insertion
# delay inside it, which the builder balances against, so that the tiles'
# registers and the top's see the edge together. The router's own options
# bound the skew, which port budgets need near the registers' mean arrival.
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers {*}$clock_tree_options

# SRAM TAP
# Each pair's buffer hangs on the net of the ungated tree, near it, whose
# edge brings the SRAMs' clock closest to 75 ps ahead of the registers
# around them. The early edge gives the read path time and adds hold to
# every SRAM input. The nearest tap measures the buffer's own delay.
set sram_lead 75.0
set tap_reach 100.0
set register_reach 40.0
set unit [$block getDbUnitsPerMicron]

set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    lappend nets [$output getNet]
    lappend taps [list [$output getNet] [instance_centre $inst] [get_pins [$inst getName]/Y]]
  }
}

estimate_parasitics -placement
set register_places {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {![[$inst getMaster] isBlock]} {
    lappend register_places [list {*}[instance_centre $inst] [get_property $pin arrival_max_rise]]
  }
}

# Taps within reach of a place, nearest first
proc taps_near {taps x y} {
  foreach reach [list $::tap_reach [expr {2 * $::tap_reach}] 1e9] {
    set near {}
    foreach tap $taps {
      lassign $tap net place pin
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance <= $reach} {
        lappend near [list $distance $net $pin]
      }
    }
    if {[llength $near]} {
      return [lsort -real -index 0 $near]
    }
  }
}

dict for {pair pins} $sram_pairs {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $unit / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $unit / [llength $pins]}]
  }
  set near {}
  foreach place $register_places {
    lassign $place register_x register_y time
    if {abs($register_x - $x) + abs($register_y - $y) <= $register_reach} {
      lappend near $time
    }
  }
  set target [expr {[tcl::mathop::+ {*}$near] / [llength $near] - $sram_lead}]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] sram_clock_buffer_$pair]
  set branch [odb::dbNet_create $block sram_clock_$pair]
  $branch setSigType CLOCK
  $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $branch
  foreach pin $pins {
    $pin connect $branch
  }
  set input [$buffer findITerm A]
  set candidates [taps_near $taps $x $y]
  $input connect [lindex $candidates 0 1]
  estimate_parasitics -placement
  set sram_pin [get_pins [[[lindex $pins 0] getInst] getName]/clk]
  set delay [expr {[get_property $sram_pin arrival_max_rise] - [get_property [get_pins sram_clock_buffer_$pair/A] arrival_max_rise]}]

  # The buffer's delay changes with the wire to each tap: the taps that the
  # first measure ranks best are tried in turn, and the closest kept.
  set ranked [lsort -real -index 0 [lmap candidate $candidates {
    list [expr {abs([get_property [lindex $candidate 2] arrival_max_rise] + $delay - $target)}] [lindex $candidate 1]
  }]]
  set best ""
  foreach candidate [lrange $ranked 0 11] {
    $input disconnect
    $input connect [lindex $candidate 1]
    estimate_parasitics -placement
    set miss [expr {abs([get_property $sram_pin arrival_max_rise] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss [lindex $candidate 1]]
    }
  }
  $input disconnect
  $input connect [lindex $best 1]
  estimate_parasitics -placement
  puts [format "SRAM pair %s on %s, clock at %.1f ps for %.1f ps" $pair [[$input getNet] getName] \
    [get_property $sram_pin arrival_max_rise] $target]
}
detailed_placement
global_connect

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
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/clock_skew.rpt
report_cts -out_file $::env(REPORTS_DIR)/clock_cts.rpt
write_clock_arrivals clock $::env(REPORTS_DIR) {slow fast} $sram_master
report_design_area
write_stage_reports clock $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
