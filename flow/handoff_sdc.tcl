# Hand-off constraints of swale_dmc

source flow/corners.tcl
set mode $::env(MODE)
set out_dir $::env(VIEWS_WORK)

# Load the routed block with one corner's parasitics
# The port budgets count from the register clock pin that the constraints
# pick nearest the mean arrival of the corners loaded, and sign-off picks it
# one corner a session. With a tree of one branch a slice the pins nearest
# the mean lie in different slices at different corners, and the clock paths
# of a port register and of a pin in another slice share only the trunk, so
# one pin for every corner moved port slacks by the derate on the paths that
# they do not share, up to 35 ps at SS_aged on r16. Each corner therefore
# gets a file of its own, with sign-off's pin at that corner.
if {[llength $corners] != 1} {
    error "the hand-off constraints are applied one corner a session, not with $corners loaded"
}
set corner [lindex $corners 0]
set name ${mode}_$corner
read_db $::env(FINAL_DB)
read_spef $::env(VIEWS_DIR)/swale_dmc_$corner.spef

# Apply the mode's constraints as sign-off reads them
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write them out with every name and number resolved
write_sdc -digits 4 $out_dir/${name}_written.sdc
puts "wrote the $mode constraints as applied at $corner"

# List the mean clock arrival at the registers
set means [open $out_dir/${name}_arrivals.txt w]
foreach clock {core_clk ring_clk} {
    foreach corner $corners {
        puts $means [format "%s %s %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $means
puts "listed the mean clock arrivals of $mode at $corner"
