#!/usr/bin/env tclsh
# Layout with an unflipped trained-delay SRAM

# Copies a DEF and turns the first fakeram7_256x32 from FN to N, so that
# its pins face west out of the slice: the floorplan check must refuse it.
lassign $argv source target
set in [open $source r]
set out [open $target w]
set changed 0
while {[gets $in line] >= 0} {
    if {!$changed && [regexp {^(\s+- \S+ fakeram7_256x32 .*\)) FN ;$} $line -> head]} {
        set line "$head N ;"
        set changed 1
    }
    puts $out $line
}
close $in
close $out
if {!$changed} {
    puts stderr "no flipped fakeram7_256x32 in $source"
    exit 1
}
puts "wrote $target with one trained-delay SRAM unflipped"
