# CORNERS
# Setup is repaired and judged at the slow corner, hold at both; the typical
# corner serves the timing views alone.
set corners $::env(CLUSTER_CORNERS)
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
    foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$issue
    }
  }
}

# MACROS
# The SRAM has a typical view only, which every corner reads; the tile has
# a view for each corner.
set sram_master fakeram_256x64
set tile_master vdsp_tile
read_lef $kit/lef/$sram_master.lef
read_lef $::env(TILE_LEF)
foreach corner $corners {
  read_liberty -corner $corner $kit/lib/NLDM/$sram_master.lib
  read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}

# DESIGN
# A stage starts from the netlist or from the database of the stage before.
set design_input $::env(STAGE_INPUT)
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_verilog $design_input
  link_design vdsp_cluster
}
foreach sdc $::env(CLUSTER_SDC) {
  read_sdc $sdc
}

# CELLS
# SLVT is kept for timing repair alone. DFFHQx4 has no scan twin, the x1p
# and xp cells crowd the pins, and the clock inverters are kept for clocks:
# repair had put a 20x one on a scan chain link.
set slvt_cells *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* CKINVDC*}
set_dont_use $slvt_cells
set primary_vt L
set tap_cell TAPCELL_ASAP7_75t_$primary_vt

# SPARE CELLS
# Groups named spare_*, kept out of repair, the chains and the recovery
source flow/common/spares.tcl
set fill_cells {}
foreach vt [list $primary_vt R] {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# LAYERS
# The top routes on M1 to M7, with M7 over the tiles. The floorplan makes
# the tracks and sets the layers once they stand.
set signal_layers M1-M7
set clock_layers M4-M7
if {[file extension $design_input] eq ".odb"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# SETUP FLOOR
# The leakage recovery stops at 20 ps at SS in both grades, for the paths
# into the tiles that flat timing judges again. Hold repair keeps it too:
# hold buffers at global route left m_axis_tready's path into the
# collector at 9.7 ps, and the routes and sign-off's extraction took it to
# -16.0 ps.
set cluster_setup_floor 20.0

# OUTPUT DATA REGISTERS
# The registers behind the 128 m_axis_tdata ports
proc output_data_registers {} {
  set block [ord::get_db_block]
  set registers {}
  for {set bit 0} {$bit < 128} {incr bit} {
    foreach cell [get_fanin -to [get_ports "m_axis_tdata\[$bit\]"] -startpoints_only -only_cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
        lappend registers $inst
      }
    }
  }
  if {[llength $registers] != 128} {
    error "[llength $registers] output data registers found, not 128"
  }
  return $registers
}

# ROUTER OPTIONS
# Options that only this router has, such as clock_tree_options, come from
# the tools' settings.
source $::env(PNR_SETTINGS)

# RC
# The kit's clock wire estimate is an average over all layers; the tree
# runs on M5. M8 and M9 carry only the supply mesh and get the extraction
# rules' resistance, which the kit leaves out.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
