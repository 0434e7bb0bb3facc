# CORNERS
# Setup is repaired and judged at the slow corner, hold read at the fast
# one. Timing views are written in a session of one corner each.
set corners $::env(TILE_CORNERS)
define_corners {*}$corners
set kit $::env(PLATFORM_DIR)
set vts {L R SL}

# LIBRARIES
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $vts {
    foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$suffix
    }
  }
}

# DESIGN
# A stage starts from the netlist or from the database of the stage before.
set design_input $::env(STAGE_INPUT)
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_verilog $design_input
  link_design vdsp_tile
}
foreach sdc $::env(TILE_SDC) {
  read_sdc $sdc
}

# CELLS
# SLVT is kept for timing repair alone, which frees it where it needs it.
# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins.
set slvt_cells *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set_dont_use $slvt_cells
set primary_vt L
set tap_cell TAPCELL_ASAP7_75t_$primary_vt

# LAYERS
# The floorplan makes the tracks and sets the layers once they stand.
set signal_layers M1-M6
set clock_layers M4-M6
if {[file extension $design_input] eq ".odb"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ROUTER OPTIONS
# Options that only this router has, such as clock_tree_options, come from
# the tools' settings.
source $::env(PNR_SETTINGS)

# RC
# The kit's clock wire estimate is an average over all layers; the tree
# runs on M5.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
