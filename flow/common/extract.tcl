# EXTRACTION FOR THE TOP'S RECOVERY
# OpenROAD's own extractor with the kit's rules, on the routed DEF. The
# router's extraction read the top's long spine nets light: one merge path
# timed +25.6 ps on it and 0.0 ps on this extraction, and a recovery timed
# on the router's figures missed setup in sign-off. The vias get the
# resistance that the kit's RC file gives them, which the technology LEF
# leaves out. Reads EXTRACT_LEFS, EXTRACT_DEF and EXTRACT_SPEF.
set kit $::env(PLATFORM_DIR)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance in the kit's RC file is in kohm a cut; the technology
# takes ohms.
set rc [open $kit/setRC.tcl]
set vias 0
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kohm}]
    incr vias
  }
}
close $rc
if {$vias == 0} {
  error "no via resistance in $kit/setRC.tcl"
}
puts "via resistance set on $vias via layers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
