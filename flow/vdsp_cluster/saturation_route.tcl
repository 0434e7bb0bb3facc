# ROUTING OF THE CHANGED NETS
# A scratch session from the patched DEF. Every other net is made special,
# its shapes special wires, so the router treats them as fixed and neither
# moves nor reroutes them; the changed nets are then routed on their own.
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(PATCHED_DEF)

set block [ord::get_db_block]
set changed [dict create]
set file [open $::env(CHANGED_NETS)]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set changed [lindex $line 0] 1
  }
}
close $file

# HELD NETS
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      error "changed net [$net getName] still has wires"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets $held, changed nets [dict size $changed]"

# GLOBAL AND DETAILED ROUTE
# M1 only into pins, as at the top's own stages, and wires on M2 to M4.
# With M7 as the top layer, as the top routes, the new wires ran beside
# the clock trunks in the east spine and moved the output data registers'
# clock by some 5 ps at SS, which the flat timing of the standard pair did
# not have. Up to M4 they leave the trunks alone, and the standard top
# changes six masks fewer. The fast grade's parts gained setup there,
# the standard's lost some.
set top_layer $::env(SAT_TOP_LAYER)
set_routing_layers -signal M1-$top_layer
set_global_routing_layer_adjustment M1-$top_layer 0.15
set_global_routing_layer_adjustment M1 1.0
global_route -congestion_report_file $::env(REPORTS_DIR)/saturation_congestion.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/saturation_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_layer -verbose 1


# The new routes must be clean: the scratch session has no later pass
if {[file size $::env(REPORTS_DIR)/saturation_drc.rpt] > 0} {
  error "the changed nets' routes leave violations: see saturation_drc.rpt"
}
write_def $::env(ROUTED_DEF)
