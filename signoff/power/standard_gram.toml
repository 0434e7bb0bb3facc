# Written by checks/power_window.py: the Gram part of the standard grade's
# workload window, from its first read address to the edge that issues the
# first matched-filter read (cycles 281 to 1307, 1,026 cycles at the
# bench's 0.904 ns). The matched-filter part is the rest of the window, up
# to cycle 1829. Run with -D power_window=gram.
[power]
from_ns = 254.476
to_ns = 1181.98
