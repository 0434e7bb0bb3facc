# DRIVERS
# Kept apart from the mode files: the tile's timing views are written
# without them, since a driving cell on clk would count into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
