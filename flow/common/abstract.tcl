set ::env(INPUT_DB) $::env(RESULTS_DIR)/6_final.odb
source flow/common/setup.tcl

# ABSTRACT
# Each routing layer in use is blocked over the whole block, apart from the pins, so the top routes
# over the block only on the layers above it.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(LEVEL).lef
