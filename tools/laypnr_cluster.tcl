source tools/laypnr_settings.tcl

# CLOCK TREE
# The tree builder keeps back some 60 ps of -max_skew for legalizing and
# routing (CTS-0911), so the shared 30 ps leaves the top's tree no room of
# its own. Release 1.0.1's placement then got 769 tree buffers and its
# registers at 624 ps at SS. With 45 ps, the sign-off's port skew limit,
# it got 615 buffers and 545 ps, and the clock stage's hold buffers fell
# from 2,944 to 1,145. The fast grade keeps 30 ps: with 45 its scan_out
# ports, which have 450 of its 813.8 ps, missed setup by 30 ps at the
# finish stage behind registers clocked 42 ps after the mean.
set clock_tree_options [expr {$::env(GRADE) eq "fast" ? {-max_skew 30} : {-max_skew 45}}]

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
