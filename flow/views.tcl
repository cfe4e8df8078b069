# Hand-off views of swale_dmc

source flow/corners.tcl
set out_dir $::env(VIEWS_DIR)

# Take exactly one corner
# With several corners loaded, the model of a fast corner gets the clock to
# output of the slow one, which hides hold at the top.
if {[llength $corners] != 1} {
    error "views are written one corner a session, not with $corners loaded"
}
set corner [lindex $corners 0]

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract and list the reserved M7 bands beside it
# Every layer in use is closed over the whole die, so that no SoC route can
# pass through a gap between the block's shapes. The abstract also closes the
# bands, which m7_abstract.py opens again from this list.
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
    set bands [open $::env(M7_BANDS) w]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M7"} {
            continue
        }
        puts $bands [format "%.4f %.4f %.4f %.4f" {*}[lmap value \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
    }
    close $bands
    puts "wrote the abstract and the M7 band list"
}

# Extract the routed wires and time with them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/swale_dmc_$corner.spef
read_spef $out_dir/swale_dmc_$corner.spef
puts "wrote and read the SPEF of $corner"

# Write the timing model of this corner
write_timing_model -scene $corner -cell_name swale_dmc -library_name swale_dmc_$corner \
    $out_dir/swale_dmc_$corner.lib
puts "wrote the timing model of $corner"
