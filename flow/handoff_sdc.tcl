# Hand-off constraints of swale_dmc

source flow/corners.tcl
set mode $::env(MODE)
set out_dir $::env(VIEWS_WORK)

# Load the routed block with every corner's parasitics
# The port budgets count from a register clock pin that the constraints pick
# with the wires and all three corners loaded, so that one pin serves every
# corner of the written file.
read_db $::env(FINAL_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_DIR)/swale_dmc_$corner.spef
}

# Apply the mode's constraints as sign-off reads them
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write them out with every name and number resolved
write_sdc -digits 4 $out_dir/${mode}_written.sdc
puts "wrote the $mode constraints as applied"

# List the mean clock arrival at the registers
set means [open $out_dir/${mode}_arrivals.txt w]
foreach clock {core_clk ring_clk} {
    foreach corner $corners {
        puts $means [format "%s %s %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $means
puts "listed the mean clock arrivals of $mode"
