# Written by checks/power_window.py: the power window of the fast grade's
# workload run, from the clock edge that puts the first read address on the
# SRAM pins to the edge that takes the last output beat (cycles 281 to 1829
# of the run, 1,548 cycles at the bench's 0.814 ns). The 500 idle cycles
# that the bench adds after the last beat are left out; signoff/power/fast_tail.toml
# takes them alone.
[power]
from_ns = 229.141
to_ns = 1489.213
