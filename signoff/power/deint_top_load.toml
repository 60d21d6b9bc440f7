# Full load at the slow corner: back-to-back symbols on both layers, over the workload run's own window
[power]
corner = "slow_1p08V_125C"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
