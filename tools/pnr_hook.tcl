# The scan enable is a port under case analysis in functional mode, and repair_design leaves such nets
# unbuffered unless told (RSZ-9702).
set repair_design_options {-case_ports}
