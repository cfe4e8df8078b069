# Port timing of the block, flat or by its timing model

source flow/corners.tcl
if {[llength $corners] != 1} {
    error "ports are timed one corner a session, not with $corners loaded"
}
set corner [lindex $corners 0]
set view $::env(VIEW)

# Read the flat netlist on its wires, or the model inside a one-cell wrapper
if {$view eq "flat"} {
    read_verilog $::env(NETLIST)
    link_design swale_dmc
    read_spef $::env(SPEF)
} elseif {$view in {model derated}} {
    read_lef $::env(ABSTRACT)
    read_liberty -corner $corner $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design swale_dmc_wrapper
} else {
    error "VIEW must be flat, model or derated, not $view"
}

# Constrain the ports as the models were written
# The model is timed twice, as written and with the block's derates on its
# delay arcs, as a chip that applies the same derates would time it.
# Uncertainty is set to zero and every port delay to zero at its own clock's
# port, so that slack reads directly as setup, hold and clock to output.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Leave out the full adders' internal arcs where asked
# FAx1 has an arc from its CON output to its SN output, and flat timing
# follows it. ADDER_ARCS=off times the flat view without those arcs, so that
# a comparison shows which edges of the models they account for (make
# report-models-adders).
if {$view eq "flat" && [info exists ::env(ADDER_ARCS)] && $::env(ADDER_ARCS) eq "off"} {
    set adders [get_cells -quiet -hierarchical -filter "ref_name =~ FAx1*"]
    if {![llength $adders]} {
        error "no FAx1 cell in the netlist"
    }
    set_disable_timing -from CON -to SN $adders
    puts "left out the CON to SN arcs of [llength $adders] FAx1 cells"
}
if {$view eq "model"} {
    unset_timing_derate
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set ring_ports [get_ports {ring_in* ring_out* ring_rst_n scan_in[31] scan_out[31]}]
set clock_ports [get_ports {core_clk ring_clk}]
foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $clock_ports $port] >= 0} {
        continue
    }
    set clock [expr {[lsearch -exact $ring_ports $port] >= 0 ? "ring_clk" : "core_clk"}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}
puts "constrained the ports of the $view view at $corner"

# Write each port's figures by edge and the clock latency
set result [open $::env(RESULT) w]
foreach clock {core_clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    puts $result "$clock period $period"
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[lsearch -exact $clock_ports $port] >= 0} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        foreach edge {rise fall} {
            puts $result "$name setup_slack_$edge [get_property $port slack_max_$edge]"
            puts $result "$name hold_slack_$edge [get_property $port slack_min_$edge]"
        }
    } else {
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            puts $result "$name $property [get_property $port $property]"
        }
    }
}
foreach clock {core_clk ring_clk} {
    with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 3}
    puts $result "# $clock latency [string map {"\n" " | "} $text]"
}

# Add the flat latency without derates, which the models' insertion delay leaves out
if {$view eq "flat"} {
    unset_timing_derate
    foreach clock {core_clk ring_clk} {
        with_output_to_variable text {report_clock_latency -clock $clock -digits 3}
        puts $result "# $clock latency without derates [string map {"\n" " | "} $text]"
    }
}
close $result
puts "timed the ports of the $view view at $corner"
