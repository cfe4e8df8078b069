# Clock trees of swale_dmc

source flow/corners.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir/reports

read_db $::env(PLACE_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* SDF* ICG* DHL* DLL*}

set block [ord::get_db_block]
set clock_net [$block findNet core_clk]

# Put a buffer back on each port that lost it
# Placement's repair rebuilt some input cones right up to their ports, and
# every switching port must meet a buffer, not logic. Later repairs keep
# port buffers from here on.
set_opt_config -keep_port_buffers 1
set rebuffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk}} continue
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    set buffered [expr {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]}]
    if {!$buffered} {
        set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
        insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name port_buffer -net_name port_net
        incr rebuffered
    }
}
puts "buffered $rebuffered ports again"

# Place each SRAM gate beside its clock pin
# Every macro clock pin is driven by a gate of its own, which must stand
# beside the pin. The pin loads 25 fF, so its gate is the strongest, and it
# stands just outside the macro's 2 um keep-out, level with the pin. The
# tree then reaches it like any other gate.
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        error "[[$iterm getInst] getName] takes core_clk with no gate of its own"
    }
    lappend sinks $iterm
}
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set keep_out [ord::microns_to_dbu 2.2]
set row_height [[[ord::get_db] findMaster BUFx24_ASAP7_75t_L] getHeight]
set core_y [[$block getCoreArea] yMin]
set sram_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set macro [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$macro getMaster] isBlock]} continue
        set pin [$iterm getBBox]
        set macro_box [$macro getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        $inst swapMaster $sram_gate_master
        if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
            set x [expr {[$macro_box xMin] - $keep_out - [$sram_gate_master getWidth]}]
        } else {
            set x [expr {[$macro_box xMax] + $keep_out}]
        }
        set y [expr {$core_y + $row_height * round(double($pin_y - $core_y) / $row_height)}]
        $inst setLocation $x $y
        lappend sram_gates $inst
        puts [format "%s stands at (%.2f, %.2f) um beside %s/%s" [$inst getName] [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y] [$macro getName] [[$iterm getMTerm] getName]]
    }
}
puts "[llength $sram_gates] SRAM gates placed, [llength $sinks] sinks on core_clk"

# Split the sinks among the four slices
# Each sink joins the slice nearest to it across the die, so the centre
# column's registers go to ch1 or ch2 and the ring node's side to ch0.
# The slices are cut as the floorplan cuts them, on the site grid around a
# centre column of 24 um.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set slice_width [expr {$site_width * (([$core dx] - [ord::microns_to_dbu 24.0]) / 4 / $site_width)}]
set column_width [expr {[$core dx] - 4 * $slice_width}]
set slice_x {}
foreach channel {0 1 2 3} {
    lappend slice_x [expr {[$core xMin] + $channel * $slice_width + $slice_width / 2 \
        + ($channel >= 2 ? $column_width : 0)}]
}
set slice_sinks [lrepeat 4 {}]
set sum_y 0
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest 0
    foreach channel {1 2 3} {
        if {abs($x - [lindex $slice_x $channel]) < abs($x - [lindex $slice_x $nearest])} {
            set nearest $channel
        }
    }
    lset slice_sinks $nearest [concat [lindex $slice_sinks $nearest] [list $iterm]]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
}

# Build the trunk and the branches
# The root buffer stands at the clock pin on the south edge and drives the
# trunk north up the centre column to two branch buffers, level with the
# centroid of the sinks. Each drives its branch, west or east, to the buffer
# at the centre of the inner slice and to a repeater midway to the outer
# slice, which drives the outer slice's buffer. The tree of a slice grows
# from its buffer. Over the 112 um to an outer slice, one buffer left 63 ps
# there after routing.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set pin_box [[$block findBTerm core_clk] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [$trunk_master getHeight]
set branch_y [expr {$row_height * round(double($sum_y) / [llength $sinks] / $row_height)}]
set root_y [[$block getCoreArea] yMin]

# Name buffers apart from nets: a parasitics file reads NAME:N as a pin of
# the instance NAME, so a net named like an instance loses its wires.
set trunk_buffers [list \
    clock_root_buffer $trunk_x $root_y core_clk clock_trunk \
    clock_branch_buffer_west $trunk_x $branch_y clock_trunk clock_branch_west \
    clock_branch_buffer_east $trunk_x [expr {$branch_y + $row_height}] clock_trunk clock_branch_east]
