# Unconstrained endpoints
proc unconstrained_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set file [open $report]
  set text [read $file]
  close $file
  # The timer says "There is 1 unconstrained endpoint." for one and
  # "There are N unconstrained endpoints." for more.
  set count 0
  foreach {line number} [regexp -all -inline {There (?:is|are) (\d+) unconstrained endpoints?\M} $text] {
    set count [expr {max($count, $number)}]
  }
  return $count
}

# Supply pins off their net
proc unconnected_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts "Warning: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        incr count
      }
    }
  }
  return $count
}

# Misplaced macros and fixed cells
# Outside the core (macros: the die), off the site or manufacturing grid,
# or overlapping.
proc illegal_fixed_cells {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set count 0
  foreach inst [$block getInsts] {
    set macro [[$inst getMaster] isBlock]
    if {!$macro && ![$inst isFixed]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      puts "Warning: fixed cell $name is not placed"
      incr count
      continue
    }
    set box [$inst getBBox]
    set area [expr {$macro ? $die : $core}]
    set fault ""
    if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin] || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
      set fault "lies outside the [expr {$macro ? "die" : "core"}]"
    } elseif {$macro && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      set fault "is off the manufacturing grid"
    } elseif {!$macro && ([$box xMin] - [$core xMin]) % $site_width} {
      set fault "is off the site grid"
    }
    if {$fault ne ""} {
      puts "Warning: $name $fault"
      incr count
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
  }

  set active {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 y0 x1 y1 name
    set still {}
    foreach other $active {
      lassign $other ox0 oy0 ox1 oy1 other_name
      if {$ox1 <= $x0} continue
      lappend still $other
      if {$oy0 < $y1 && $y0 < $oy1} {
        puts "Warning: $name overlaps $other_name"
        incr count
      }
    }
    set active [lappend still $box]
  }
  return $count
}

# Farthest cell from a tap in its row, um
proc farthest_from_tap {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set bottom [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set die_width [[$block getDieArea] dx]
  set taps [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - $bottom) / $row_height}]
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_WELLTAP"} {
      dict lappend taps $row $x
    } elseif {$type eq "CORE"} {
      lappend cells [list $row $x]
    }
  }
  set farthest 0
  foreach cell $cells {
    lassign $cell row x
    set nearest $die_width
    if {[dict exists $taps $row]} {
      foreach tap [dict get $taps $row] {
        set nearest [expr {min($nearest, abs($tap - $x))}]
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  return [expr {double($farthest) / $unit}]
}

# Vt shares of the logic cells, percent
proc vt_shares {flavours} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr total
    regexp {_([A-Z]+)$} [$master getName] -> flavour
    dict incr counts $flavour
  }
  set shares {}
  foreach flavour $flavours {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    lappend shares $flavour [expr {$total ? 100.0 * $count / $total : 0.0}]
  }
  return $shares
}

# Stage figures, checks and paths
# One name and value a line in STAGE_figures.txt; setup paths at the first
# corner, hold at the last.
proc write_stage_reports {stage folder {scenes {slow fast}}} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      incr cells
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]

  set figures [list \
    cells $cells \
    cell_area_um2 [format %.1f [expr {$area / $unit / $unit}]] \
    utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]] \
    die_um [format "%.3fx%.3f" [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]] \
    core_um [format "%.3fx%.3f" [expr {double([$core dx]) / $unit}] [expr {double([$core dy]) / $unit}]]]
  foreach {flavour share} [vt_shares {L R SL}] {
    lappend figures vt_${flavour}_pct [format %.1f $share]
  }
  foreach scene $scenes {
    lappend figures setup_wns_${scene}_ps [format %.1f [sta::worst_slack -max -scene $scene]]
    lappend figures setup_tns_${scene}_ps [format %.1f [sta::total_negative_slack -max -scene $scene]]
    lappend figures hold_wns_${scene}_ps [format %.1f [sta::worst_slack -min -scene $scene]]
  }
  lappend figures farthest_from_tap_um [format %.1f [farthest_from_tap]]
  lappend figures unconstrained_endpoints [unconstrained_endpoints $folder/${stage}_check_setup.rpt]
  lappend figures unconnected_supply_pins [unconnected_supply_pins]
  lappend figures illegal_fixed_cells [illegal_fixed_cells]

  set file [open $folder/${stage}_figures.txt w]
  foreach {name value} $figures {
    puts $file "$name $value"
    puts "$stage $name $value"
  }
  close $file

  report_checks -path_delay max -scenes [lindex $scenes 0] -group_path_count 20 -fields {fanout capacitance slew} > $folder/${stage}_setup.rpt
  report_checks -path_delay min -scenes [lindex $scenes end] -group_path_count 20 > $folder/${stage}_hold.rpt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $folder/${stage}_limits.rpt
  report_cell_usage -verbose -file $folder/${stage}_cells.json
}
