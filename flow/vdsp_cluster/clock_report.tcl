# CLOCK TREE REPORT
# Tree buffers, the insertion delay of the top's registers and tile clock
# pins, and the power of the clock network at one corner, on a routed top
# with its extraction. Reads STAGE_INPUT, CLUSTER_SPEF and REPORT_FILE.
set ::clock_tree_built 1
source flow/vdsp_cluster/setup.tcl
set_propagated_clock [all_clocks]
set corner [lindex $corners 0]
read_spef $::env(CLUSTER_SPEF)
set block [ord::get_db_block]

# Buffers and inverters that drive a clock net
set buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|CKINV|INV|HB)} $master]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr buffers
    }
  }
}

# Insertion delay, late edge, of every register and macro clock pin
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [all_clocks]] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]

set report [open $::env(REPORT_FILE) w]
puts $report "corner $corner"
puts $report "clock_buffers $buffers"
puts $report [format "insertion_ps %.1f %.1f" [lindex $arrivals 0] [lindex $arrivals end]]
puts $report [format "insertion_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $report "clock_pins [llength $arrivals]"
close $report
report_power -scene $corner >> $::env(REPORT_FILE)
