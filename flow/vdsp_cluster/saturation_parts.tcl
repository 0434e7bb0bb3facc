set ::clock_tree_built 1
source flow/vdsp_cluster/setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CLUSTER_SPEF)

# SLACK BY PART
# Into each part's sixteen output data registers and into bit 0 alone, at
# one corner a session: setup at the slow corner, hold at the fast one
set corner [lindex $corners 0]
set kind [dict get {slow max fast min} $corner]
set registers [output_data_registers]
set report [open $::env(REPORT_FILE) w]
puts $report "corner $corner, [dict get {max setup min hold} $kind] slack in ps"
puts $report [format "%-5s %9s %9s" part worst bit0]
for {set part 0} {$part < 8} {incr part} {
  set worst 1e9
  for {set index 0} {$index < 16} {incr index} {
    set slack [get_property [get_pins [[lindex $registers [expr {$part * 16 + $index}]] getName]/D] slack_$kind]
    if {$slack eq ""} {
      error "part $part bit $index has no $kind slack"
    }
    if {$index == 0} {
      set bit_zero $slack
    }
    set worst [expr {min($worst, $slack)}]
  }
  puts $report [format "%-5d %9.1f %9.1f" $part $worst $bit_zero]
}
close $report
set paths [open [file rootname $::env(REPORT_FILE)]_paths.txt w]
for {set part 0} {$part < 8} {incr part} {
  puts $paths "part $part, bit 0"
  puts $paths [sta::redirect_string_begin; report_checks -path_delay $kind -to [get_pins [[lindex $registers [expr {$part * 16}]] getName]/D] -fields {cap slew input_pins} -digits 1; sta::redirect_string_end]
}
close $paths
