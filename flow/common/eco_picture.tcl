read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGE
# The group and the nets that the ECO stage reported.
set in_file [open $::env(CHANGES)]
set lines [split [read $in_file] \n]
close $in_file
regexp {^group (spare_[0-9]+),} [lindex $lines 0] match group
set nets {}
foreach line [lrange $lines 1 end] {
  if {[regexp {^\S+\s+\S+\s+(\S+)$} $line match net]} {
    lappend nets $net
  }
}
set nets [lsort -unique $nets]

# The zoomed view covers every pin of the changed nets, with a margin of 20 um.
set box {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts stderr "no net $name in $::env(DEF_FILE)"
    exit 1
  }
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$box eq {}} {
      set box [list $x $y $x $y]
    }
    set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
      [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
  }
}
set area [lmap value $box offset {-20 -20 20 20} { expr {$value / double($dbu) + $offset} }]
set die [$block getDieArea]
set die_area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# PICTURES
# Signal wires are hidden, so that the highlighted groups and nets stand out. The first image of a
# session is not written in this mode, so the whole die is saved twice.
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}}
select -type Inst -name spare_* -highlight 0
save_image -width 1600 -area $die_area {*}$hidden $::env(IMAGE)
save_image -width 1600 -area $die_area {*}$hidden $::env(IMAGE)
gui::clear_highlights -1
gui::clear_selections
select -type Inst -name ${group}_* -highlight 0
foreach name $nets {
  select -type Net -name $name -highlight 1
}
save_image -width 1200 -area $area {*}$hidden $::env(ZOOM_IMAGE)
exit
