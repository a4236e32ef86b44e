# Usage: tclsh scripts/bank_lef.tcl KIT_LEF OUT_LEF
# The kit's register-file abstract draws its M4 supply stripes from 48 nm beside the signal pins,
# level with 52 of the 210 pins, so no wire can reach those pins within M4's spacing to wide metal
# (72 nm). The copy starts each stripe at the edge of the M4 obstruction instead. Size, pins and
# obstructions stay as the kit gives them, and the bank has no layout of its own to change.
lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# M4 OBSTRUCTION EDGE
set in_obstruction 0
set layer ""
set edge ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1; continue }
    if {!$in_obstruction} continue
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {$layer eq "M4" && [regexp {^\s*RECT\s+([-0-9.]+)} $line -> x]} { set edge $x }
    if {[regexp {^\s*END\s*$} $line]} break
}
if {$edge eq ""} { error "no M4 obstruction in $source" }

# SUPPLY STRIPES
set out {}
set pin ""
set moved 0
foreach line $lines {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {$pin in {VDD VSS} && [regexp {^(\s*RECT\s+)([-0-9.]+)(\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;.*)$} $line -> head x tail]} {
        if {$x < $edge} {
            set line "$head[format %.3f $edge]$tail"
            incr moved
        }
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
    lappend out $line
}
if {$moved == 0} { error "no supply stripe of $source starts west of x = $edge" }

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file [join $out \n]
close $file
puts "$target: $moved supply stripes start at x = $edge"
