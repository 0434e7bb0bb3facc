# Scan twin of a plain flop
# ASAP7's SDFH has only QN, as DFFHQN, so chains invert. No scan flop has an
# asynchronous reset: DFFASRHQN gets no twin.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> size library]} {
    return SDFHx${size}_$library
  }
  return ""
}

# Area added by the swap, um2
proc scan_swap_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set added 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} continue
    set scan_master [$db findMaster $twin]
    set added [expr {$added + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
  return $added
}

# Scan flop swap, names kept
# SI loops back to the flop's own QN until stitching, so that no input
# floats and the first placement sees no chain.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    set output [$scan_flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block ${name}_qn]
    }
    [$scan_flop findITerm SI] connect [$output getNet]
    incr swapped
  }
  global_connect
  foreach name $left {
    puts "Warning: no scan twin for sequential cell $name"
  }
  puts "Scan swap: $swapped flops, [llength $left] sequential cells left plain"
  return $swapped
}

# Instance centre, um
proc instance_centre {inst} {
  set box [$inst getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

# Snake order of {x y item} lists
# Bands of equal count run west to east and back, so an even count of bands
# starts and ends on the west side.
proc snake_order {items bands} {
  set sorted [lsort -real -index 1 $items]
  set count [llength $sorted]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -real $direction -index 0 [lrange $sorted $first $last]]
  }
  return $ordered
}

# Scan chains by placement
# One strip of equal count a chain, walked as a snake. A buffer drives each
# scan output in place of the tie cell that synthesis left there.
proc stitch_scan_chains {scan_inputs scan_outputs output_buffer flops_per_band} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![is_spare $inst]} {
      lappend flops [list {*}[instance_centre $inst] $inst]
    }
  }
  set chains [llength $scan_inputs]
  set flops [lsort -real -index 1 $flops]
  set count [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set bands [expr {max(2, 2 * round([llength $strip] / (2.0 * $flops_per_band)))}]
    set previous [[$block findBTerm [lindex $scan_inputs $chain]] getNet]
    foreach item [snake_order $strip $bands] {
      set tail [lindex $item 2]
      set scan_input [$tail findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$tail findITerm QN] getNet]
    }

    set port_net [[$block findBTerm [lindex $scan_outputs $chain]] getNet]
    if {[llength [$port_net getBTerms]] != 1} {
      error "[lindex $scan_outputs $chain] shares its net with another port"
    }
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach term [$driver getITerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
          incr used
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $output_buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$tail getLocation]
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $strip]
  }
  global_connect
  puts "Scan chains: [join $lengths {, }] flops"
  return $lengths
}

# Buffer tree by placement
# Loads in snake order are cut into groups of at most fanout, each with a
# buffer at its centre, level by level up to one root buffer, so that the
# driver or port sees a single load.
proc buffer_tree {net_name buffer_master fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set master [$db findMaster $buffer_master]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  set added 0
  while {[llength $loads] > 1} {
    set groups [expr {int(ceil([llength $loads] / double($fanout)))}]
    set items [lmap iterm $loads { list {*}[instance_centre [$iterm getInst]] $iterm }]
    set ordered [snake_order $items [expr {max(2, 2 * int(round(sqrt($groups) / 2.0)))}]]
    set count [llength $ordered]
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $ordered [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
      set name ${net_name}_tree_${level}_$group
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block $name]
      set x 0.0
      set y 0.0
      foreach item $members {
        lassign $item load_x load_y iterm
        $iterm disconnect
        $iterm connect $branch
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {int($x / [llength $members] * $unit)}] [expr {int($y / [llength $members] * $unit)}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr added
    }
    set loads $next
    incr level
  }
  global_connect
  puts "Buffer tree on $net_name: $added buffers in $level levels"
  return $added
}

# Scan chain trace
# Walks each chain back from its output port through buffers and inverters
# to its input port, and fails on a break, a flop outside every chain, or
# chains more than 10% apart in length.
proc trace_scan_chains {scan_inputs scan_outputs} {
  set block [ord::get_db_block]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![is_spare $inst]} {
      incr scan_flops
    }
  }
  set lengths {}
  foreach scan_input $scan_inputs scan_output $scan_outputs {
    set head [[$block findBTerm $scan_input] getNet]
    set net [[$block findBTerm $scan_output] getNet]
    set length 0
    while {$net ne $head} {
      if {$net eq "NULL"} {
        error "$scan_output: the chain breaks after $length flops"
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "$scan_output: the chain breaks at net [$net getName]"
      }
      set scan_input_pin [$driver findITerm SI]
      if {$scan_input_pin ne "NULL"} {
        incr length
        set net [$scan_input_pin getNet]
        continue
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1 || $length > $scan_flops} {
        error "$scan_output: the chain runs into [$driver getName]"
      }
      set net [[lindex $inputs 0] getNet]
    }
    lappend lengths $length
  }
  set total [tcl::mathop::+ {*}$lengths]
  if {$total != $scan_flops} {
    error "the chains hold $total of $scan_flops scan flops"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > 1.1 * $shortest} {
    error "chains of $shortest to $longest flops are more than 10% apart"
  }
  puts "Scan chains traced: [join $lengths {, }] flops"
  return $lengths
}