foreach channel {0 3} side {west east} {
    lappend trunk_buffers clock_repeater_buffer_$channel [expr {($trunk_x + [lindex $slice_x $channel]) / 2}] \
        $branch_y clock_branch_$side clock_repeater_$channel
}
foreach channel {0 1 2 3} feed {clock_repeater_0 clock_branch_west clock_branch_east clock_repeater_3} {
    lappend trunk_buffers clock_slice_buffer_$channel [lindex $slice_x $channel] $branch_y $feed \
        clock_slice_$channel
}
foreach {name x y input output} $trunk_buffers {
    if {[$block findNet $output] eq "NULL"} {
        [odb::dbNet_create $block $output] setSigType CLOCK
    }
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$block findNet $input]
    [$inst findITerm Y] connect [$block findNet $output]
}
set slice_nets {}
foreach channel {0 1 2 3} {
    set net [$block findNet clock_slice_$channel]
    foreach iterm [lindex $slice_sinks $channel] {
        $iterm disconnect
        $iterm connect $net
    }
    lappend slice_nets clock_slice_$channel
    puts [format "slice ch%d: %d sinks below its branch buffer at x %.2f um" $channel \
        [llength [lindex $slice_sinks $channel]] [ord::dbu_to_microns [lindex $slice_x $channel]]]
}
global_connect
puts [format "trunk at x %.2f um from y %.2f to %.2f um" [ord::dbu_to_microns $trunk_x] \
    [ord::dbu_to_microns $root_y] [ord::dbu_to_microns $branch_y]]

# Size the clock gates up
# Each gate drives the root of its gated tree straight, with no buffer
# beside it, and that root stands among its registers. The RTL's ICGx1 is
# far too weak for the wire, and ICGx3 reached 76 ps at SS_aged over global
# routes. ICGx5 has the same pins.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
        $inst swapMaster $gate_master
        lappend gates $inst
    }
}

# Build the trees behind the clock gates first
# Built in the same pass as the rest, gated branches are not balanced
# against the others. Built first, their delays are known to the next pass.
# A queue entry's registers spread over most of its slice. With no bound on
# the distance between tree cells, such a root drove five leaves over 169 um
# of wire and reached 74 ps after routing. With 25 um the gated trees took
# 1,942 cells and set the depth of the whole tree, so 30 um is the bound.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -max_skew 30 \
    -distance_between_buffers 30

# Size up the gates whose gated root spreads wide
# A gate that drives its tree's first cells over more than 25 um of span
# reached 62 ps with ICGx5 over global routes. ICGx8DC has the same pins.
set strong_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set strong_gates 0
foreach gate $gates {
    set box [[[$gate findITerm GCLK] getNet] getTermBBox]
    if {[$box dx] + [$box dy] > [ord::microns_to_dbu 25.0]} {
        $gate swapMaster $strong_gate_master
        incr strong_gates
    }
}
puts "$strong_gates of [llength $gates] clock gates sized up to [$strong_gate_master getName]"

# Build each slice's tree below its branch buffer, and ring_clk's own
# Every edge of these trees is drawn in every cycle, so their cells' own
# power counts. Given the whole list, the builder put BUFx16f and BUFx24 on
# leaves and low levels inside a slice of 66 um and filled the leaves with
# 18 sinks on average: 425 leaves and 138 cells above them, which drew
# 0.86 mW more than the single tree of release 1.0 (layout r16, by the flow's
# power estimate at TT). With cells up to BUFx12f, which drive any span of a
# slice, and clusters of up to 40 sinks, it built 362 leaves and 101 cells
# above them, 0.57 mW less than r16, with the same skew and 8 ps more setup
# slack after the tree (run record r17).
set slice_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [concat $slice_nets ring_clk] -buf_list $slice_buffers -max_skew 30 \
    -sink_clustering_size 40 -no_tree_balance

