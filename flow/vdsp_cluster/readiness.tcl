# READINESS OF THE SPARE CELLS
# The output data registers behind m_axis_tdata, the spare cells within
# RADIUS of them by type, and a trial of the planned metal-only change
# built from those spares in this session alone: for each 16-bit part, a
# detect of 0x8000 and an OR into bit 0. Slack before the change is timed
# on the routed extraction; the change's cost is the difference of two
# timings on placement estimates, before and after the rewiring, added to
# it. One corner a session: setup at the slow corner, hold at the fast one.
# Reads STAGE_INPUT, CLUSTER_SPEF and REPORT_FILE; writes no database.
set ::clock_tree_built 1
source flow/vdsp_cluster/setup.tcl
set_propagated_clock [all_clocks]
set corner [lindex $corners 0]
set kind [dict get {slow max fast min} $corner]
read_spef $::env(CLUSTER_SPEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set radius 15.0
set parts 8
set part_bits 16
set extracted [dict create]
set estimated_before [dict create]
set farthest_gate [dict create]
set part_group [dict create]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {[$box xCenter] / double($::unit)}] [expr {[$box yCenter] / double($::unit)}]
}

proc distance {from to} {
  expr {hypot([lindex $from 0] - [lindex $to 0], [lindex $from 1] - [lindex $to 1])}
}

proc data_slack {inst} {
  set slack [get_property [get_pins [$inst getName]/D] slack_$::kind]
  if {$slack eq ""} {
    error "[$inst getName]/D has no $::kind slack"
  }
  return $slack
}

# OUTPUT DATA REGISTERS
# The register behind each bit of m_axis_tdata, through its port buffer
set registers {}
for {set bit 0} {$bit < $parts * $part_bits} {incr bit} {
  set starts [get_fanin -to [get_ports "m_axis_tdata\[$bit\]"] -startpoints_only -only_cells]
  set found {}
  foreach cell $starts {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "m_axis_tdata\[$bit\] comes from [llength $found] registers"
  }
  dict set registers $bit [lindex $found 0]
}

# SPARE CELLS
set spares {}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    regsub {^(.*)_([a-z0-9]+)_[0-9]+$} [$inst getName] {\2} type
    lappend spares [list $inst $type [centre $inst]]
  }
}
if {![llength $spares]} {
  error "the top has no spare cells"
}

proc near_part {place part} {
  for {set index 0} {$index < $::part_bits} {incr index} {
    if {[distance $place [centre [dict get $::registers [expr {$part * $::part_bits + $index}]]]] <= $::radius} {
      return 1
    }
  }
  return 0
}

set report [open $::env(REPORT_FILE) w]
puts $report "corner $corner, [dict get {max setup min hold} $kind] slack in ps, spares within $radius um"
set all_near [dict create]
for {set part 0} {$part < $parts} {incr part} {
  set near [dict create]
  foreach spare $spares {
    lassign $spare inst type place
    if {[near_part $place $part]} {
      dict incr near $type
      dict set all_near [$inst getName] $type
    }
  }
  set worst 1e9
  for {set index 0} {$index < $part_bits} {incr index} {
    set worst [expr {min($worst, [data_slack [dict get $registers [expr {$part * $part_bits + $index}]]])}]
  }
  dict set extracted $part $worst
  puts $report [format "part %d  bits %3d-%3d  worst %7.1f  spares %s" $part [expr {$part * $part_bits + $part_bits - 1}] \
    [expr {$part * $part_bits}] $worst [join [lmap {type count} [lsort -stride 2 $near] { string cat $type=$count }] " "]]
}
set totals [dict create]
foreach type [dict values $all_near] {
  dict incr totals $type
}
puts $report "spares within $radius um of any output data register: [dict size $all_near], \
[join [lmap {type count} [lsort -stride 2 $totals] { string cat $type=$count }] { }]"

