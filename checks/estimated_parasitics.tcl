# Without Liberty the estimates come out in the wrong unit
set kit $::env(PLATFORM_DIR)
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release
  }
}

read_db $::env(LAYOUT)
source $kit/setRC.tcl
set_wire_rc -clock -layer M5

estimate_parasitics -placement -spef_file $::env(SPEF_OUTPUT)
write_verilog $::env(NETLIST_OUTPUT)
