# PATH CLASSES
# The setup endpoints of a stage's database at the slow corner with less
# than SLACK_LIMIT ps of slack, one line each with its slack, endpoint and
# startpoint, for flow/common/path_classes.py to group by class. Placement
# stages are timed on estimated wires, later ones on global routes or, with
# STAGE_SPEF, on the extraction. Reads LEVEL, STAGE_INPUT, SLACK_LIMIT and
# REPORT_FILE; ideal clocks before the tree unless the stage has one.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
source flow/$::env(LEVEL)/setup.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}
set limit $::env(SLACK_LIMIT)
set out [open $::env(REPORT_FILE) w]
puts $out "database $::env(STAGE_INPUT)"
puts $out "worst [format %.1f [sta::worst_slack -max -scene slow]]"
set count 0
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $limit -sort_by_slack] {
  puts $out [format "path %.1f %s %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
               [get_full_name [get_property $path startpoint]]]
  incr count
}
puts $out "endpoints $count"
close $out
