source flow/vdsp_tile/setup.tcl

# VIEWS
# One corner a session: with several loaded, a fast view takes the slow
# clock-to-output. The view is timed behind the first clock tree, with
# port budgets from the registers' mean arrival, and without driving
# cells, which would count into every arc.
set ::clock_tree_built 1
foreach sdc $::env(TILE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corner [lindex $corners 0]
set suffix [dict get {slow ss typical tt fast ff} $corner]
set views $::env(VIEWS_DIR)
write_abstract_lef -bloat_occupied_layers $views/vdsp_tile.lef
write_timing_model -scene $corner -library_name vdsp_tile_$suffix -cell_name vdsp_tile $views/vdsp_tile_$suffix.lib
