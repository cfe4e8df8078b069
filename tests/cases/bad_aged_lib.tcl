#!/usr/bin/env tclsh
# Aged library with unscaled transitions

# Writes a copy of the INVBUF LVT slow library in which only the delay tables
# are scaled, the mistake that the aged-library test must catch.

set out_dir [lindex $argv 0]
set kit [glob $env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib.gz]
file mkdir $out_dir
set target $out_dir/[string map {.lib.gz _aged.lib.gz} [file tail $kit]]

set in [open $kit r]
zlib push gunzip $in
set out [open $target w]
zlib push gzip $out
set in_delay 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line]} {
        set in_delay 1
    } elseif {[regexp {^\s*[a-z_]+\s*\(} $line] && ![regexp {^\s*(values|index_\d)\s*\(} $line]} {
        set in_delay 0
    }
    if {$in_delay && [regexp {"[0-9]} $line] && ![regexp {index_} $line]} {
        set words [regexp -all -inline {[0-9.eE+-]+} [lindex [regexp -inline {"[^"]*"} $line] 0]]
        set scaled [lmap word $words {format %.6g [expr {$word * 1.08}]}]
        regsub {"[^"]*"} $line "\"[join $scaled {, }]\"" line
    }
    puts $out $line
}
close $in
close $out
puts "wrote $target"
