# Slack of the final netlist under one set of constraints

source flow/corners.tcl
if {[llength $corners] != 1} {
    error "the netlist is timed one corner a session, not with $corners loaded"
}
set corner [lindex $corners 0]

# Read the netlist and its extracted wires
read_verilog $::env(NETLIST)
link_design swale_dmc
read_spef $::env(SPEF)

# Read the constraints
# The project's own constraints take their port budgets from the built
# clock tree, as sign-off reads them. A hand-off file needs nothing of that.
if {$::env(BUILT_TREE) eq "1"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(BUILT_TREE) eq "1"} {
    set_propagated_clock [all_clocks]
}
puts "read $::env(SDC) at $corner"

# Write the worst slack and the slack of every port
proc worst {side} {
    with_output_to_variable text {report_worst_slack -$side -digits 3}
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        error "no worst $side slack in: $text"
    }
    return $slack
}
set result [open $::env(RESULT) w]
puts $result "design setup [worst max]"
puts $result "design hold [worst min]"
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    puts $result "$name setup [get_property $port slack_max]"
    puts $result "$name hold [get_property $port slack_min]"
}
close $result
puts "timed $::env(SDC) at $corner: setup [worst max] ps, hold [worst min] ps"
