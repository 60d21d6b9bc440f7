# PLANNED OUTLINE
set width 3260.0
set height 1340.0
set pin_pitch 2.88
set pin_layer Metal4
set supply_layer TopMetal1
set supply_width 5.0
set supply_pitch 120.0

# PORTS
# Listed west to east along the north edge: name, direction, width, kind.
# Every signal port is registered inside the partition, so its arc is a flop setup or a flop clock-to-output.
set ports {
    {soft_b_data   output 24 launch}
    {soft_b_valid  output 1  launch}
    {soft_b_ready  input  1  capture}
    {soft_a_data   output 24 launch}
    {soft_a_valid  output 1  launch}
    {soft_a_ready  input  1  capture}
    {stat_busy     output 1  launch}
    {stat_clearing output 1  launch}
    {core_rst_n    input  1  reset}
    {core_clk      input  1  clock}
    {scan_en       input  1  capture}
    {scan_in       input  2  capture}
    {scan_out      output 2  launch}
    {cell_valid    input  1  capture}
    {cell_ready    output 1  launch}
    {cell_data     input  12 capture}
    {cell_layer    input  1  capture}
    {cell_slot     input  2  capture}
    {cell_carrier  input  9  capture}
    {cfg_mode          input 2 capture}
    {cfg_a_interleave  input 3 capture}
    {cfg_b_interleave  input 3 capture}
    {cfg_a_modulation  input 3 capture}
    {cfg_b_modulation  input 3 capture}
    {cfg_a_block       input 1 capture}
    {cfg_b_block       input 1 capture}
    {cfg_clear         input 1 capture}
    {cfg_clear_slots   input 3 capture}
}

# TIMING ESTIMATES (ns, pF)
# The arcs count from the clock pin as if the partition's flops sat at the pin. The top's flops reach the same
# leaf latency once both trees are built, and placement runs with ideal clocks, so no insertion delay is modelled.
set corners {
    slow {voltage 1.08 temperature 125  scale 1.0}
    fast {voltage 1.32 temperature -40 scale 0.45}
}
set clock_to_output 0.90         ;# port flop, its wire to the pin and the port buffer
set drive_resistance 1.10        ;# ns per pF, about an sg13g2_buf_4
set input_setup 0.80             ;# port buffer, its wire to the flop and the setup time
set input_hold 0.05
set reset_recovery 0.80          ;# reset tree inside the partition and the flops' recovery time
set reset_removal 0.10
set input_capacitance 0.006
set clock_capacitance 0.012
set load_index {0.001 0.02 0.05 0.1 0.2 0.4}

proc format_number {value} {
    return [format %.4f $value]
}