# TRIAL CHANGE
# Bit 0 becomes d0 | (d15 & !d14 & ... & !d1), which is d0 | detect, since
# with d0 high the part is not 0x8000: four NOR3 and a NOR2 take bits 1 to
# 14, two NAND3 join them with bit 15, and an OAI21 with an inverted d0
# gives the new bit 0. Each gate is the nearest free spare of its type to
# the registers whose bits it reads. The NOR and NAND gates come from the
# part's own group, matched to it among the groups whose cells all lie
# within reach of its registers; the inverter and the OAI21 stand by bit 0.
estimate_parasitics -placement
for {set part 0} {$part < $parts} {incr part} {
  set worst 1e9
  for {set index 0} {$index < $part_bits} {incr index} {
    set worst [expr {min($worst, [data_slack [dict get $registers [expr {$part * $part_bits + $index}]]])}]
  }
  dict set estimated_before $part $worst
}

set used {}
set groups [dict create]
foreach spare $spares {
  lassign $spare inst type place
  dict lappend groups [regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] {}] $spare
}

proc part_centre {part} {
  set x 0.0
  set y 0.0
  for {set index 0} {$index < $::part_bits} {incr index} {
    lassign [centre [dict get $::registers [expr {$part * $::part_bits + $index}]]] register_x register_y
    set x [expr {$x + $register_x / $::part_bits}]
    set y [expr {$y + $register_y / $::part_bits}]
  }
  list $x $y
}

# Whole groups for the parts, by matching each part to a free group whose
# cells all lie within reach of its registers, nearest first
proc group_candidates {part} {
  set found {}
  dict for {group cells} $::groups {
    set within 1
    foreach cell $cells {
      if {![near_part [lindex $cell 2] $part]} {
        set within 0
        break
      }
    }
    if {$within} {
      lappend found [list $group [distance [lindex [lindex $cells 0] 2] [part_centre $part]]]
    }
  }
  lmap item [lsort -real -index 1 $found] { lindex $item 0 }
}

proc match_part {part seen_name} {
  upvar 1 $seen_name seen
  foreach group [dict get $::candidates $part] {
    if {[dict exists $seen $group]} continue
    dict set seen $group 1
    if {![dict exists $::group_part $group] || [match_part [dict get $::group_part $group] seen]} {
      dict set ::group_part $group $part
      return 1
    }
  }
  return 0
}

set candidates [dict create]
set group_part [dict create]
for {set part 0} {$part < $parts} {incr part} {
  dict set candidates $part [group_candidates $part]
  set seen [dict create]
  match_part $part seen
}
proc choose_group {part} {
  dict for {group owner} $::group_part {
    if {$owner == $part} {
      return $group
    }
  }
  return ""
}

proc take_spare {type part bits group} {
  set anchor {0 0}
  foreach bit $bits {
    lassign [centre [dict get $::registers [expr {$part * $::part_bits + $bit}]]] x y
    set anchor [list [expr {[lindex $anchor 0] + $x / [llength $bits]}] [expr {[lindex $anchor 1] + $y / [llength $bits]}]]
  }
  set best ""
  set best_distance 1e9
  foreach spare $::spares {
    lassign $spare inst spare_type place
    if {$spare_type ne $type || [$inst getName] in $::used || ![near_part $place $part]} continue
    set gap [distance $place $anchor]
    if {![string match $group* [$inst getName]]} {
      set gap [expr {$gap + 1e6}]
    }
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    return ""
  }
  lappend ::used [$best getName]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
        $iterm disconnect
      }
    }
  }
  return $best
}

