#!/usr/bin/env tclsh
# Aged sequential library that keeps the clock gate condition

# Writes the kit's SEQ LVT slow library under its aged name, unchanged, so
# that its clock gates keep their arc condition. The aged-library test must
# report the kept conditions.

set out_dir [lindex $argv 0]
set kit [glob $env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
file mkdir $out_dir
set target $out_dir/[string map {.lib _aged.lib.gz} [file tail $kit]]

set in [open $kit r]
set out [open $target w]
zlib push gzip $out
fcopy $in $out
close $in
close $out
puts "wrote $target"
