#!/usr/bin/env tclsh
# Inputs of the equivalence job

set libraries [lassign $argv netlist stages work threads]
if {![llength $libraries]} {
    puts stderr "usage: equivalence_inputs.tcl NETLIST STAGES WORK THREADS LIBERTY..."
    exit 2
}
set work [file normalize $work]
file mkdir $work/in

# Copy the netlist with scan_out as a plain wire
# The RTL ties scan_out low and the stitched netlist drives it from the
# chains, so the port leaves both sides of the proof.
set in [open $netlist r]
set text [read $in]
close $in
set ports [regsub {(module swale_dmc \([^;]*?),\s*scan_out\s*([,)])} $text {\1\2} text]
set declarations [regsub {\n\s*output\s+\[31:0\]\s+scan_out\s*;} $text "\n wire \[31:0\] scan_out;" text]
if {$ports != 1 || $declarations != 1} {
    puts stderr "scan_out not found in the port list and declarations of $netlist"
    exit 1
}
set out [open $work/in/netlist.v w]
puts -nonewline $out $text
close $out
puts "copied $netlist without the port scan_out"

# Copy the stages that guide the proof
file delete -force $work/in/stages
file copy $stages $work/in/stages

# Write the job
# Registers are free because the layout may resize and buffer them, and
# both clocks are listed, so glitch rules are off between them. scan_en is
# held low, so every scan flop takes D as the RTL's flop does.
set quoted [lmap library $libraries {format '%s' [file normalize $library]}]
set job [open $work/in/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v'\]"
puts $job "  - \['in/netlist.v'\]"
puts $job "verilog_design1_top: 'swale_dmc'"
puts $job "verilog_design2_top: 'swale_dmc'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'ring_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
close $job
puts "wrote $work/in/job.yaml"
