#!/usr/bin/env tclsh
# Growth script with a stale class row

# Copies the growth script with the scan_en row renamed to a port that the
# design lacks, as a rename in the RTL would leave it. The row then matches
# no net, and the script must refuse the table.
lassign $argv source target
set in [open $source]
set text [read $in]
close $in
set row {scan_en                     driver  {scan_en}}
if {[string first $row $text] < 0} {
    puts stderr "no scan_en row in $source"
    exit 1
}
set out [open $target w]
puts -nonewline $out [string map [list $row {scan_en                     driver  {scan_enable}}] $text]
close $out
puts "wrote $target"
