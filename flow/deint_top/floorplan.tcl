set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# MACROS BY KIND
set partitions {}
set pingpongs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} {
        lappend partitions $inst
    } elseif {$master eq $pingpong_macro} {
        lappend pingpongs $inst
    }
}
if {[llength $partitions] != 4 || [llength $pingpongs] != 2} {
    error "floorplan: expected 4 partitions and 2 ping-pong buffers, found [llength $partitions] and [llength $pingpongs]"
}
set pingpongs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pingpongs]

# OUTLINE
# Two rows of two partitions with channels around them, and a 2:1 die whose height leaves the strip between the rows.
set partition_view [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_view getWidth]]
set partition_height [microns [$partition_view getHeight]]
set pingpong_view [[lindex $pingpongs 0] getMaster]
set pingpong_width [microns [$pingpong_view getWidth]]
set pingpong_height [microns [$pingpong_view getHeight]]

set die_width [expr {2 * $partition_width + 3 * $channel}]
set die_height [expr {$die_width / 2.0}]
set strip_bottom [expr {$channel + $partition_height}]
set strip_top [expr {$die_height - $channel - $partition_height}]
set strip_height [expr {$strip_top - $strip_bottom}]
if {$strip_height < $pingpong_height + $pingpong_margin + 100.0} {
    error "floorplan: the strip ($strip_height um) is too low for the ping-pong buffers"
}
puts [format "floorplan: die %.2f x %.2f um, strip %.2f um" $die_width $die_height $strip_height]

set site_width 0.48
set row_height 3.78
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list [expr {6 * $site_width}] $row_height \
                    [expr {$die_width - 6 * $site_width}] [expr {$die_height - $row_height}]]

source flow/common/tracks.tcl

# PARTITIONS
# Partition k owns positions P mod 4 == k. We put u_part0 south-west, u_part1 south-east, u_part2 north-west and
# u_part3 north-east. The north pair is mirrored about x so that every partition's pin edge faces the strip,
# and the distributor meets pin fields near the middle of each partition, at x = 1.63 mm and 4.97 mm.
foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] -> index
    set column [expr {$index % 2}]
    set row [expr {$index / 2}]
    set x [expr {$channel + $column * ($partition_width + $channel)}]
    if {$row == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $channel] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $strip_top] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# PING-PONG BUFFERS
# Side by side at the middle of the strip, pushed to its north side. Their pins run along the south edge and face
# the band of strip logic below them. The eq_clk logic that writes them gathers to the west.
set centre [expr {$die_width / 2.0}]
set pingpong_y [expr {$strip_top - $pingpong_margin - $pingpong_height}]
foreach inst $pingpongs side {-1 1} {
    if {$side < 0} {
        set x [expr {$centre - $pingpong_gap / 2.0 - $pingpong_width}]
    } else {
        set x [expr {$centre + $pingpong_gap / 2.0}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $pingpong_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $pingpong_halo -halo_width_y $pingpong_halo

# PLACEMENT BLOCKAGES
# Logic goes into the strip only. The bands above and below it hold the partitions and the channels, which
# carry wires and buffers alone: their blockage is soft, so that the placer keeps logic out while the port
# buffers, repair buffers and the clock trunk can stand in the channels.
foreach {low high} [list 0.0 $strip_bottom $strip_top $die_height] {
    set band [odb::dbBlockage_create $block [ord::microns_to_dbu 0.0] [ord::microns_to_dbu $low] \
        [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $high]]
    $band setSoft
}

# Keep cells off the buffers' pin edge, so that their pins stay reachable, and out of the gap between them, which
# is left to the vertical routes at the die centre.
set halo [ord::microns_to_dbu $pingpong_halo]
set west [[lindex $pingpongs 0] getBBox]
set east [[lindex $pingpongs 1] getBBox]
odb::dbBlockage_create $block [expr {[$west xMin] - $halo}] [expr {min([$west yMin], [$east yMin]) - $halo}] \
    [expr {[$east xMax] + $halo}] [expr {max([$west yMax], [$east yMax]) + $halo}]

# PINS
# By edge as the interfaces leave the block. West and east pins stay within the strip's height.
set strip_pins [format "%.0f-%.0f" [expr {$strip_bottom + 20.0}] [expr {$strip_top - 20.0}]]
set middle_pins [format "%.0f-%.0f" [expr {$centre - 200.0}] [expr {$centre + 200.0}]]

set_io_pin_constraint -region bottom:5-38 -pin_names {core_clk scan_clk core_rst_n}
set_io_pin_constraint -region left:$strip_pins \
    -pin_names [concat eq_clk eq_rst_n carrier_valid carrier_ready \
                    carrier_i* carrier_q* carrier_csi* carrier_index* carrier_symbol* carrier_segment*]
set_io_pin_constraint -region right:$strip_pins -pin_names {layer_a_* layer_b_* tmcc_*}
set_io_pin_constraint -region top:$middle_pins -pin_names {ctl_* reg_clk reg_rst_n}
set_io_pin_constraint -region bottom:$middle_pins -pin_names {scan_mode scan_en scan_in* scan_out*}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# CLOCK CELLS
# The core_clk scan clock mux, the five regional gates and the scheduler flops that drive the gate enables
# stand where the clock plan puts them, and the eq_clk scan clock mux beside its pin. All are held there
# through placement.
source flow/deint_top/clock_plan.tcl
set plan [clock_plan]
clock_place [$block findInst u_clock_mux_core.u_cell] {*}[dict get $plan mux] FIRM
set pin_box [[lindex [[$block findBTerm eq_clk] getBPins] 0] getBBox]
clock_place [$block findInst u_clock_mux_eq.u_cell] [expr {6 * $site_width}] \
    [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / [$block getDbUnitsPerMicron]}] FIRM

# The scan clock input gets its port buffer here, beside its pin: the port buffering of placement leaves
# out inputs under case analysis, which scan_clk is in functional mode.
set port_net [[$block findBTerm scan_clk] getNet]
set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set scan_clock_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] scan_clk_input]
set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
clock_place $scan_clock_buffer [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / [$block getDbUnitsPerMicron]}] \
    $trunk_row_offset FIRM
set buffered_net [odb::dbNet_create $block scan_clk_buffered]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
}
[$scan_clock_buffer findITerm A] connect $port_net
[$scan_clock_buffer findITerm X] connect $buffered_net
foreach gate {gate_part0 gate_part1 gate_part2 gate_part3 gate_top} {
    set inst [$block findInst u_$gate.u_cell]
    lassign [dict get $plan $gate] x y
    clock_place $inst $x $y FIRM

    # The enable's flop, and an inverter or buffer between it and the gate.
    set input [$inst findITerm GATE]
    for {set depth 0} {$depth < 3} {incr depth} {
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            break
        }
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        if {[$driver findITerm CLK] ne "NULL"} {
            clock_place $driver [expr {$x + 6.0}] $y FIRM
            break
        }
        if {[llength $inputs] != 1} {
            break
        }
        clock_place $driver [expr {$x + 6.0}] $y FIRM
        set input [lindex $inputs 0]
    }
}

