# Leakage at one corner with nothing switching: no constraints are read, so
# there is no clock, and every net's activity is zero. Each cell's leakage
# comes from the power report, and is summed by flavour and by class.
source flow/$::env(LEVEL)/setup.tcl
set_power_activity -global -activity 0
set corner [lindex $corners 0]

# CELL CLASS
proc cell_class {inst master_name} {
  if {[string match spare_* [$inst getName]]} {
    return spare
  }
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    return physical
  }
  if {[regexp {^(DFF|SDF|DH|DL|ICG)} $master_name]} {
    return register
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return clock
    }
  }
  return logic
}

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    return $vt
  }
  return -
}

# LEAKAGE BY CELL
# The power report lists each cell with its internal, switching, leakage
# and total power in watts.
set report [sta::redirect_string_begin]
report_power -corner $corner -instances [get_cells *] -digits 6
set report [sta::redirect_string_end]
set leakage_of [dict create]
foreach line [split $report \n] {
  if {[regexp {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*$} $line -> leakage name] && [string is double -strict $leakage]} {
    dict set leakage_of $name $leakage
  }
}

# SUMS
set counts [dict create]
set sums [dict create]
set total 0.0
set unreported 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set class [cell_class $inst $master_name]
  set key [list $class [flavour $master_name] [expr {$class eq "macro" ? $master_name : "-"}]]
  if {[dict exists $leakage_of $name]} {
    set leakage [dict get $leakage_of $name]
  } elseif {$class eq "physical"} {
    set leakage 0.0
  } else {
    incr unreported
    continue
  }
  dict incr counts $key
  if {![dict exists $sums $key]} {
    dict set sums $key 0.0
  }
  dict set sums $key [expr {[dict get $sums $key] + $leakage}]
  set total [expr {$total + $leakage}]
}
if {$unreported > 0} {
  error "$unreported cells have no line in the power report"
}

# REPORT
set out [open $::env(REPORT_FILE) w]
puts $out "level $::env(LEVEL)"
puts $out "database $::env(STAGE_INPUT)"
puts $out "corner $corner"
puts $out [format "%-9s %-7s %-16s %7s %14s" class flavour macro cells leakage_mw]
foreach key [lsort [dict keys $counts]] {
  lassign $key class vt macro
  puts $out [format "%-9s %-7s %-16s %7d %14.6f" $class $vt $macro [dict get $counts $key] [expr {1e3 * [dict get $sums $key]}]]
}
puts $out [format "total %.6f mW" [expr {1e3 * $total}]]
close $out
