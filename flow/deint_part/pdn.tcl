# SUPPLY NETS
# The banks' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under TopMetal1 straps, which are the block's supply pins for the top to join from
# TopMetal2. Metal5 is left to signals over the logic: straps there would run along the rails and could
# not join them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# BANK GRID
# The bank supply pins run north-south on Metal4. Metal5 straps across them join the TopMetal1 straps
# of the core grid that pass over the bank.
define_pdn_grid -macro -name bank_grid -cells $bank_master -grid_over_boundary -halo {2.0 2.0}
add_pdn_stripe -grid bank_grid -layer Metal5 -width 2.2 -pitch 30.0 -offset 10.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

pdngen
