# Next smaller drive of a cell in its own family and flavour, or "" where
# there is none. Cells that synthesis and repair may not use are skipped,
# and so is a smaller drive that is not narrower: ASAP7's XOR2x1 and
# XNOR2x1 are wider than their x2 and load their inputs more.
proc smaller_drive {master_name} {
  if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?([A-Za-z]*)_ASAP7_75t_(L|R|SL)$} $master_name -> family whole fraction suffix flavour]} {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set best ""
  set best_drive 0.0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?([A-Za-z]*)_ASAP7_75t_(L|R|SL)$} $name -> other_family other_whole other_fraction other_suffix other_flavour]} continue
      if {$other_family ne $family || $other_suffix ne $suffix || $other_flavour ne $flavour} continue
      if {[string match *x1p* $name] || [string match *xp* $name]} continue
      set other_drive [expr {$other_whole + ($other_fraction eq "" ? 0.0 : "0.[string range $other_fraction 1 end]")}]
      if {$other_drive < $drive && $other_drive > $best_drive && [$master getWidth] < $width} {
        set best $master
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Least setup slack at the pins of the cells
proc cell_slack {insts} {
  set slack 1e9
  foreach inst $insts {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
  }
  return $slack
}

# Cells that may be sized down, with the least setup slack at their pins
# The clock tree, clock gates, spare cells, taps, fill and fixed cells stay.
proc downsize_candidates {path_floor} {
  set masters [dict create]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isFixed] || [is_spare $inst]} continue
    if {[string match ICG* $name] || [string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} continue
    if {![dict exists $masters $name]} {
      dict set masters $name [smaller_drive $name]
    }
    set smaller [dict get $masters $name]
    if {$smaller eq ""} continue
    set slack [cell_slack [list $inst]]
    if {$slack < $path_floor} continue
    lappend candidates [list $slack $inst $master $smaller]
  }
  return [lsort -real -decreasing -index 0 $candidates]
}

# Sizes a group of cells down and keeps the change only where setup at the
# slow corner and hold at the fast one stay at or above their floors. A
# group that breaks a floor is split in halves until the cells that break
# it are found and left as they were. The global routes are estimated
# again after each change, so that a change and its undoing time alike.
proc downsize_group {group setup_floor hold_floor setup_scene hold_scene} {
  foreach candidate $group {
    lassign $candidate slack inst master smaller
    $inst swapMaster $smaller
  }
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max -scene $setup_scene]
  set hold [sta::worst_slack -min -scene $hold_scene]
  set through [cell_slack [lmap candidate $group { lindex $candidate 1 }]]
  if {$setup >= $setup_floor && $hold >= $hold_floor && $through >= $::downsize_path_floor} {
    return [llength $group]
  }
  foreach candidate $group {
    lassign $candidate slack inst master smaller
    $inst swapMaster $master
  }
  estimate_parasitics -global_routing
  if {[llength $group] == 1} {
    return 0
  }
  set middle [expr {[llength $group] / 2}]
  set sized [downsize_group [lrange $group 0 [expr {$middle - 1}]] $setup_floor $hold_floor $setup_scene $hold_scene]
  incr sized [downsize_group [lrange $group $middle end] $setup_floor $hold_floor $setup_scene $hold_scene]
  return $sized
}

# Sizes cells down, those with the most setup slack first, group by group.
# Only cells whose paths have more than the setup margin take part, and
# their paths keep it. The worst slack and the hold floor never fall below
# what the layout already has, where that is under the margins. Each pass
# takes one drive step; cells that still have slack step again in the next
# pass.
proc downsize_by_slack {setup_margin hold_margin setup_scene hold_scene {passes 2} {group_size 256}} {
  estimate_parasitics -global_routing
  set ::downsize_path_floor $setup_margin
  set setup_floor [expr {min($setup_margin, [sta::worst_slack -max -scene $setup_scene])}]
  set hold_floor [expr {min($hold_margin, [sta::worst_slack -min -scene $hold_scene])}]
  puts [format "Downsizing: paths through a sized cell keep %.1f ps, worst setup %.1f ps at %s, hold %.1f ps at %s" \
    $setup_margin $setup_floor $setup_scene $hold_floor $hold_scene]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set candidates [downsize_candidates $setup_margin]
    set sized 0
    for {set first 0} {$first < [llength $candidates]} {incr first $group_size} {
      set group [lrange $candidates $first [expr {$first + $group_size - 1}]]
      incr sized [downsize_group $group $setup_floor $hold_floor $setup_scene $hold_scene]
    }
    puts [format "Downsizing pass %d: %d of %d candidates one drive smaller, setup %.1f ps, hold %.1f ps" \
      $pass $sized [llength $candidates] [sta::worst_slack -max -scene $setup_scene] [sta::worst_slack -min -scene $hold_scene]]
    incr total $sized
    if {$sized == 0} break
  }
  return $total
}
