# The changed nets' new routes go into the edited database, whose other
# wires were never written out and read again
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [dict create]
set file [open $::env(CHANGED_NETS)]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set changed [lindex $line 0] 1
  }
}
close $file

# ROUTES FROM THE SCRATCH SESSION
# Each changed net's entry of the routed DEF's NETS section, joined into
# one line
set routes [dict create]
set file [open $::env(ROUTED_DEF)]
set inside 0
set entry ""
while {[gets $file line] >= 0} {
  if {!$inside} {
    set inside [regexp {^NETS [0-9]+ ;} $line]
    continue
  }
  if {[string match "END NETS*" $line]} break
  append entry " " [string trim $line]
  if {[string index $entry end] eq ";"} {
    set name [lindex $entry 1]
    if {[dict exists $changed $name]} {
      dict set routes $name $entry
    }
    set entry ""
  }
}
close $file

# DEF names escape brackets and such; the database holds them plain
proc plain {name} {
  regsub -all {\\(.)} $name {\1}
}

set encoder [odb::dbWireEncoder]
set encoded 0
dict for {name entry} $routes {
  set net [$block findNet [plain $name]]
  if {$net eq "NULL"} {
    error "changed net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has wires"
  }
  set start [string first "+ ROUTED " $entry]
  if {$start < 0} continue
  set tokens [regexp -all -inline {\S+} [string range $entry [expr {$start + 9}] end]]
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  set x 0
  set y 0
  set index 0
  set layer [$tech findLayer [lindex $tokens 0]]
  $encoder newPath $layer ROUTED
  incr index
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    switch -- $token {
      ( {
        set new_x [lindex $tokens [expr {$index + 1}]]
        set new_y [lindex $tokens [expr {$index + 2}]]
        if {[lindex $tokens [expr {$index + 3}]] ne ")"} {
          error "net $name: point with an extension"
        }
        if {$new_x ne "*"} { set x $new_x }
        if {$new_y ne "*"} { set y $new_y }
        $encoder addPoint $x $y
        incr index 4
      }
      RECT {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 7
      }
      NEW {
        set layer [$tech findLayer [lindex $tokens [expr {$index + 1}]]]
        if {$layer eq "NULL"} {
          error "net $name: no layer [lindex $tokens [expr {$index + 1}]]"
        }
        $encoder newPath $layer ROUTED
        incr index 2
      }
      + - ; {
        break
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "net $name: unknown via or keyword $token"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
  incr encoded
}
puts "routes encoded $encoded of [dict size $changed] changed nets"

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
