set ::clock_tree_built 1
source flow/vdsp_cluster/setup.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set parts 8
set part_bits 16
set reports $::env(REPORTS_DIR)

# OUTPUT DATA REGISTERS
# Found from the m_axis_tdata ports, bit by bit
set registers [output_data_registers]

# MAPPING TABLE
set table {}
set file [open $::env(MAPPING_TABLE)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "part\t*" $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "mapping row '$line' has [llength $fields] fields, not 4"
  }
  lappend table $fields
}
close $file

# SPARE GATES
# Every gate of the table is a free combinational spare: each input on its
# group's tie net, the output open, used once. Spare flops stay free.
proc tie_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
  }
  return ""
}

set taken [dict create]
foreach row $table {
  lassign $row part gate cell pins
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || ![is_spare $inst]} {
    error "part $part $gate: $cell is not a spare cell"
  }
  if {[[$inst getMaster] isSequential] || [string match TIE* [[$inst getMaster] getName]]} {
    error "part $part $gate: $cell is a flop or a tie"
  }
  if {[dict exists $taken $cell]} {
    error "part $part $gate: $cell is taken twice"
  }
  dict set taken $cell $part
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [tie_net $iterm] eq ""} {
      error "part $part $gate: $cell/[[$iterm getMTerm] getName] is not tied"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      error "part $part $gate: $cell/[[$iterm getMTerm] getName] has a load"
    }
  }
}

# REWIRING
# A part's signals are the data into its sixteen registers, d0 to d15, and
# the gates' outputs, named after the gates. dK.early is the same bit ahead
# of the buffers in front of register K (hold buffers mostly), and
# dK.inverse its complement ahead of the inverter before them. The output
# named bit0 takes the place of d0 at bit 0's register.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc data_signal {part name} {
  if {![regexp {^d([0-9]+)(\.early|\.inverse)?$} $name -> index tap]} {
    return ""
  }
  set register [lindex $::registers [expr {$part * $::part_bits + $index}]]
  set net [[$register findITerm D] getNet]
  if {$tap eq ""} {
    return $net
  }
  while {[regexp {^(BUF|HB)} [[[[driver $net] getInst] getMaster] getName]]} {
    set net [[[driver $net] getInst] findITerm A]
    set net [$net getNet]
  }
  if {$tap eq ".inverse"} {
    set inst [[driver $net] getInst]
    if {![string match INV* [[$inst getMaster] getName]]} {
      error "part $part: $name has no inverter ahead of it"
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set changed [dict create]
set created 0
for {set part 0} {$part < $parts} {incr part} {
  set signals [dict create]
  set rows [lsearch -all -inline -index 0 -exact $table $part]
  if {![llength $rows]} {
    error "part $part has no gates in the table"
  }
  foreach row $rows {
    lassign $row - gate cell pins
    [$block findInst $cell] setDoNotTouch 0
    foreach pin $pins {
      lassign [split $pin =] name signal
      set iterm [[$block findInst $cell] findITerm $name]
      if {$iterm eq "NULL"} {
        error "part $part $gate: $cell has no pin $name"
      }
      if {[$iterm isOutputSignal]} {
        if {[dict exists $signals $signal] || [data_signal $part $signal] ne ""} {
          error "part $part: $signal is driven twice"
        }
        set net [odb::dbNet_create $block saturation_${part}_$signal]
        incr created
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
        dict set signals $signal $net
        dict set changed [$net getName] gate
      }
    }
  }
  if {![dict exists $signals bit0]} {
    error "part $part: no gate drives bit0"
  }
  foreach row $rows {
    lassign $row - gate cell pins
    set inst [$block findInst $cell]
    foreach pin $pins {
      lassign [split $pin =] name signal
      set iterm [$inst findITerm $name]
      if {[$iterm isOutputSignal]} continue
      if {[dict exists $signals $signal]} {
        set net [dict get $signals $signal]
      } else {
        set net [data_signal $part $signal]
        if {$net eq ""} {
          error "part $part $gate: $signal is neither data nor a gate's output"
        }
        $net setDoNotTouch 0
        dict set changed [$net getName] data
      }
      set tie [tie_net $iterm]
      $tie setDoNotTouch 0
      dict set changed [$tie getName] tie
      $iterm disconnect
      $iterm connect $net
    }
  }
  set bit_zero [[lindex $registers [expr {$part * $part_bits}]] findITerm D]
  [$bit_zero getNet] setDoNotTouch 0
  dict set changed [[$bit_zero getNet] getName] data
  $bit_zero disconnect
  $bit_zero connect [dict get $signals bit0]
}

# Every changed net loses its wires and is routed again; the rest stays
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# OUTPUTS
write_def $::env(PATCHED_DEF)
write_db [file rootname $::env(PATCHED_DEF)].odb
set list [open $::env(CHANGED_NETS) w]
dict for {name kind} $changed {
  puts $list "$name $kind"
}
close $list

# Figures of the edit
set counts [dict create data 0 gate 0 tie 0]
dict for {name kind} $changed {
  dict incr counts $kind
}
set figures [open $reports/saturation_edit.txt w]
puts $figures "gates [llength $table]"
puts $figures "nets_created $created"
dict for {kind count} $counts {
  puts $figures "nets_${kind} $count"
}
puts $figures "nets_changed [dict size $changed]"
close $figures
