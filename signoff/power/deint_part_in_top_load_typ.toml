# The partition in the top's workload run, over its full-load window at the typical corner
[power]
corner = "typ_1p20V_25C"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
