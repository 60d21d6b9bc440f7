# Full load at the typical corner, over the workload run's own window
[power]
corner = "typ_1p20V_25C"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
