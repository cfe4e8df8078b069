# Report with one router violation

set path [lindex $argv 0]
set report [open $path w]
puts $report "violation type: Short"
puts $report "\tsrcs: net:net1 net:net2"
puts $report "\tbbox = (10.0000, 20.0000) - (10.0180, 20.0720) on Layer M2"
close $report
puts "wrote a report with one violation to $path"
