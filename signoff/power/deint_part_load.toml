# Cells at full rate within the credits on both layers, at the slow corner, over the workload run's own
# window. The partition's clock runs throughout, so this bounds its share of the block from above.
[power]
corner = "slow_1p08V_125C"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
