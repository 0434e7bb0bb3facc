source flow/vdsp_cluster/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

set block [ord::get_db_block]

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc box_centre {box} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

# SEGMENTS
# Top chain i runs from scan_in[i] through the top's segment i, then through
# tile i's two chains, and ends on the last flop of segment i. Every segment
# takes the same share of the top's flops, so the chains are equal within one
# flop. A segment starts on the free flop nearest its scan input and ends on
# the free flop nearest its scan output, so both port paths stay short and
# the long hop from the tile, which has the whole period less the tile's own
# budget, runs to a flop that repair can buffer towards. The other flops go to
# the nearest tile that still has room, nearest pairs first, so a segment
# gathers the spine registers beside its tile and band flops on the way.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [regexp {u_tile_(\d+)$} [$inst getName] -> number]} {
    dict set tiles $number $inst
  }
}
set chains [dict size $tiles]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![is_spare $inst]} {
    dict set flops $inst [instance_centre $inst]
  }
}
set count [dict size $flops]

proc nearest_flop {flops place} {
  lindex [lsort -real -index 1 [lmap {inst at} $flops { list $inst [distance $at $place] }]] 0 0
}

set first_flop {}
set last_flop {}
set segment {}
set room {}
set tile_pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach {port ends} {scan_in first_flop scan_out last_flop} {
    set nearest [nearest_flop $flops [box_centre [[$block findBTerm "$port\[$chain\]"] getBBox]]]
    dict set $ends $chain $nearest
    dict unset flops $nearest
  }
  dict set segment $chain {}
  dict set room $chain [expr {$count / $chains + ($chain < $count % $chains) - 2}]
  dict set tile_pins $chain [box_centre [[[dict get $tiles $chain] findITerm {scan_in[0]}] getBBox]]
}

set pairs {}
dict for {inst place} $flops {
  dict for {chain pin} $tile_pins {
    lappend pairs [list [distance $place $pin] $chain $inst]
  }
}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair length chain inst
  if {![dict exists $flops $inst] || [dict get $room $chain] == 0} continue
  dict lappend segment $chain $inst
  dict incr room $chain -1
  dict unset flops $inst
}

# CHAINS
# Between its end flops a segment is walked as a snake in bands of some 60
# flops, turned so that it ends next to its tile.
set flops_per_band 60
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set tile [dict get $tiles $chain]
  set pin [dict get $tile_pins $chain]
  set items [lmap inst [dict get $segment $chain] { list {*}[instance_centre $inst] $inst }]
  set bands [expr {max(2, 2 * round([llength $items] / (2.0 * $flops_per_band)))}]
  set order [snake_order $items $bands]
  if {[distance [lindex $order 0] $pin] < [distance [lindex $order end] $pin]} {
    set order [lreverse $order]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [list [dict get $first_flop $chain] {*}[lmap item $order { lindex $item 2 }]] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  foreach half {0 1} {
    set tile_input [$tile findITerm "scan_in\[$half\]"]
    $tile_input disconnect
    $tile_input connect $previous
    set tile_output [$tile findITerm "scan_out\[$half\]"]
    $tile_output disconnect
    set previous [odb::dbNet_create $block tile_scan_${chain}_$half]
    $tile_output connect $previous
  }

  set last [dict get $last_flop $chain]
  set scan_input [$last findITerm SI]
  $scan_input disconnect
  $scan_input connect $previous

  # Synthesis tied each scan output low through a buffer; that buffer goes,
  # and one beside the last flop drives the port from its QN.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
    } else {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt] scan_out_buffer_$chain]
  [$buffer findITerm A] connect [[$last findITerm QN] getNet]
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  lappend lengths [expr {[llength $order] + 2}]
}
puts "Scan segments: [join $lengths {, }] top flops, each around its tile's two chains"

# Tie cells that fed only the scan pins go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
  }
}
global_connect

# SCAN ENABLE TREE
# scan_en reaches every scan flop, clock gate and tile. The timer holds it at
# 0 in functional mode, so repair would leave it unbuffered: it gets a tree of
# its own here, 24 loads a buffer.
set scan_enable_fanout 24
unset_dont_touch [get_nets scan_en]
buffer_tree scan_en BUFx4_ASAP7_75t_$primary_vt $scan_enable_fanout

# The tree's nets carry their buffers' names, and Verilog keeps nets and
# instances in one name space: such nets are renamed.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# REPORTS
estimate_parasitics -placement
report_design_area
write_stage_reports stitch $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
