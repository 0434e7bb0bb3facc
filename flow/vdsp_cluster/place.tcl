source flow/vdsp_cluster/setup.tcl
source flow/common/reports.tcl

# TIE CELLS
# Synthesis shares one tie of each kind among the tiles' tile_id pins across
# the die; every pin gets its own.
repair_tie_fanout TIELOx1_ASAP7_75t_$primary_vt/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$primary_vt/H

# PORT BUFFERS
# Every switching port meets a buffer, the scan pins too now that the chains
# reach them. scan_en has its tree from stitching.
buffer_ports

# PLACEMENT
# The chains, the scan enable tree, the ties and the port buffers join the
# placement, from where the first placement left the cells.
set density 0.60
global_placement -incremental -timing_driven -density $density

# DESIGN REPAIR
# Slew, load and fanout, which also buffers the long spine and scan wires.
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
# The clock is still ideal; setup is repaired at the slow corner.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# SLVT is freed only where LVT and RVT leave setup missed, and only then.
estimate_parasitics -placement
if {[worst_slack -max -scene slow] < 0} {
  unset_dont_use $slvt_cells
  repair_timing -setup
  detailed_placement
}

# SCAN ENABLE REPAIR
# Functional mode holds scan_en at 0, so repair passes its tree by and
# timing repair may have rebuilt it. It is repaired for slew and load with
# the hold lifted, as shift mode sees it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
improve_placement
check_placement

# SCAN CHAINS
# Each chain is walked back from its scan output, through buffers and
# inverters, the last flop of the top's segment, tile i's two chains and
# the rest of the segment, to its scan input.
# The top's segments must hold every scan flop and differ by one flop at
# most, as the tiles' chains are alike.
set block [ord::get_db_block]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![is_spare $inst]} {
    incr scan_flops
  }
}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set tile_chains {}
  while {$net ne $head} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_out\[$chain\]: the chain breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $tile_master
        && [regexp {^scan_out\[(\d)\]$} [[$driver getMTerm] getName] -> half]} {
      lappend tile_chains [$inst getName]/$half
      set net [[$inst findITerm "scan_in\[$half\]"] getNet]
    } elseif {[$inst findITerm SI] ne "NULL"} {
      incr length
      set net [[$inst findITerm SI] getNet]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1 || $length > $scan_flops} {
        error "scan_out\[$chain\]: the chain runs into [$inst getName]"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  if {$tile_chains ne [list u_tile_$chain/1 u_tile_$chain/0]} {
    error "scan_out\[$chain\] passes the tile chains {$tile_chains}, not those of tile $chain in order"
  }
  lappend lengths $length
}
if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
  error "the chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "the top's chain segments range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
puts "Scan chains traced: [join $lengths {, }] top flops, each with its tile's two chains"

# VT SHARE
set slvt_share [dict get [vt_shares SL] SL]
if {$slvt_share > 35.0} {
  error "SLVT holds [format %.1f $slvt_share]% of the cells, over the 35% allowed"
}

# REPORTS
estimate_parasitics -placement
report_design_area
write_stage_reports place $::env(REPORTS_DIR)

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
