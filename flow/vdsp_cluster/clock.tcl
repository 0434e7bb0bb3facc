source flow/vdsp_cluster/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/arrivals.tcl

set block [ord::get_db_block]

# MACRO CLOCK PINS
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
# clock pins, in LVT buffers on M5. The router's own options bound the
# skew, which port budgets need near the registers' mean arrival.
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers {*}$clock_tree_options

# TAPS
# Nets of the ungated tree, each with its driver's place and output pin.
# Arrivals are taken at the slow corner, midway between early and late.
estimate_parasitics -placement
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

set register_places {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [all_clocks]] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {![[$inst getMaster] isBlock]} {
    lappend register_places [list {*}[instance_centre $inst] [clock_pin_arrival $pin slow]]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}[lmap place $register_places { lindex $place 2 }]] / [llength $register_places]}]

# Centre of pins, um
proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::unit / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::unit / [llength $pins]}]
  }
  list $x $y
}

# Buffer NAME for the clock PINS, on the tap that brings them closest to
# TARGET. The nearest tap measures the buffer's own delay, which changes
# with the wire to each tap: the taps that this measure ranks best are
# tried in turn, and the closest kept.
proc hang_on_tap {name pins target} {
  global block unit taps clock_buffers
  lassign [pins_centre $pins] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $branch
  foreach pin $pins {
    $pin connect $branch
  }

  set candidates {}
  foreach reach {100.0 200.0 1e9} {
    foreach tap $taps {
      lassign $tap net place pin
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance <= $reach} {
        lappend candidates [list $distance $net $pin]
      }
    }
    if {[llength $candidates]} break
  }
  set input [$buffer findITerm A]
  $input connect [lindex [lsort -real -index 0 $candidates] 0 1]
  estimate_parasitics -placement
  set sink [get_pins [[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName]]
  set delay [expr {[clock_pin_arrival $sink slow] - [clock_pin_arrival [get_pins ${name}_buffer/A] slow]}]
  set ranked [lsort -real -index 0 [lmap candidate $candidates {
    list [expr {abs([clock_pin_arrival [lindex $candidate 2] slow] + $delay - $target)}] [lindex $candidate 1]
  }]]

  set best ""
  foreach candidate [lrange $ranked 0 11] {
    $input disconnect
    $input connect [lindex $candidate 1]
    estimate_parasitics -placement
    set miss [expr {abs([clock_pin_arrival $sink slow] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss [lindex $candidate 1]]
    }
  }
  $input disconnect
  $input connect [lindex $best 1]
  estimate_parasitics -placement
  puts [format "%s on %s, clock at %.1f ps for %.1f ps" $name [[$input getNet] getName] \
    [clock_pin_arrival $sink slow] $target]
}

# OUTPUT REGISTERS' GATE
# The tree left the output data registers' gated branch some 30 ps after
# the registers' mean, from which the output ports' budget counts, and
# their path to m_axis_tdata was the least in flat timing. The gate's clock
# pin moves to a buffer of its own, on the tap that brings the registers
# to the mean.
set output_registers [output_data_registers]
set output_gate [$block findInst u_collect.u_out_gate.gate_cell]
if {$output_gate eq "NULL"} {
  error "the output data registers' clock gate u_collect.u_out_gate.gate_cell is missing"
}
estimate_parasitics -placement
set gate_pin [get_pins u_collect.u_out_gate.gate_cell/CLK]
set branch_arrivals [lmap inst $output_registers { clock_pin_arrival [get_pins [$inst getName]/CLK] slow }]
set branch_delay [expr {[tcl::mathop::+ {*}$branch_arrivals] / [llength $branch_arrivals] - [clock_pin_arrival $gate_pin slow]}]
puts [format "Output registers: %.1f ps behind their gate, mean %.1f ps against the registers' %.1f ps" \
  $branch_delay [expr {$branch_delay + [clock_pin_arrival $gate_pin slow]}] $register_mean]
set gate_clock [$output_gate findITerm CLK]
$gate_clock disconnect
hang_on_tap output_gate_clock [list $gate_clock] [expr {$register_mean - $branch_delay}]

# SRAM TAPS
# The SRAMs' clock stands some 75 ps ahead of the registers within 40 um of
# them: the early edge gives the read path time and adds hold to every
# SRAM input.
set sram_lead 75.0
set register_reach 40.0
dict for {pair pins} $sram_pairs {
  lassign [pins_centre $pins] x y
  set near {}
  foreach place $register_places {
    lassign $place register_x register_y time
    if {abs($register_x - $x) + abs($register_y - $y) <= $register_reach} {
      lappend near $time
    }
  }
  hang_on_tap sram_clock_$pair $pins [expr {[tcl::mathop::+ {*}$near] / [llength $near] - $sram_lead}]
}

# TILE TAPS
# The builder balances a tile on the late end of its view's insertion
# delay, which left the tiles' port registers 33 to 72 ps ahead of the
# top's at SS. Those registers, from which both sides of the tile's port
# budgets count, sit near the early end of that delay: 140 ps behind the
# clock pin at SS in flat timing of the routed tile, where the view gives
# 130 to 186 ps. So each tile's pin moves to a buffer of its own, on the
# tap that brings its clock plus the least insertion delay, at 30 ps of
# slew, to the mean arrival of the top's registers. Tree buffers left
# without a load go.
# Routed, the tiles' port registers stood on average 7 ps (release 1.3)
# and 13 ps (revision B's first layout) later against the top's mean than
# this estimate placed them, and up to 30.5 ps late at TT, so each tile is
# aimed 10 ps ahead of the mean.
set tile_lead 10.0
set insertion [least_insertion_delay $::env(TILE_LIB_SLOW)]
puts [format "Tile insertion delay %.1f ps, registers' mean arrival %.1f ps" $insertion $register_mean]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set pin [$inst findITerm clk]
  $pin disconnect
  hang_on_tap [regsub {^u_} [$inst getName] {}]_clock [list $pin] [expr {$register_mean - $insertion - $tile_lead}]
}

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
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
repair_timing -hold -hold_margin 5 -setup_margin $cluster_setup_floor {*}$hold_repair_options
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
