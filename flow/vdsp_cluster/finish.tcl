set ::clock_tree_built 1
source flow/vdsp_cluster/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/arrivals.tcl
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(STAGE_INPUT)].spef

# CHANGES ON THE ROUTES
# Changes on the extracted routes take their room from the fill; the nets
# they touch are routed again below.
set block [ord::get_db_block]
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# TILE CLOCKS ON THE ROUTES
# Routed, the tiles' clock pins came 10 to 40 ps ahead of where the tree's
# estimate had aimed them. A tile whose clock plus its least insertion
# delay stands over 20 ps ahead of the mean arrival of the top's registers
# gets one buffer more in front of its clock pin. The buffer adds some
# 40 ps, so a tile nearer than half of that would end further off: one
# 14 ps ahead took the buffer and stood 30.6 ps late at FF in flat timing.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [all_clocks]] {
  if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
    lappend registers [clock_pin_arrival $pin slow]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set insertion [least_insertion_delay $::env(TILE_LIB_SLOW)]
# A tile whose clock plus its least insertion delay stands over 12 ps
# behind that mean moves its clock buffer to the tree's tap within 100 um
# whose own routed arrival is earlier by about as much: the tiles' port
# registers must stay within 30 ps of the top's mean at every corner.
# The nets that change are routed again below.
set unit [$block getDbUnitsPerMicron]
set tap_drivers {}
foreach tap_inst [$block getInsts] {
  if {![string match clkbuf_* [$tap_inst getName]]} continue
  set tap_net [[$tap_inst findITerm Y] getNet]
  if {$tap_net ne "NULL"} {
    lappend tap_drivers [list $tap_net [$tap_inst getLocation] \
      [clock_pin_arrival [get_pins [$tap_inst getName]/Y] slow]]
  }
}
set retapped {}
set retapped_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set late [expr {[clock_pin_arrival [get_pins [$inst getName]/clk] slow] + $insertion - $register_mean}]
  if {$late <= 12.0} continue
  set buffer [$block findInst [regsub {^u_} [$inst getName] {}]_clock_buffer]
  if {$buffer eq "NULL"} {
    error "[$inst getName] stands [format %.1f $late] ps late and has no clock buffer of its own"
  }
  set input [$buffer findITerm A]
  set old [$input getNet]
  set old_arrival [clock_pin_arrival [get_pins [$buffer getName]/A] slow]
  lassign [$buffer getLocation] buffer_x buffer_y
  set best [list $late $old 0.0]
  foreach tap $tap_drivers {
    lassign $tap tap_net place arrival
    if {abs([lindex $place 0] - $buffer_x) + abs([lindex $place 1] - $buffer_y) > 100 * $unit} continue
    set gain [expr {$old_arrival - $arrival}]
    if {abs($late - $gain) < [lindex $best 0]} {
      set best [list [expr {abs($late - $gain)}] $tap_net $gain]
    }
  }
  lappend retapped_tiles [$inst getName]
  if {[lindex $best 1] ne $old} {
    $input disconnect
    $input connect [lindex $best 1]
    lappend retapped $old [lindex $best 1]
  }
  puts [format "%s: %.1f ps late, on %s, about %.1f ps earlier" [$inst getName] $late \
    [[lindex $best 1] getName] [lindex $best 2]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  if {[$inst getName] in $retapped_tiles} continue
  set pin [$inst findITerm clk]
  set lead [expr {$register_mean - $insertion - [clock_pin_arrival [get_pins [$inst getName]/clk] slow]}]
  if {$lead <= 20.0} continue
  set name [regsub {^u_} [$inst getName] {}]_clock_delay
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt] ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  $pin connect $branch
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [[$pin getBBox] xMin] [[$pin getBBox] yMin]
  $buffer setPlacementStatus PLACED
  puts [format "%s: %.1f ps ahead, one buffer more" [$inst getName] $lead]
}

global_connect
estimate_parasitics -placement
read_spef [file rootname $::env(STAGE_INPUT)].spef

# HOLD AFTER ROUTING
# The routed clock tree takes some 10 ps of hold, at the fast corner, from
# scan paths between registers on different branches. Ends that miss the
# margin get hold buffers, in both modes. The margin of 15 ps covers the
# new routes, which took up to 8 ps back, and the sign-off's own
# extraction, which read hold up to 6 ps worse.
repair_timing -hold -hold_margin 15 -setup_margin $cluster_setup_floor {*}$hold_repair_options
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -setup_margin $cluster_setup_floor {*}$hold_repair_options
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]
      || [dict get $cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  }
}

# The router cannot always reach a new cell's pins past the standing wires
# of its neighbours, so the nets of every cell within a micron of a changed
# one are routed again too, but for clock nets, whose new wires would move
# the registers' arrivals.
set reach [expr {[$block getDbUnitsPerMicron]}]
set touched {}
foreach net $retapped {
  dict set touched [$net getName] $net
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set boxes [lmap inst $changed { $inst getBBox }]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach near $boxes {
    if {[$box xMax] + $reach < [$near xMin] || [$near xMax] + $reach < [$box xMin]
        || [$box yMax] + $reach < [$near yMin] || [$near yMax] + $reach < [$box yMin]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set touched [$net getName] $net
      }
    }
    break
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Hold after routing: [llength $changed] cells changed, [dict size $touched] nets routed again"

filler_placement $fill_cells
global_connect
global_route -end_incremental

# Wires start on M2, as on the global routes.
set top_layer [lindex [split $signal_layers -] end]
detailed_route -output_drc $::env(REPORTS_DIR)/finish_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_layer -verbose 1

# FINAL VIEWS
# The extraction drops the router's patches: the database is written first.
set final [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $final.def
write_verilog $final.v

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef

# REPORTS
report_clock_skew > $::env(REPORTS_DIR)/finish_clock_skew.rpt
report_clock_latency > $::env(REPORTS_DIR)/finish_clock_latency.rpt
write_clock_arrivals finish $::env(REPORTS_DIR) {slow fast} $sram_master
report_design_area
write_stage_reports finish $::env(REPORTS_DIR)
