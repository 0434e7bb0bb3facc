# Written by checks/power_window.py: the standard grade's idle tail, from the
# edge that takes the last output beat to the end of the workload run
# (cycle 1829 to the end, at the bench's 0.904 ns). Run with -D power_window=tail.
[power]
from_ns = 1653.868
to_ns = 2105.642
