# SPARE GROUP
# Cell types and counts of one group, in the order they stand in the row.
# The flop is the design's own scan type; the ties come last.
set spare_group_mix {
  SDFHx1 1
  NOR3x1 4
  NAND3x1 2
  NOR2x1 2
  NAND2x1 1
  AOI21x1 1
  OAI21x1 1
  XNOR2x1 1
  INVx1 2
  BUFx2 1
  TIEHIx1 1
  TIELOx1 1
}

# NAND-type inputs rest high and every other input low, the flop's clock,
# data, scan input and enable too, so each output sits at a known level.
set spare_high_types {NAND3x1 NAND2x1 OAI21x1}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# Spare cells of the block, by type without flavour
proc spare_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} continue
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} type
    dict incr counts $type
  }
  return $counts
}

# Spans taken by placed fixed cells and macros, by the bottom of each row
proc fixed_spans_by_row {block} {
  set bottom [[$block getCoreArea] yMin]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set y [expr {$bottom + (([$box yMin] - $bottom) / $height) * $height}]
    for {} {$y < [$box yMax]} {incr y $height} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

# First free span of WIDTH in ROW at or near X, or "" where there is none
# within REACH either way. Spans are on the site grid of the row.
proc free_span {row x width reach spans} {
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$row_box xMin]
  set taken {}
  if {[dict exists $spans [$row_box yMin]]} {
    set taken [dict get $spans [$row_box yMin]]
  }
  set start [expr {$origin + (($x - $origin) / $site) * $site}]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach offset [list [expr {$step * $site}] [expr {-$step * $site}]] {
      set left [expr {$start + $offset}]
      set right [expr {$left + $width}]
      if {$left < $origin || $right > [$row_box xMax]} continue
      set clear 1
      foreach span $taken {
        if {[lindex $span 0] < $right && $left < [lindex $span 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $left
      }
    }
  }
  return ""
}

# One group, fixed in a single row centred as near (X, Y) in um as the taps and
# macros allow. SPANS_NAME names the caller's spans taken, which the group
# joins. Returns the instances made.
proc insert_spare_group {name x y flavour spans_name} {
  global spare_group_mix spare_high_types
  upvar 1 $spans_name spans
  set db [ord::get_db]
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set x [expr {round($x * $unit)}]
  set y [expr {round($y * $unit)}]

  set masters {}
  set width 0
  foreach {type count} $spare_group_mix {
    set master [$db findMaster ${type}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no cell ${type}_ASAP7_75t_$flavour for the spare groups"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list $type $index $master]
      incr width [$master getWidth]
    }
  }
  set x [expr {$x - $width / 2}]

  # Rows nearest the point first, up to ten rows either way
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [expr {abs([[$row getBBox] yMin] - $y)}] $row
  }]]
  set reach [expr {20 * $unit}]
  set row ""
  foreach candidate [lrange $rows 0 20] {
    set left [free_span [lindex $candidate 1] $x $width $reach $spans]
    if {$left ne ""} {
      set row [lindex $candidate 1]
      break
    }
  }
  if {$row eq ""} {
    error "no free row span of [expr {double($width) / $unit}] um near ([expr {double($x) / $unit}], [expr {double($y) / $unit}]) for $name"
  }

  set bottom [[$row getBBox] yMin]
  dict lappend spans $bottom [list $left [expr {$left + $width}]]
  set orient [$row getOrient]
  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  set cells {}
  foreach item $masters {
    lassign $item type index master
    set inst [odb::dbInst_create $block $master ${name}_[string tolower [regsub {x[0-9p]+$} $type {}]]_$index]
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    incr left [$master getWidth]
    lappend cells $inst
    if {$type eq "TIEHIx1"} {
      [$inst findITerm H] connect $high
      continue
    }
    if {$type eq "TIELOx1"} {
      [$inst findITerm L] connect $low
      continue
    }
    set tie [expr {$type in $spare_high_types ? $high : $low}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $tie
      }
    }
  }

  # Repair and resizing leave the group alone. The flop is left free, since
  # the tree builder stops on a flop marked so; it has no clock and no load.
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  return $cells
}

# Spare group report: name, place and cells of each group
proc write_spare_report {path groups} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $path w]
  puts $file [format "%-14s %9s %9s %6s" group x_um y_um cells]
  set total 0
  foreach {name cells} $groups {
    set box [[lindex $cells 0] getBBox]
    puts $file [format "%-14s %9.3f %9.3f %6d" $name \
      [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] [llength $cells]]
    incr total [llength $cells]
  }
  puts $file "groups [expr {[llength $groups] / 2}] cells $total"
  dict for {type count} [spare_counts] {
    puts $file "type $type $count"
  }
  close $file
}