proc bit_names {name bits} {
    if {$bits == 1} {
        return [list $name]
    }
    set names {}
    for {set bit [expr {$bits - 1}]} {$bit >= 0} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc pin_rect {x y layer} {
    set half 0.13
    set length 1.0
    return [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" $layer \
                [expr {$x - $half}] [expr {$y - $length}] [expr {$x + $half}] $y]
}

# LEF
proc write_lef {file_name} {
    global width height pin_pitch pin_layer supply_layer supply_width supply_pitch ports

    set pin_count 0
    foreach port $ports {
        incr pin_count [lindex $port 2]
    }
    set x [expr {round(($width - ($pin_count - 1) * $pin_pitch) / 2.0 / 0.48) * 0.48}]

    set out [open $file_name w]
    puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $out "MACRO deint_part\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN deint_part 0 0 ;"
    puts $out [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

    foreach port $ports {
        lassign $port name direction bits kind
        set use [expr {$kind eq "clock" ? "CLOCK" : "SIGNAL"}]
        foreach bit_name [bit_names $name $bits] {
            puts $out "  PIN $bit_name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;\n    PORT"
            puts $out [pin_rect $x $height $pin_layer]
            puts $out "    END\n  END $bit_name"
            set x [expr {$x + $pin_pitch}]
        }
    }

    # Supply straps run north to south, VDD and VSS alternating, for the top's grid to join from above
    foreach {net use offset} [list VDD POWER 40.0 VSS GROUND [expr {40.0 + $supply_pitch / 2.0}]] {
        puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
        for {set strap $offset} {$strap + $supply_width < $width} {set strap [expr {$strap + $supply_pitch}]} {
            puts $out [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" $supply_layer \
                           $strap 0.0 [expr {$strap + $supply_width}] $height]
        }
        puts $out "    END\n  END $net"
    }

    puts $out "  OBS"
    # Metal4 stops short of the north edge to leave the pin ends open
    foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5} {
        set top [expr {$layer eq $pin_layer ? $height - 1.2 : $height}]
        puts $out [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $top]
    }
    puts $out "  END\nEND deint_part\n\nEND LIBRARY"
    close $out
}

# LIBERTY
# Group headers and ends are written through these two, which keeps the braces of the text out of Tcl's way.
proc begin {out indent header} {
    puts $out "[string repeat { } $indent]$header \{"
}

proc end {out indent} {
    puts $out "[string repeat { } $indent]\}"
}

proc table_values {base slope scale} {
    global load_index
    set values {}
    foreach load $load_index {
        lappend values [format_number [expr {($base + $slope * $load) * $scale}]]
    }
    return [join $values ", "]
}

proc write_constraint {out related type value} {
    set value [format_number $value]
    begin $out 8 "timing ()"
    puts $out "          related_pin : \"$related\" ;\n          timing_type : $type ;"
    foreach table {rise_constraint fall_constraint} {
        begin $out 10 "$table (scalar)"
        puts $out "            values (\"$value\") ;"
        end $out 10
    }
    end $out 8
}

proc write_pin {out kind scale} {
    global clock_to_output drive_resistance input_setup input_hold reset_recovery reset_removal
    global input_capacitance clock_capacitance
    switch $kind {
        clock {
            puts $out "        direction : input ;\n        clock : true ;\n        capacitance : $clock_capacitance ;"
        }
        launch {
            puts $out "        direction : output ;\n        max_capacitance : 0.4 ;"
            begin $out 8 "timing ()"
            puts $out "          related_pin : \"core_clk\" ;\n          timing_type : rising_edge ;"
            set delay [table_values $clock_to_output $drive_resistance $scale]
            set slew [table_values 0.04 [expr {2.0 * $drive_resistance}] $scale]
            foreach {table values} [list cell_rise $delay cell_fall $delay rise_transition $slew fall_transition $slew] {
                begin $out 10 "$table (port_load)"
                puts $out "            values (\"$values\") ;"
                end $out 10
            }
            end $out 8
        }
        capture {
            puts $out "        direction : input ;\n        capacitance : $input_capacitance ;"
            write_constraint $out core_clk setup_rising [expr {$input_setup * $scale}]
            write_constraint $out core_clk hold_rising [expr {$input_hold * $scale}]
        }
        reset {
            puts $out "        direction : input ;\n        capacitance : $input_capacitance ;"
            write_constraint $out core_clk recovery_rising [expr {$reset_recovery * $scale}]
            write_constraint $out core_clk removal_rising [expr {$reset_removal * $scale}]
        }
    }
}

proc write_liberty {file_name corner voltage temperature scale} {
    global width height ports load_index

    set library deint_part_$corner
    set out [open $file_name w]
    begin $out 0 "library ($library)"
    puts $out "  delay_model : table_lookup ;\n  time_unit : \"1ns\" ;\n  voltage_unit : \"1V\" ;\n  current_unit : \"1uA\" ;"
    puts $out "  capacitive_load_unit (1, pf) ;\n  leakage_power_unit : \"1pW\" ;\n  pulling_resistance_unit : \"1kohm\" ;"
    puts $out "  nom_process : 1 ;\n  nom_voltage : $voltage ;\n  nom_temperature : $temperature ;"
    begin $out 2 "operating_conditions ($library)"
    puts $out "    process : 1 ;\n    voltage : $voltage ;\n    temperature : $temperature ;"
    end $out 2
    puts $out "  default_operating_conditions : $library ;"
    foreach {key value} {input_threshold_pct_rise 50 input_threshold_pct_fall 50
                         output_threshold_pct_rise 50 output_threshold_pct_fall 50
                         slew_lower_threshold_pct_rise 20 slew_lower_threshold_pct_fall 20
                         slew_upper_threshold_pct_rise 80 slew_upper_threshold_pct_fall 80} {
        puts $out "  $key : $value ;"
    }
    begin $out 2 "lu_table_template (port_load)"
    puts $out "    variable_1 : total_output_net_capacitance ;\n    index_1 (\"[join $load_index {, }]\") ;"
    end $out 2

    set widths {}
    foreach port $ports {
        set bits [lindex $port 2]
        if {$bits > 1 && [lsearch $widths $bits] < 0} {
            lappend widths $bits
            begin $out 2 "type (bus_$bits)"
            puts $out "    base_type : array ;\n    data_type : bit ;\n    bit_width : $bits ;"
            puts $out "    bit_from : [expr {$bits - 1}] ;\n    bit_to : 0 ;\n    downto : true ;"
            end $out 2
        }
    }

    begin $out 2 "cell (deint_part)"
    puts $out "    area : [format %.1f [expr {$width * $height}]] ;\n    dont_touch : true ;"
    puts $out "    interface_timing : true ;"
    foreach {net type} {VDD primary_power VSS primary_ground} {
        begin $out 4 "pg_pin ($net)"
        puts $out "      pg_type : $type ;\n      voltage_name : $net ;"
        end $out 4
    }
    foreach port $ports {
        lassign $port name direction bits kind
        if {$bits == 1} {
            begin $out 6 "pin ($name)"
        } else {
            begin $out 6 "bus ($name)"
            puts $out "        bus_type : bus_$bits ;"
        }
        write_pin $out $kind $scale
        end $out 6
    }
    end $out 2
    end $out 0
    close $out
}

# OUTPUT
if {[llength $argv] != 1} {
    puts stderr "usage: tclsh estimated_part.tcl OUTPUT_FOLDER"
    exit 2
}
set folder [lindex $argv 0]
file mkdir $folder
write_lef [file join $folder deint_part.lef]
foreach {corner settings} $corners {
    write_liberty [file join $folder deint_part_$corner.lib] $corner \
        [dict get $settings voltage] [dict get $settings temperature] [dict get $settings scale]
}
