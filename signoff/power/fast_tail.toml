# Written by checks/power_window.py: the fast grade's idle tail, from the
# edge that takes the last output beat to the end of the workload run
# (cycle 1829 to the end, at the bench's 0.814 ns). Run with -D power_window=tail.
[power]
from_ns = 1489.213
to_ns = 1896.009
