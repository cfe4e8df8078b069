# Fastest path from one input port, flat, with and without full adders' internal arcs
# The ASAP7 full adder FAx1 has an arc from its CON output to its SN output.
# Flat timing follows it; a timing model that leaves it out times a slower
# fastest path, and so asks less hold at the port than flat timing. This
# report times one port's hold both ways, one corner a session, on the
# netlist and parasitics of the views.

source flow/corners.tcl
if {[llength $corners] != 1} {
    error "time one corner at a time: CORNERS holds '$corners'"
}
proc fail {message} {
    puts "port hold report: FAIL, $message"
    exit 1
}
foreach name {NETLIST SPEF SDC} {
    if {![file isfile $::env($name)]} {
        fail "no file $::env($name) for $name"
    }
}
read_verilog $::env(NETLIST)
link_design swale_dmc
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set port [get_ports -quiet $::env(PORT)]
if {![llength $port]} {
    fail "no port $::env(PORT)"
}
set_input_delay 0 -clock core_clk $port

proc hold_of {port edge} {
    set path [find_timing_paths -from $port -${edge}_from $port -path_delay min]
    if {![llength $path]} {
        fail "no hold path from [get_full_name $port], $edge edge"
    }
    report_checks -from $port -${edge}_from $port -path_delay min -digits 2
    return [expr {-[get_property $path slack]}]
}
set adders [get_cells -quiet -hierarchical -filter "ref_name =~ FAx1*"]
foreach edge {rise fall} {
    set with [hold_of $port $edge]
    set_disable_timing -from CON -to SN $adders
    set without [hold_of $port $edge]
    unset_disable_timing -from CON -to SN $adders
    puts [format "port hold report: %s %s edge at %s: hold %.2f ps flat, %.2f ps with the CON to SN arcs of %d FAx1 cells left out" \
        [get_full_name $port] $edge [lindex $corners 0] $with $without [llength $adders]]
}
