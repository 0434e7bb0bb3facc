set corner $::env(FLAT_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set kit $::env(PLATFORM_DIR)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# The kit's libraries count time in ps
proc ps {time} {
  format %.1f $time
}

# LIBRARIES
# One corner a session. The SRAM has a typical view only, which the SDC
# derates.
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

# DESIGN
# Both levels' netlists, the tile's as the module that every copy
# instantiates, linked with the hierarchy kept so that each copy's
# parasitics go in by its instance path.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier vdsp_cluster

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == vdsp_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 16} {
  error "[llength $tiles] tile instances linked, 16 expected"
}

proc read_parasitics {tiles} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}

# CONSTRAINTS
# The top's functional SDC counts port budgets from the mean arrival once
# the tree is built, which needs the parasitics; its set_load is timed
# wrongly until they are read again.
read_parasitics $tiles
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics $tiles

# REGISTER ARRIVALS
# Midway between early and late, as the SDC's at_mean_arrival takes them
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set register_clock {}
set top_registers {}
foreach pin [all_registers -clock_pins -edge_triggered -clock [all_clocks]] {
  set name [get_full_name [get_cells -of_objects $pin]]
  dict set register_clock $name $pin
  if {![regexp {^u_tile_\d+/} $name] && ![get_property [get_cells -of_objects $pin] is_macro]} {
    dict set top_registers $name [arrival $pin]
  }
}
if {![dict size $top_registers]} {
  error "no register of the top's own"
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set top_mean [mean [dict values $top_registers]]
set all_mean [mean [lmap pin [dict values $register_clock] { arrival $pin }]]

# PORT BUDGETS
# The SDC counts the port budgets from the register nearest the mean
# arrival of the registers it sees. Sign-off sees the top's own, with the
# tiles as macros; here it sees the tiles' too, which moved the mean by 29
# to 48 ps on the top's first clock tree. The budgets are set again from
# the top register nearest the top's own mean, so that ports are timed as
# sign-off times them.
set ranked [lmap {name time} $top_registers { list [expr {abs($time - $top_mean)}] $name }]
set reference [dict get $register_clock [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]]
write_sdc -digits 6 $reports/flat_${corner}_as_read.sdc
set file [open $reports/flat_${corner}_as_read.sdc]
set port_budgets {}
set budget_lines {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_(input|output)_delay .* -reference_pin \[get_pins \{[^\}]*\}\] \[get_ports \{([^\}]*)\}\]$} $line -> kind port]} {
    dict set port_budgets $port $kind 1
    lappend budget_lines $line
  }
}
close $file
if {![dict size $port_budgets]} {
  error "no port budget against a reference pin in the SDC as read"
}
dict for {port kinds} $port_budgets {
  foreach kind [dict keys $kinds] {
    unset_${kind}_delay -clock [get_clocks clk] [get_ports $port]
  }
}
foreach line $budget_lines {
  regsub {\[get_pins \{[^\}]*\}\]} $line {$reference} command
  eval $command
}
puts "port budgets of [dict size $port_budgets] ports from [get_full_name $reference]"

# ANNOTATION
# Every net that has a load and a switching driver must have parasitics.
# Tie cells and drivers with no load are left out, as the estimates leave
# them without.
set annotation_report $reports/flat_${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set file [open $annotation_report]
set lines [split [read $file] "\n"]
close $file
set declared {}
set listed {none {} partial {}}
set section ""
foreach line $lines {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    dict set declared $section $count
  } elseif {[string trim $line] ne ""} {
    if {$section eq ""} {
      error "unread line in $annotation_report: $line"
    }
    dict lappend listed $section [string trim $line]
  }
}
foreach section {none partial} {
  if {![dict exists $declared $section] || [dict get $declared $section] != [llength [dict get $listed $section]]} {
    error "unread $section section in $annotation_report"
  }
}
set unannotated {}
foreach driver [dict get $listed none] {
  set pin [get_pins $driver]
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set net [get_nets -of_objects $pin]
  if {$net eq "" || ![llength [get_pins -of_objects $net -filter "direction == input"]]} continue
  lappend unannotated $driver
}
set partially [llength [dict get $listed partial]]

# SLACK
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set register_paths {}
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $kind path between registers"
  }
  dict set register_paths $kind [get_property $path slack]
}
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $reports/flat_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} > $reports/flat_${corner}_hold.rpt

