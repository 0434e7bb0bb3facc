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

# SPARE CELLS
# Groups named spare_*, kept out of repair, the chains and the recovery
source flow/common/spares.tcl

# LAYERS
# The floorplan makes the tracks and sets the layers once they stand.
set signal_layers M1-M6
set clock_layers M4-M6
if {[file extension $design_input] eq ".odb"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# SPEED GRADE
source flow/common/grade.tcl

# HOLD REPAIR
# Hold inside the tile reads 4 to 6 ps worse in flat timing at the top than
# here, so every hold repair keeps some picoseconds in hand, as the grade
# sets (5 ps in the standard grade, 8 in the fast one). scan_en, held at 0 in this
# mode, is free in shift mode, where its hold into every scan flop and
# clock gate counts: a second pass times it with the case analysis lifted.
# Hold does not follow the period, and its setup belongs to the shift
# period, so that side is left out meanwhile.
set hold_margin $tile_hold_margin
proc repair_hold {} {
  repair_timing -hold -hold_margin $::hold_margin
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  repair_timing -hold -hold_margin $::hold_margin
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
}

# SLVT SHARE
# At most 35% of the cells at every stage
proc check_slvt_share {} {
  set share [dict get [vt_shares SL] SL]
  if {$share > 35.0} {
    error "SLVT holds [format %.1f $share]% of the cells, over the 35% allowed"
  }
  puts "SLVT holds [format %.1f $share]% of the cells"
}

# ROUTER OPTIONS
# Options that only this router has, such as clock_tree_options, come from
# the tools' settings.
source $::env(PNR_SETTINGS)

# EXTRACTED PARASITICS
# Read once for each corner, so that the fast corner's hold is timed on its
# own annotation.
proc read_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# RC
# The kit's clock wire estimate is an average over all layers; the tree
# runs on M5.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
