# Usage: tclsh drop_reset.tcl SOURCE SIGNAL COPY
lassign $argv source signal copy

set input [open $source]
set lines [split [read $input] "\n"]
close $input

set kept {}
set dropped 0
set in_reset 0
foreach line $lines {
  if {[regexp {if\s*\(\s*!\s*\w*reset\w*\s*\)} $line]} {
    set in_reset 1
  } elseif {[regexp {^\s*end\s+else} $line]} {
    set in_reset 0
  }
  if {$in_reset && [regexp "^\\s*$signal\\s*<=" $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}

if {$dropped != 1} {
  puts stderr "$source: $dropped reset assignments of $signal, one expected"
  exit 1
}
file mkdir [file dirname $copy]
set output [open $copy w]
puts -nonewline $output [join $kept "\n"]
close $output
puts "$copy: reset of $signal removed"
