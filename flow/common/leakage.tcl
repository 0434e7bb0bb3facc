# RVT twin of an LVT or SLVT cell, or "" where there is none
proc rvt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master_name -> stem flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}R]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Cells that may change flavour
# The clock tree and its gates stay as they are, so that the frozen tree's
# insertion delay and skew do not move. Taps and fill have no flavour of
# their own to gain from.
proc leakage_candidates {{kept {}}} {
  set candidates {}
  set keep [dict create]
  foreach name $kept {
    dict set keep $name 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isFixed] || [is_spare $inst] || [dict exists $keep [$inst getName]]} continue
    if {[string match ICG* $name] || [string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} continue
    set twin [rvt_twin $name]
    if {$twin eq ""} continue
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend candidates [list $slack $inst $master $twin]
  }
  return [lsort -real -decreasing -index 0 $candidates]
}

# Flavour of each spare group by the setup slack around it
# A group within RADIUS um of a register whose data input has less than
# THRESHOLD ps of setup at the slow corner stays in LVT, where a later change
# into it would need the speed, and goes to RVT otherwise. The groups have
# no load, so timing does not move.
proc set_spare_flavours {radius threshold setup_scene report} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set groups [dict create]
  set others {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set centre [list [expr {[$box xCenter] / double($unit)}] [expr {[$box yCenter] / double($unit)}]]
    if {[is_spare $inst]} {
      dict lappend groups [regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] {}] [list $inst {*}$centre]
    } elseif {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"} {
      lappend others [list $inst {*}$centre]
    }
  }
  set file [open $report w]
  puts $file [format "%-20s %9s %9s %12s %8s" group x_um y_um worst_ps flavour]
  set counts [dict create L 0 R 0]
  dict for {group cells} $groups {
    set x [tcl::mathop::/ [tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] [llength $cells]]
    set y [tcl::mathop::/ [tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 2 }]] [llength $cells]]
    set worst 1e9
    foreach other $others {
      lassign $other inst other_x other_y
      if {hypot($other_x - $x, $other_y - $y) > $radius} continue
      set slack [get_property [get_pins [$inst getName]/D] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    set flavour [expr {$worst < $threshold ? "L" : "R"}]
    foreach cell $cells {
      set inst [lindex $cell 0]
      regsub {_[A-Z]+$} [[$inst getMaster] getName] _$flavour name
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        error "no cell $name for spare [$inst getName]"
      }
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch $kept
    }
    dict incr counts $flavour
    set shown [expr {$worst < 1e9 ? [format %.1f $worst] : "none"}]
    puts $file [format "%-20s %9.2f %9.2f %12s %8s" $group $x $y $shown ${flavour}VT]
  }
  puts $file "groups LVT [dict get $counts L] RVT [dict get $counts R]"
  close $file
  puts "Spare groups: [dict get $counts L] in LVT, [dict get $counts R] in RVT"
}

# Swaps a group of cells and keeps the swap only where setup at the slow
# corner and hold at the fast one stay at or above their floors. A group
# that breaks a floor is split in halves until the cells that break it are
# found and left as they were.
proc swap_group {group setup_floor hold_floor setup_scene hold_scene} {
  foreach candidate $group {
    lassign $candidate slack inst master twin
    $inst swapMaster $twin
  }
  set setup [sta::worst_slack -max -scene $setup_scene]
  set hold [sta::worst_slack -min -scene $hold_scene]
  if {$setup >= $setup_floor && $hold >= $hold_floor} {
    return [llength $group]
  }
  foreach candidate $group {
    lassign $candidate slack inst master twin
    $inst swapMaster $master
  }
  if {[llength $group] == 1} {
    return 0
  }
  set middle [expr {[llength $group] / 2}]
  set swapped [swap_group [lrange $group 0 [expr {$middle - 1}]] $setup_floor $hold_floor $setup_scene $hold_scene]
  incr swapped [swap_group [lrange $group $middle end] $setup_floor $hold_floor $setup_scene $hold_scene]
  return $swapped
}

# Swaps cells to RVT, those with the most setup slack first, for as long as
# setup and hold keep their margins. The floors never lie above the slack
# that the frozen layout already has.
proc recover_leakage {setup_margin hold_margin setup_scene hold_scene {group_size 256} {kept {}}} {
  set setup_floor [expr {min($setup_margin, [sta::worst_slack -max -scene $setup_scene])}]
  set hold_floor [expr {min($hold_margin, [sta::worst_slack -min -scene $hold_scene])}]
  puts [format "Leakage recovery: setup floor %.1f ps at %s, hold floor %.1f ps at %s" \
    $setup_floor $setup_scene $hold_floor $hold_scene]
  set candidates [leakage_candidates $kept]
  set swapped 0
  for {set first 0} {$first < [llength $candidates]} {incr first $group_size} {
    set group [lrange $candidates $first [expr {$first + $group_size - 1}]]
    incr swapped [swap_group $group $setup_floor $hold_floor $setup_scene $hold_scene]
  }
  puts [format "Leakage recovery: %d of %d candidates swapped to RVT, setup %.1f ps, hold %.1f ps" \
    $swapped [llength $candidates] [sta::worst_slack -max -scene $setup_scene] [sta::worst_slack -min -scene $hold_scene]]
  return $swapped
}

# Vt mix report: cells of each flavour, taps and fill left out as in the
# stage figures
proc write_vt_mix {report label} {
  set shares [vt_shares {L R SL}]
  set file [open $report a]
  puts $file [format "%-8s LVT %5.1f%%  RVT %5.1f%%  SLVT %5.1f%%" $label \
    [dict get $shares L] [dict get $shares R] [dict get $shares SL]]
  close $file
}
