proc require_file {name} {
  if {![file readable $name]} {
    error "missing input: $name"
  }
  return $name
}

# DESIGN
read_db [require_file $::env(DESIGN_DB)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTION SETTINGS
# The rules and the resistance of each cut are those of sign-off's extraction.
set rules [require_file $::env(RULES_FILE)]
foreach {layer ohms} $::env(CUT_RESISTANCES) {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# CORNERS
# Sign-off times the slow corner with maximum and the fast corner with minimum RC, written as one
# extraction whose capacitance unit is scaled for each corner. Each corner gets such a copy here too.
proc write_corner_copies {spef} {
  foreach {corner scale} $::env(CORNER_SCALES) {
    set in [open $spef]
    set out [open [file rootname $spef]_$corner.spef w]
    set found 0
    while {!$found && [gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set found 1
      }
      puts $out $line
    }
    if {!$found} {
      error "no C_UNIT line in $spef"
    }
    fcopy $in $out
    close $in
    close $out
  }
}

proc extract {spef} {
  file mkdir [file dirname $spef]
  set started [clock seconds]
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  write_corner_copies $spef
  return [expr {[clock seconds] - $started}]
}

# WITHOUT FILL
set lines [list "design $::env(DESIGN_DB)" "rules $rules" "cut resistances $::env(CUT_RESISTANCES)" \
  "capacitance scale by corner $::env(CORNER_SCALES)"]
lappend lines [format "extraction without fill: %d s, %s" [extract $::env(NOFILL_SPEF)] $::env(NOFILL_SPEF)]

# FILL AS GROUNDED METAL
# Every fill rectangle goes on the ground net as a special wire. The extraction takes a special wire as
# a fixed potential, so each net's coupling to the fill is counted whole as capacitance to ground. The
# fill is in fact floating, which puts that coupling in series with the fill's own capacitance, so this
# overstates what the fill adds.
set ground ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND" && [$net isSpecial]} {
    lappend ground $net
  }
}
if {[llength $ground] != 1} {
  error "expected one special ground net, found [llength $ground]"
}
set swire [odb::dbSWire_create $ground ROUTED]

set shapes [open [require_file $::env(FILL_SHAPES)]]
set scale ""
set counts {}
while {[gets $shapes line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {[lindex $line 0] eq "dbu"} {
    set scale [expr {[lindex $line 1] * $dbu}]
    continue
  }
  if {$scale eq ""} {
    error "fill shapes: no dbu line ahead of the shapes"
  }
  if {[llength $line] != 5} {
    error "fill shapes: unparsed line: $line"
  }
  lassign $line name x0 y0 x1 y1
  if {![dict exists $counts $name]} {
    set fill_layers($name) [$tech findLayer $name]
    if {$fill_layers($name) eq "NULL"} {
      error "fill shapes: no layer $name in the technology"
    }
    dict set counts $name 0
  }
  odb::dbSBox_create $swire $fill_layers($name) [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
    [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] FILLWIRE
  dict incr counts $name
}
close $shapes
if {![dict size $counts]} {
  error "fill shapes: none in $::env(FILL_SHAPES)"
}
dict for {name count} $counts {
  lappend lines [format "fill %-10s %8d shapes on %s" $name $count [$ground getName]]
}

# WITH FILL
lappend lines [format "extraction with fill: %d s, %s" [extract $::env(FILL_SPEF)] $::env(FILL_SPEF)]

set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