# TILE BOUNDARY
# Paths into a tile through any pin but its clock, and out of it
set into {}
set out_of {}
foreach pin [get_pins -of_objects [get_cells $tiles]] {
  set direction [get_property $pin direction]
  if {$direction eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
    lappend into $pin
  } elseif {$direction eq "output"} {
    lappend out_of $pin
  }
}
set crossing {}
file delete $reports/flat_${corner}_boundary.rpt
foreach {direction pins} [list into $into out_of $out_of] {
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $kind path $direction the tiles"
    }
    dict set crossing ${direction}_$kind [get_property $path slack]
    report_checks -path_delay $delay -through $pins -group_path_count 5 -fields {fanout capacitance slew} \
      >> $reports/flat_${corner}_boundary.rpt
  }
}

# PORT REGISTER SKEW
# Sign-off times the top with each tile as a macro, so it never sees the
# tiles' port registers against the top's own. Both sides of the tile's
# port budgets count from the mean arrival, so the tiles' registers at the
# bc_*, rst_n and res_* pins must stand within the same 30 ps of the mean
# of the top's registers that sign-off asks of the top's.
set skew_limit 30.0
set skew_report [open $reports/flat_${corner}_port_registers.rpt w]
puts $skew_report "mean clock arrival: top's registers [ps $top_mean] ps, all registers [ps $all_mean] ps"
set worst_skew 0.0
foreach tile $tiles {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    set name [get_property $pin lib_pin_name]
    if {[string match bc_* $name] || $name eq "rst_n"} {
      lappend inputs $pin
    } elseif {[string match res_* $name]} {
      lappend outputs $pin
    }
  }
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock $name]} {
      dict set registers $name [expr {[arrival [dict get $register_clock $name]] - $top_mean}]
    }
  }
  if {![dict size $registers]} {
    error "no port register found in $tile"
  }
  set offsets [dict values $registers]
  set early [tcl::mathfunc::min {*}$offsets]
  set late [tcl::mathfunc::max {*}$offsets]
  set worst_skew [expr {max($worst_skew, abs($early), abs($late))}]
  puts $skew_report "$tile: [dict size $registers] port registers, [ps $early] to [ps $late] ps from the top's mean"
}
close $skew_report

# VERDICT
set figures [list \
  setup_wns_ps [ps $setup_wns] setup_tns_ps [ps $setup_tns] \
  hold_wns_ps [ps $hold_wns] hold_tns_ps [ps $hold_tns] \
  register_setup_ps [ps [dict get $register_paths setup]] register_hold_ps [ps [dict get $register_paths hold]] \
  into_tiles_setup_ps [ps [dict get $crossing into_setup]] into_tiles_hold_ps [ps [dict get $crossing into_hold]] \
  out_of_tiles_setup_ps [ps [dict get $crossing out_of_setup]] out_of_tiles_hold_ps [ps [dict get $crossing out_of_hold]] \
  top_register_mean_ps [ps $top_mean] all_register_mean_ps [ps $all_mean] \
  tile_port_register_skew_ps [ps $worst_skew] \
  unannotated_nets [llength $unannotated] partially_annotated_nets $partially]
set file [open $reports/flat_${corner}_figures.txt w]
foreach {name value} $figures {
  puts $file "$name $value"
  puts "flat $corner $name $value"
}
close $file

# The pair keeps 5 ps of setup at SS, the floor from which each level's
# own setup floor is derived
set setup_floor [expr {$corner eq "slow" ? 5.0 : 0.0}]
set faults {}
if {$setup_wns < $setup_floor} {
  lappend faults "setup [ps $setup_wns] ps is under its floor of [ps $setup_floor] ps, tiles' boundary [ps [dict get $crossing into_setup]] in and [ps [dict get $crossing out_of_setup]] out"
}
if {$hold_wns < 0} {
  lappend faults "hold misses by [ps [expr {-$hold_wns}]] ps, tiles' boundary [ps [dict get $crossing into_hold]] in and [ps [dict get $crossing out_of_hold]] out"
}
if {$worst_skew > $skew_limit} {
  lappend faults "a tile's port register stands [ps $worst_skew] ps from the top's mean arrival, over $skew_limit"
}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] loaded nets without parasitics, driven by [lrange $unannotated 0 2]"
}
if {[llength $faults]} {
  puts "flat timing $corner: FAIL ([join $faults {; }])"
  exit 1
}
puts "flat timing $corner: PASS"
