# Idle at the slow corner: regional gates closed and no carriers, over the workload run's idle window
[power]
corner = "slow_1p08V_125C"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
