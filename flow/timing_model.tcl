# Timing model of one corner

source flow/corners.tcl
if {[llength $corners] != 1} {
    error "timing models are written one corner a session, not with $corners loaded"
}
set corner [lindex $corners 0]

# Read the routed netlist on the corner's extracted wires
read_verilog $::env(NETLIST)
link_design swale_dmc
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "read the netlist and the SPEF of $corner"

# Write the model
write_timing_model -scene $corner -cell_name swale_dmc -library_name swale_dmc_$corner $::env(MODEL)
puts "wrote the timing model of $corner"
