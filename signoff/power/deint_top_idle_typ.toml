# Idle at the typical corner, over the workload run's idle window
[power]
corner = "typ_1p20V_25C"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
