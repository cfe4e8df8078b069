#!/usr/bin/env tclsh
# Routed layout with the clock trunk on M4

# Copies a routed DEF and moves every M7 wire of the net clock_trunk to M4,
# as if the trunk had been routed below M6: the clock layer report must
# refuse it.
lassign $argv source target
set in [open $source r]
set out [open $target w]
set inside 0
set moved 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*- clock_trunk\s} $line]} {
        set inside 1
    }
    if {$inside} {
        incr moved [regsub -all {(ROUTED|NEW) M7 } $line {\1 M4 } line]
        if {[regexp {;\s*$} $line]} {
            set inside 0
        }
    }
    puts $out $line
}
close $in
close $out
if {!$moved} {
    puts stderr "no M7 wire of clock_trunk in $source"
    exit 1
}
puts "wrote $target with $moved wires of clock_trunk moved to M4"
