# SRAM PATHS
# The worst setup and hold into the SRAMs' inputs and out of their read
# ports, on a routed top at one corner (one corner a session), timed with
# the mode's constraints on the flow's extraction. The full path of each
# worst one follows, so that the SRAM's derated check can be read in it.
# Reads STAGE_INPUT (the routed database), CLUSTER_SPEF, CLUSTER_SDC and
# REPORT_FILE.
set ::clock_tree_built 1
source flow/vdsp_cluster/setup.tcl
set_propagated_clock [all_clocks]
set corner [lindex $corners 0]
read_spef $::env(CLUSTER_SPEF)

set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $macros] != 8} {
  error "expected 8 SRAMs, found [llength $macros]"
}
set inputs {}
set clocks {}
foreach macro $macros {
  set name [get_full_name $macro]
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input"} {
      if {[get_property $pin is_clock]} {
        lappend clocks $pin
      } else {
        lappend inputs $pin
      }
    }
  }
}

proc worst {kind args} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] != 1} {
    error "no $kind path [join $args]"
  }
  set path [lindex $ends 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(REPORT_FILE) w]
puts $out "database $::env(STAGE_INPUT)"
puts $out "constraints $::env(CLUSTER_SDC)"
puts $out "corner $corner"
puts $out [format "%-6s %-5s %10s  %s" path check slack_ps "startpoint -> endpoint"]
foreach {label check delay where} [list into setup max [list -to $inputs] into hold min [list -to $inputs] \
                                     out setup max [list -from $clocks] out hold min [list -from $clocks]] {
  lassign [worst $delay {*}$where] slack from to
  puts $out [format "%-6s %-5s %10.1f  %s -> %s" $label $check $slack $from $to]
}
foreach {kind where} [list max [list -to $inputs] min [list -to $inputs] max [list -from $clocks] min [list -from $clocks]] {
  puts $out ""
  puts $out [sta::redirect_string_begin][report_checks -path_delay $kind {*}$where -format full_clock_expanded][sta::redirect_string_end]
}
close $out
