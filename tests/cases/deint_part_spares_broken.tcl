# BROKEN SPARE GROUPS
# Edits of the placed partition in memory. The floorplan check must report each of them.
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set scan_flop $inst
    break
  }
}

# The flow keeps the spares and their tie nets from change, and odb refuses to edit them otherwise.
foreach name {spare_000_flop0 spare_001_nand2 spare_002_or2 spare_003_xor2} {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

[[$block findInst spare_000_flop0] findITerm CLK] connect [[$scan_flop findITerm CLK] getNet]
[[$block findInst spare_001_nand2] findITerm A] connect [[$scan_flop findITerm SCD] getNet]
[[$block findInst spare_002_or2] findITerm B] connect [[$block findBTerm $scan_enable_port] getNet]
odb::dbInst_destroy [$block findInst spare_003_xor2]
set spare_reach 60.0
