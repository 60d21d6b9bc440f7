read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# PORTS
# Ports that the compared design lacks, such as the stitched scan outputs, come off this copy.
set removed 0
foreach pattern $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
utl::info FLW 60 "Removed $removed ports."

write_verilog $::env(NETLIST_OUT)
