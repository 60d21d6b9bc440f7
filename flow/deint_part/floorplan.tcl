set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# AREA
# Standard cells count at their scan twins' size, since the flops are swapped right after this.
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $banks] != 4} {
  error "expected four banks of $bank_master, found [llength $banks]"
}
set banks [lsort -dictionary $banks]
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$bank getWidth]) / $dbu}]

# CORE
# The banks stand in one row along the south edge with a gap between them and half a gap at each
# end, which sets the width. The height gives the planned utilization.
set core_width [expr {ceil(4 * ($bank_width + $bank_gap) / $site_width) * $site_width}]
set core_height [expr {ceil($cell_area / $core_utilization / $core_width / $row_height) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/common/tracks.tcl
utl::info FLW 10 [format "Cell area %.0f um2, core %.2f x %.2f um, utilization %.1f%%." \
  $cell_area $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

# BANKS
# Mirrored about the x axis (MX), so that the pins on the bank's bottom edge face the logic to the
# north. The row sits on the core's south edge, which leaves no sliver of rows below it.
set bank_pitch [expr {$bank_width + $bank_gap}]
set index 0
foreach name $banks {
  set x [expr {$margin_x + round(($bank_gap / 2 + $index * $bank_pitch) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $margin_y] -orientation MX
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# ROWS
# Rows end half a gap beside each bank, so none stand between two banks, and stay clear of the pin
# edge by a channel for the bank's data and address wires.
cut_rows -halo_width_x [expr {$bank_gap / 2}] -halo_width_y $bank_halo_pin_side

# PINS
# All signal pins are on the north edge, which faces the top's strip. The clock, reset and scan
# enable are in the middle, the distributor's cell and configuration inputs to the west of them, the
# soft-bit outputs, status and scan chain ports to the east.
set pin_groups {
  {cfg_*}
  {cell_*}
  {core_rst_n core_clk scan_en}
  {soft_a_*}
  {soft_b_*}
  {stat_*}
  {scan_in* scan_out*}
}
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set slots {}
foreach group $pin_groups {
  if {[llength $slots]} {
    lappend slots "" ""
  }
  foreach pattern $group {
    set matched [lsearch -all -inline -glob $ports $pattern]
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    if {[llength $matched] == 1} {
      lappend slots {*}$matched
    } else {
      lappend slots {*}[lsort -dictionary $matched]
    }
  }
}
foreach port $ports {
  if {[lsearch -exact $slots $port] < 0} {
    error "port $port is in no pin group"
  }
}
set middle_slot [lsearch -exact $slots core_clk]
set middle_x [expr {round($die_width / 2 / $site_width) * $site_width}]
foreach port $slots {
  if {$port ne ""} {
    set x [expr {$middle_x + ([lsearch -exact $slots $port] - $middle_slot) * $pin_pitch}]
    place_pin -pin_name $port -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
  }
}
