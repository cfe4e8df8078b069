#!/usr/bin/env tclsh
# Functional constraints with two faults

# Copies constraints/func.sdc without the output delays of the south edge,
# which leaves the DFI and PHY outputs unconstrained, and adds a delay on a
# misspelt port, which matches nothing. The flow checks must refuse both.
lassign $argv target
set in [open constraints/func.sdc r]
set out [open $target w]
set dropped 0
while {[gets $in line] >= 0} {
    if {[string match {set_output_delay*south_outputs*} $line]} {
        incr dropped
        continue
    }
    puts $out $line
}
close $in
puts $out "set_input_delay {*}\$core -max 500 \[get_ports dfi_init_complet\]"
close $out
if {$dropped != 2} {
    puts stderr "expected two south output delays in constraints/func.sdc, found $dropped"
    exit 1
}
puts "wrote $target"
