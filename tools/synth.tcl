set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers keep their names and are never joined or dropped for being
# constant or equal, so that sign-off's check of the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_RTL)
link_design

# Instantiated clock gates stay, also one whose enable turns out constant
set clock_gates {}
foreach cell [get_cells -hierarchical -filter "defined(liberty_cell)"] {
  if {[string match ICG* [get_name [get_property $cell liberty_cell]]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# CONSTRAINTS
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# The inner stages go to SYNTH_STAGES: they guide the equivalence proof
# (tools/equiv.sh) and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# REPORTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

write_netlist -flat $::env(SYNTH_NETLIST)
