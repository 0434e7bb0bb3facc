# Clock arrival at a pin, midway between early and late
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Registers at the ports
# Cells fed by an input other than the clock and scan enable, and those that
# drive an output, by their clock pins; clock gates among them.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en}} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  dict values $pins
}

# Register and SRAM clock arrivals
# The top's registers against their mean, the port registers' worst offset
# from it, and how far each SRAM's clock leads the registers within reach of
# it. Writes STAGE_arrivals.txt and returns its figures.
proc write_clock_arrivals {stage folder scenes sram_master {reach 40.0}} {
  set block [ord::get_db_block]
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [all_clocks]] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    dict set registers [get_full_name $pin] [list $pin [instance_centre $inst]]
  }
  set ports [lmap pin [port_register_clock_pins] { get_full_name $pin }]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams $inst
    }
  }

  set figures {}
  set lines {}
  foreach scene $scenes {
    set arrivals {}
    dict for {name entry} $registers {
      set time [clock_pin_arrival [lindex $entry 0] $scene]
      if {$time ne ""} {
        dict set arrivals $name $time
      }
    }
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offsets {}
    foreach name $ports {
      if {[dict exists $arrivals $name]} {
        lappend offsets [expr {[dict get $arrivals $name] - $mean}]
      }
    }
    lappend figures register_arrival_mean_${scene}_ps [format %.1f $mean] \
      register_arrival_spread_${scene}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]] \
      port_register_early_${scene}_ps [format %.1f [tcl::mathfunc::min {*}$offsets]] \
      port_register_late_${scene}_ps [format %.1f [tcl::mathfunc::max {*}$offsets]]

    set leads {}
    foreach inst $srams {
      set place [instance_centre $inst]
      set near {}
      dict for {name entry} $registers {
        lassign [lindex $entry 1] x y
        if {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) <= $reach} {
          lappend near [dict get $arrivals $name]
        }
      }
      set sram_time [clock_pin_arrival [get_pins [$inst getName]/clk] $scene]
      if {![llength $near] || $sram_time eq ""} {
        lappend lines "$scene [$inst getName]: no clock or no registers within $reach um"
        continue
      }
      set lead [expr {[tcl::mathop::+ {*}$near] / [llength $near] - $sram_time}]
      lappend leads $lead
      lappend lines [format "%s %s: clock at %.1f ps, %.1f ps ahead of %d registers" \
        $scene [$inst getName] $sram_time $lead [llength $near]]
    }
    if {[llength $leads]} {
      lappend figures sram_lead_min_${scene}_ps [format %.1f [tcl::mathfunc::min {*}$leads]] \
        sram_lead_max_${scene}_ps [format %.1f [tcl::mathfunc::max {*}$leads]]
    }
  }

  set file [open $folder/${stage}_arrivals.txt w]
  foreach {name value} $figures {
    puts $file "$name $value"
    puts "$stage $name $value"
  }
  foreach line $lines {
    puts $file $line
  }
  close $file
  return $figures
}

# Least insertion delay of a block's Liberty view at 30 ps of clock slew
# Midway between the table's entries at 20 and 40 ps, from the rise table of
# its min_clock_tree_path.
proc least_insertion_delay {liberty_file} {
  set file [open $liberty_file]
  set text [read $file]
  close $file
  set pattern {timing_type : min_clock_tree_path;\s*cell_rise[^v]*values\("([^"]*)"\)}
  if {![regexp $pattern $text -> values]} {
    error "$liberty_file has no min_clock_tree_path"
  }
  set values [split $values ,]
  expr {([lindex $values 3] + [lindex $values 4]) / 2.0}
}
