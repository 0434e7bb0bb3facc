source tools/laypnr_settings.tcl

# REPAIR
# Repair would buffer some 5,000 nets into and over the tiles against
# switching neighbours, which no limit of the sign-off asks for: that cure
# is off at the top.
set_signoff_parts -noise_cures 0

# HOLD REPAIR
# Hold repair pads every end that meets the margin narrowly too, some 30
# buffers for each end that misses; the top pads the ends that miss alone.
set hold_repair_options {-hold_missed_only}

# PORT BUFFERS
# Repair takes out port buffers that do not pay for themselves, which left
# m_axis_tready on logic: the top keeps every port's buffer.
set_opt_config -keep_port_buffers 1