proc wire {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set missing {}
set part_gates [dict create]
for {set part 0} {$part < $parts} {incr part} {
  set data {}
  for {set index 0} {$index < $part_bits} {incr index} {
    lappend data [[[dict get $registers [expr {$part * $part_bits + $index}]] findITerm D] getNet]
  }
  set gates {}
  set group [choose_group $part]
  dict set part_group $part [expr {$group eq "" ? "several" : $group}]
  foreach {type bits} {nor3 {1 2 3} nor3 {4 5 6} nor3 {7 8 9} nor3 {10 11 12} nor2 {13 14}
                       nand3 {1 2 3 4 5 6 7 8 9} nand3 {10 11 12 13 14 15} inv {0} oai21 {0}} {
    set inst [take_spare $type $part $bits [expr {$type in {inv oai21} ? "" : $group}]]
    if {$inst eq ""} {
      lappend missing "part $part $type"
      break
    }
    lappend gates $inst
  }
  if {[llength $gates] != 9} continue
  dict set part_gates $part $gates
  lassign $gates zero_a zero_b zero_c zero_d zero_e join_a join_b invert merge
  set zeros {}
  foreach gate [list $zero_a $zero_b $zero_c $zero_d $zero_e] first {1 4 7 10 13} {
    set net [odb::dbNet_create $block trial_${part}_[$gate getName]]
    set pins [expr {[string match *nor2* [$gate getName]] ? {A B} : {A B C}}]
    foreach pin $pins bit [lrange {0 1 2} 0 [expr {[llength $pins] - 1}]] {
      wire $gate $pin [lindex $data [expr {$first + $bit}]]
    }
    wire $gate Y $net
    lappend zeros $net
  }
  set joined_a [odb::dbNet_create $block trial_${part}_join_a]
  set joined_b [odb::dbNet_create $block trial_${part}_join_b]
  foreach pin {A B C} net [lrange $zeros 0 2] {
    wire $join_a $pin $net
  }
  foreach pin {A B C} net [list [lindex $zeros 3] [lindex $zeros 4] [lindex $data 15]] {
    wire $join_b $pin $net
  }
  wire $join_a Y $joined_a
  wire $join_b Y $joined_b
  set inverted [odb::dbNet_create $block trial_${part}_d0_n]
  wire $invert A [lindex $data 0]
  wire $invert Y $inverted
  set new_bit [odb::dbNet_create $block trial_${part}_bit0]
  wire $merge A1 $joined_a
  wire $merge A2 $joined_b
  wire $merge B $inverted
  wire $merge Y $new_bit
  set bit_zero [[dict get $registers [expr {$part * $part_bits}]] findITerm D]
  $bit_zero disconnect
  $bit_zero connect $new_bit
  set farthest 0.0
  foreach gate $gates {
    set nearest 1e9
    for {set index 0} {$index < $part_bits} {incr index} {
      set nearest [expr {min($nearest, [distance [centre $gate] [centre [dict get $registers [expr {$part * $part_bits + $index}]]]])}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  dict set farthest_gate $part $farthest
}

estimate_parasitics -placement
puts $report ""
puts $report [format "%-5s %9s %10s %10s %9s %11s %6s  %s" part extracted est_before est_after predicted farthest_um built group]
set ready 1
for {set part 0} {$part < $parts} {incr part} {
  if {![dict exists $farthest_gate $part]} {
    puts $report [format "%-5d %9.1f %10s %10s %9s %11s %6s" $part [dict get $extracted $part] - - - - no]
    set ready 0
    continue
  }
  set worst 1e9
  for {set index 0} {$index < $part_bits} {incr index} {
    set worst [expr {min($worst, [data_slack [dict get $registers [expr {$part * $part_bits + $index}]]])}]
  }
  set predicted [expr {[dict get $extracted $part] + $worst - [dict get $estimated_before $part]}]
  if {$predicted < 0} {
    set ready 0
  }
  puts $report [format "%-5d %9.1f %10.1f %10.1f %9.1f %11.1f %6s  %s" $part [dict get $extracted $part] \
    [dict get $estimated_before $part] $worst $predicted [dict get $farthest_gate $part] yes [dict get $part_group $part]]
}
set paths [open [file rootname $::env(REPORT_FILE)]_paths.txt w]
for {set part 0} {$part < $parts} {incr part} {
  if {![dict exists $farthest_gate $part]} continue
  puts $paths "part $part, bit 0"
  puts $paths [sta::redirect_string_begin; report_checks -path_delay $kind -to [get_pins [[dict get $registers [expr {$part * $part_bits}]] getName]/D] -fields {cap slew input_pins} -digits 1; sta::redirect_string_end]
}
close $paths

# VERDICT
foreach item $missing {
  puts $report "missing within $radius um: $item"
}
puts $report "readiness at $corner: [expr {$ready ? {READY} : {NOT READY}}]"
close $report
puts "readiness at $corner: [expr {$ready ? {READY} : {NOT READY}}]"
