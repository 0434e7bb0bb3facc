source flow/vdsp_tile/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

# DIE
# 58% of the core holds the netlist with the area its scan swap will add.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
set scan_area [scan_swap_area]
set utilization 0.58
set core_area [expr {($cell_area + $scan_area) / $utilization}]
set row_height 0.27
set site_width 0.054
set rows [expr {2 * int(ceil(sqrt($core_area) / $row_height / 2))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
puts [format "Floorplan: cells %.1f um2, scan swap %.1f um2, core %.1f um2 in %d rows of %d sites" \
  $cell_area $scan_area $core_area $rows $sites]
# Both speed grades take the outline that the standard grade's netlist gives
# at 58% (77.4 x 78.3 um), so that a chip floorplan takes either grade. The
# fast grade's netlist then starts a little above 58%.
set rows 282
set sites 1393
puts [format "Floorplan: the shared outline, %d rows of %d sites, %.1f%% starting utilization" \
  $rows $sites [expr {100.0 * ($cell_area + $scan_area) / ($rows * $row_height * $sites * $site_width)}]]
set margin 1.08
set core_right [expr {$margin + $sites * $site_width}]
set core_top [expr {$margin + $rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $margin $margin $core_right $core_top]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TAPS
# Taps 25 um apart in every row keep each cell well within 30 um of one.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
# M1 and M2 rails under the rows, M5 and M6 straps; the M6 straps are the
# tile's supply pins, on which the top's M7 straps land.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# PINS
# Every signal pin faces the spine on the west edge, in broadcast order
# from the south: bc_*, res_*, reset and tile number, scan, with clk in the
# middle. Pins alternate between M4 and M6; an M6 pin that would meet a
# supply strap moves to M4.
set groups {bc_valid bc_op bc_data res_valid res_data rst_n tile_id scan_en scan_in scan_out}
set pins {}
foreach group $groups {
  set names {}
  foreach port [get_ports $group] {
    lappend names [get_full_name $port]
  }
  lappend pins {*}[lsort -dictionary $names]
}
set pins [linsert $pins [expr {[llength $pins] / 2}] clk]

set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
        lappend straps [list [expr {double([$wire yMin]) / $unit - 0.1}] [expr {double([$wire yMax]) / $unit + 0.1}]]
      }
    }
  }
}

set core [$block getCoreArea]
set bottom [expr {double([$core yMin]) / $unit + 1.0}]
set top [expr {double([$core yMax]) / $unit - 1.0}]
set step [expr {($top - $bottom) / ([llength $pins] - 1)}]
set index 0
foreach pin $pins {
  set y [expr {$bottom + $index * $step}]
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  foreach strap $straps {
    if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
      set layer M4
    }
  }
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
}

# REPORTS
report_design_area
write_stage_reports floorplan $::env(REPORTS_DIR)
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
