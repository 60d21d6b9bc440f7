set ::env(INPUT_DB) $::env(RESULTS_DIR)/2_floorplan.odb
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/$::env(LEVEL)/eco.tcl
set reports $::env(REPORT_DIR)

# MACRO OUTPUT REGISTERS
# A macro's read data has little time left after its access (about 1.15 ns for a bank), so each
# register on a macro output is placed in the first rows beyond the macro's pin edge, across from its
# pin, and held there (FIRM) through placement. Its input net is kept from repair, which would
# otherwise buffer it against the bank's output capacitance limit (6.4e-14 pF in the Liberty, which
# no wire meets).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [name_matches [$master getName] $registers_beside_macros]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set row_end {}
foreach item [lsort -integer -index 0 $macros] {
  set macro [lindex $item 1]
  set macro_box [$macro getBBox]
  set loads {}
  foreach pair [macro_output_registers $macro] {
    lassign $pair iterm load
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend loads [list $pin_x $pin_y [$load getInst]]
    [$iterm getNet] setDoNotTouch 1
  }
  if {![llength $loads]} {
    continue
  }
  set north [expr {[lindex $loads 0 1] > ([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set rows {}
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {$north ? $row_y >= [$macro_box yMax] : $row_y < [$macro_box yMin]} {
      lappend rows [list [expr {abs($row_y - ($north ? [$macro_box yMax] : [$macro_box yMin]))}] $row]
    }
  }
  set rows [lmap item [lsort -integer -index 0 $rows] { lindex $item 1 }]
  foreach item [lsort -integer -index 0 $loads] {
    lassign $item pin_x pin_y flop
    set width [[$flop getMaster] getWidth]
    set placed 0
    for {set index 0} {$index < [llength $rows] && !$placed} {incr index} {
      set row [lindex $rows $index]
      set row_box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set x [expr {[$row_box xMin] + round(double($pin_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
      if {[dict exists $row_end [$row getName]]} {
        set x [expr {max($x, [dict get $row_end [$row getName]])}]
      }
      if {$x - ($pin_x - $width / 2) > 2 * $width || $x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      $flop setOrient [$row getOrient]
      $flop setLocation $x [lindex [$row getOrigin] 1]
      $flop setPlacementStatus FIRM
      dict set row_end [$row getName] [expr {$x + $width}]
      lappend held $flop
      set placed 1
    }
    if {!$placed} {
      error "no room beside [$macro getName] for [$flop getName]"
    }
  }
}
utl::info FLW 21 "Placed [llength $held] macro output registers beside their macros."

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched by location once the flops have places, so that each link is short.
set chained [scan_stitch_chains $scan_chains $scan_band_height $scan_avoid_last]
utl::info FLW 20 "$chained flops in [llength $scan_chains] scan chains."

# PORT BUFFERS
# Every port that switches meets a buffer first, so its load and drive are the buffer's alone. The buffers
# are kept from later repair, which would otherwise take some of them out again.
buffer_ports
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# REPAIR
# Each tie input gets its own tie cell beside it, then slew, capacitance and fan-out are repaired,
# which also builds the scan enable's buffer tree.
foreach tie_pin [get_lib_pins -quiet {*/sg13g2_tielo/L_LO */sg13g2_tiehi/L_HI}] {
  set tie_cell [get_property $tie_pin lib_cell]
  repair_tie_fanout -separation 2.0 [get_name [get_property $tie_cell library]]/[get_name $tie_cell]/[get_name $tie_pin]
}
estimate_parasitics -placement
repair_design {*}$repair_design_options

# SPARE GROUPS
# Inserted once the logic has its places, so that each group stands among the cells it may serve.
set spare_sites [spare_sites $block $spare_pitch $spare_reach $spare_extra]
set spare_groups [spare_insert_groups $block $spare_sites]
utl::info FLW 22 "Inserted $spare_groups spare groups."

# LEGALIZATION
detailed_placement
global_connect
check_placement -verbose
lassign [spare_report $block $reports/3_place_spares.rpt] groups spare_cells farthest
utl::info FLW 23 "$spare_cells spare cells in $groups groups, farthest logic cell [format %.1f $farthest] um from a group."

# REPORTS
# The distance of each macro output register from its pin, pin to pin.
estimate_parasitics -placement
set out [open $reports/3_place_macro_registers.rpt w]
puts $out [format "%-40s %9s %12s %12s" macro registers mean_um max_um]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set distances {}
  foreach pair [macro_output_registers $macro] {
    lassign $pair iterm load
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$load getAvgXY] found load_x load_y
    lappend distances [expr {double(abs($load_x - $pin_x) + abs($load_y - $pin_y)) / $dbu}]
  }
  if {[llength $distances]} {
    puts $out [format "%-40s %9d %12.1f %12.1f" [$macro getName] [llength $distances] \
      [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
  }
}
close $out
report_design_area > $reports/3_place_area.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_limits.rpt
report_clock_slacks $reports/3_place_summary.rpt

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
