# PROBE LAYOUT
# One Metal3 wire of 160 um between two pins, alone on a 200 um die, with an empty ground net.
file mkdir $::env(PROBE_DIR)
set def_file $::env(PROBE_DIR)/probe.def
set out [open $def_file w]
puts $out "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN fill_probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
PINS 2 ;
- a + NET victim + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 20000 100000 ) N ;
- b + NET victim + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 180000 100000 ) N ;
END PINS
SPECIALNETS 1 ;
- VSS + USE GROUND ;
END SPECIALNETS
NETS 1 ;
- victim ( PIN a ) ( PIN b ) + USE SIGNAL + ROUTED Metal3 ( 20000 100000 ) ( 180000 100000 ) ;
END NETS
END DESIGN"
close $out

read_lef $::env(TECH_LEF)
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CUT_RESISTANCES) {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# Total capacitance of the wire in fF, from the SPEF of an extraction.
proc victim_capacitance {name} {
  set spef $::env(PROBE_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RULES_FILE)
  write_spef $spef
  set in [open $spef]
  set text [read $in]
  close $in
  if {![regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $text -> scale unit] || ![regexp {\*D_NET\s+\S+\s+(\S+)} $text -> total]} {
    error "probe: no capacitance of the wire in $spef"
  }
  return [expr {$total * $scale * [dict get {FF 1.0 PF 1000.0} [string toupper $unit]]}]
}

# Rectangles of 5 x 5 um, 0.42 um apart, along the wire: beside it at the fill's 0.84 um clearance on
# both sides, or straight over it.
proc fill_row {net layer_name place} {
  set swire [odb::dbSWire_create $net ROUTED]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set rows [dict get {beside {100940 94060} over {97500}} $place]
  for {set x 20000} {$x + 5000 <= 180000} {incr x 5420} {
    foreach y $rows {
      odb::dbSBox_create $swire $layer $x $y [expr {$x + 5000}] [expr {$y + 5000}] FILLWIRE
    }
  }
  return $swire
}

# CASES
set ground [$block findNet VSS]
set floating [odb::dbNet_create $block fill_floating]
$floating setSpecial
set cases {
  none {}
  ground_beside_metal3 {ground Metal3 beside}
  ground_over_metal4 {ground Metal4 over}
  floating_beside_metal3 {floating Metal3 beside}
}
set lines {}
dict for {name case} $cases {
  set swire ""
  if {[llength $case]} {
    lassign $case net layer place
    set swire [fill_row [set $net] $layer $place]
  }
  set capacitance($name) [victim_capacitance $name]
  lappend lines [format "probe %-24s %8.3f fF  %+6.1f %%" $name $capacitance($name) \
    [expr {100.0 * ($capacitance($name) / $capacitance(none) - 1)}]]
  if {$swire ne ""} {
    odb::dbSWire_destroy $swire
  }
}

# The figures for the design count only if grounded fill beside and over the wire adds capacitance.
set verdict PASS
foreach name {ground_beside_metal3 ground_over_metal4} {
  if {$capacitance($name) < 1.05 * $capacitance(none)} {
    set verdict FAIL
  }
}
lappend lines "probe result $verdict"
set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
if {$verdict ne "PASS"} {
  exit 1
}