# Pad the early slices to the latest
# The slices' trees come out as deep as their gated branches make them, and
# the inner slices hang closer to the branch buffer. Each slice is delayed
# ahead of its branch buffer, one buffer at a time, while that brings its
# mean arrival at SS_aged nearer to the latest slice's.
proc slice_arrival {net_name} {
    set queue [list [get_nets $net_name]]
    set sum 0.0
    set count 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
                lappend queue {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
                incr count
            }
        }
    }
    return [expr {$sum / $count}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrival {}
foreach name $slice_nets {
    dict set arrival $name [slice_arrival $name]
}
set latest [tcl::mathfunc::max {*}[dict values $arrival]]
set pad_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pads 0
foreach name $slice_nets {
    set buffer_input [[$block findInst [string map {clock_slice_ clock_slice_buffer_} $name]] findITerm A]
    set before [dict get $arrival $name]
    while {1} {
        set feed [$buffer_input getNet]
        set pad [odb::dbInst_create $block $pad_master clock_pad_buffer_$pads]
        $pad setLocation {*}[[$buffer_input getInst] getLocation]
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_pad_$pads]
        $net setSigType CLOCK
        [$pad findITerm A] connect $feed
        [$pad findITerm Y] connect $net
        $buffer_input disconnect
        $buffer_input connect $net
        global_connect
        estimate_parasitics -placement
        set after [slice_arrival $name]
        if {abs($latest - $after) >= abs($latest - $before)} {
            $buffer_input disconnect
            $buffer_input connect $feed
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            break
        }
        incr pads
        set before $after
    }
    puts [format "%s: mean arrival %.1f ps at SS_aged, %.1f ps before padding" $name $before \
        [dict get $arrival $name]]
}
puts "$pads pad buffers ahead of the slice branch buffers"
report_cts -out_file $out_dir/reports/cts.txt

# Classify the clock nets below a source
# A net whose loads are all tree buffers lies above the leaf buffers. The
# walk stops at clock gates, registers and macros.
proc tree_cell {iterm} {
    return [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]
}
proc upper_clock_nets {net} {
    set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    set upper {}
    set leaf 0
    foreach iterm $loads {
        if {![tree_cell $iterm]} {
            set leaf 1
            continue
        }
        lappend upper {*}[upper_clock_nets [[[$iterm getInst] findITerm Y] getNet]]
    }
    if {!$leaf} {
        lappend upper $net
    }
    return $upper
}

# Keep the upper tree on M6 and M7
set upper_nets [concat [upper_clock_nets $clock_net] [upper_clock_nets [$block findNet ring_clk]]]
foreach net $upper_nets {
    set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
puts "[llength $upper_nets] clock nets above the leaf buffers kept on M6 and M7"

# Move the upper tree's buffers out of the reserved M7 bands
# Two buffers stacked inside a band can reach each other upright only on M5,
# since M7 is blocked over them, and the router then leaves M6 and M7. Each
# buffer that overlaps a band goes to the nearer side of it, 0.5 um clear.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
set clear [ord::microns_to_dbu 0.5]
set core [$block getCoreArea]
set moved 0
foreach net $upper_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        foreach band $bands {
            lassign $band band_x0 band_x1
            if {[$box xMax] <= $band_x0 || [$box xMin] >= $band_x1} {
                continue
            }
            set left [expr {$band_x0 - $clear - [$box getDX]}]
            set right [expr {$band_x1 + $clear}]
            if {$left < [$core xMin]} {
                set x $right
            } elseif {$right + [$box getDX] > [$core xMax]} {
                set x $left
            } else {
                set x [expr {abs($x - $left) <= abs($x - $right) ? $left : $right}]
            }
            $inst setLocation $x $y
            incr moved
            break
        }
    }
}
puts "$moved upper clock tree cells moved out of the [llength $bands] M7 bands"

# Legalize the new buffers
detailed_placement
check_placement -verbose

# Time the built trees
# The constraints are read again, so that the port budgets count from the
# mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes SS_aged > $out_dir/reports/clocks_before_repair.txt

# Repair slew and load, then setup at SS_aged
# The timer carries no transition on nets that case analysis holds, so the
# scan_en and test_mode trees are repaired with their case analysis lifted.
# Sign-off times their slews all the same, and no path from them is timed.
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
repair_design
set_case_analysis 0 $mode_ports
repair_timing -setup

# Pad hold with RVT buffers and delay cells
# The fresh FF libraries bind hold. Most misses are scan connections
# between neighbouring flops, and the fakeram inputs ask 50 ps. These cells
# are freed for this repair alone, and the slew repair that follows sizes
# those that drive long wires.
set hold_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
    HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
unset_case_analysis $mode_ports
repair_design
set_case_analysis 0 $mode_ports
set_dont_use $hold_cells

# Legalize and check
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out_dir/cts.odb
write_def $out_dir/cts.def

source flow/stage_reports.tcl
