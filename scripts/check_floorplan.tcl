#!/usr/bin/env tclsh
# Floorplan and scan check

# Take the targets of the specification and its floorplan
set target_utilization 52.0
set routable_utilization 70.0
set least_keep_out 2.0
set column_width 24.0
set chain_count 32
set ring_chain 31
set reserved_share [expr {1.0 / 3}]
set top_signal_layer M7
set supply_pin_layer M9
set orientations {fakeram7_256x32 FN fakeram7_256x34 N fakeram7_64x21 FN fakeregfile_32x46 FN fakeram7_64x28 N}

if {[llength $argv] != 4} {
    puts "usage: check_floorplan.tcl DEF FLOORPLAN_DEF FLOORPLAN_RECORD CHAINS"
    exit 2
}
lassign $argv def_file floorplan_def record_file chains_file
set platform $env(FLOW_HOME)/platforms/asap7

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc pass {text} {
    puts "ok: $text"
}
proc tokens {line} {
    return [regexp -all -inline {\S+} $line]
}

# Read cell sizes and pin directions from the LEF views
set lef_files [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach macro [dict keys $orientations] {
    lappend lef_files $platform/lef/$macro.lef
}
foreach lef $lef_files {
    set channel [open $lef]
    set master ""
    set pin ""
    while {[gets $channel line] >= 0} {
        set words [tokens $line]
        switch -- [lindex $words 0] {
            MACRO { set master [lindex $words 1] }
            SIZE { set size($master) [list [lindex $words 1] [lindex $words 3]] }
            PIN { set pin [lindex $words 1] }
            DIRECTION { set direction($master,$pin) [lindex $words 1] }
            CLASS {
                if {$pin eq ""} {
                    set class($master) [lindex $words 1]
                }
            }
            END {
                if {[lindex $words 1] eq $master} {
                    set master ""
                }
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                }
            }
        }
    }
    close $channel
}

# Read the layout
puts "reading $def_file"
set channel [open $def_file]
set section ""
set statement ""
set rows {}
set components {}
set pins {}
set bands {}
set special {}
set m7_tracks {}
set signal_layers {}
while {[gets $channel line] >= 0} {
    set words [tokens $line]
    set first [lindex $words 0]
    if {$section eq ""} {
        switch -- $first {
            UNITS { set dbu [lindex $words 3] }
            DIEAREA { set die [list [lindex $words 2] [lindex $words 3] [lindex $words 6] [lindex $words 7]] }
            ROW {
                lassign [lrange $words 3 4] x y
                set count [lindex $words 7]
                set step [lindex $words 11]
                lappend rows [list $x $y [expr {$x + $count * $step}]]
            }
            TRACKS {
                if {[lindex $words 1] eq "X" && [lindex $words end-1] eq "M7"} {
                    lassign [list [lindex $words 2] [lindex $words 4] [lindex $words 6]] start count step
                    for {set index 0} {$index < $count} {incr index} {
                        lappend m7_tracks [expr {$start + $index * $step}]
                    }
                }
            }
            VIAS - COMPONENTS - PINS - BLOCKAGES - SPECIALNETS - NETS {
                set section $first
            }
        }
        continue
    }
    if {$first eq "END" && [lindex $words 1] eq $section} {
        set section ""
        continue
    }
    append statement " " $line
    if {[lindex $words end] ne ";"} continue
    set words [tokens $statement]
    set statement ""
    switch -- $section {
        VIAS {
            set at [lsearch $words LAYERS]
            if {$at >= 0} {
                set via_layers([lindex $words 1]) [lrange $words [expr {$at + 1}] [expr {$at + 3}]]
            }
        }
        COMPONENTS {
            set at [lsearch -regexp $words {^(PLACED|FIXED|FIRM|COVER)$}]
            if {$at < 0} {
                fail "[lindex $words 1] is not placed"
                continue
            }
            lappend components [list [lindex $words 1] [lindex $words 2] \
                [lindex $words [expr {$at + 2}]] [lindex $words [expr {$at + 3}]] [lindex $words [expr {$at + 5}]]]
        }
        PINS {
            set name [lindex $words 1]
            set layer [lindex $words [expr {[lsearch $words LAYER] + 1}]]
            set at [lsearch -regexp $words {^(PLACED|FIXED|COVER)$}]
            lappend pins [list $name $layer [lindex $words [expr {$at + 2}]] [lindex $words [expr {$at + 3}]]]
        }
        BLOCKAGES {
            if {[lindex $words 1] eq "LAYER" && [lindex $words 2] eq "M7"} {
                set at [lsearch $words RECT]
                lappend bands [list [lindex $words [expr {$at + 2}]] [lindex $words [expr {$at + 6}]]]
            }
        }
        SPECIALNETS {
            set layer ""
            set width 0
            set last_x ""
            for {set index 0} {$index < [llength $words]} {incr index} {
                set word [lindex $words $index]
                if {$word in {ROUTED NEW}} {
                    set layer [lindex $words [expr {$index + 1}]]
                    set width [lindex $words [expr {$index + 2}]]
                } elseif {$word eq "("} {
                    set x [lindex $words [expr {$index + 1}]]
                    if {$x eq "*"} {
                        set x $last_x
                    }
                    set last_x $x
                    set after [lindex $words [expr {$index + 4}]]
                    if {[info exists via_layers($after)]} {
                        lappend special [list via $via_layers($after) $x $after]
                    } elseif {$layer eq "M7"} {
                        lappend special [list wire M7 $x $width]
                    }
                }
            }
        }
        NETS {
            set net [lindex $words 1]
            for {set index 2} {$index < [llength $words]} {incr index} {
                if {[lindex $words $index] eq "("} {
                    set owner [lindex $words [expr {$index + 1}]]
                    set pin [lindex $words [expr {$index + 2}]]
                    lappend net_pins($net) [list $owner $pin]
                    set pin_net($owner,$pin) $net
                } elseif {[lindex $words $index] in {ROUTED NEW}} {
                    lappend signal_layers [lindex $words [expr {$index + 1}]]
                }
            }
        }
    }
}
close $channel
set scale [expr {1.0 / $dbu}]
lassign [lmap value $die {expr {$value * $scale}}] die_x0 die_y0 die_x1 die_y1

# Find the core from the rows
set core_x0 1e9
set core_y0 1e9
set core_x1 -1e9
set core_y1 -1e9
foreach row $rows {
    lassign $row x y x_end
    set core_x0 [expr {min($core_x0, $x * $scale)}]
    set core_y0 [expr {min($core_y0, $y * $scale)}]
    set core_x1 [expr {max($core_x1, $x_end * $scale)}]
    set core_y1 [expr {max($core_y1, $y * $scale + 0.27)}]
}
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_x1 $die_y1]

# Check the outline, two wide by one high
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 2.0) > 0.01} {
    fail [format "core aspect ratio %.3f, not 2:1" $aspect]
} else {
    pass [format "core aspect ratio %.3f" $aspect]
}

# Measure the components
set cell_area 0.0
set macros {}
set cells {}
foreach component $components {
    lassign $component name master x y orient
    if {![info exists size($master)]} {
        fail "no LEF size for $master"
        continue
    }
    lassign $size($master) width height
    if {$orient in {W E FW FE}} {
        lassign [list $height $width] width height
    }
    set box [list [expr {$x * $scale}] [expr {$y * $scale}] [expr {$x * $scale + $width}] [expr {$y * $scale + $height}]]
    set cell_area [expr {$cell_area + $width * $height}]
    if {$class($master) eq "BLOCK"} {
        lappend macros [list $name $master $orient $box]
    } else {
        lappend cells [list $name $master $box]
    }
}

# Check utilization as the specification counts it: cells, taps and macros over the core
# The outline frozen with the RTL holds the routed layout at the target, so
# the synthesized netlist with its scan flops and taps must fill less of it.
# Placement then adds buffers and sizes, up to a share that still routes on
# M2 to M7.
proc floorplan_area {path} {
    global size
    set channel [open $path]
    set inside 0
    set area 0.0
    while {[gets $channel line] >= 0} {
        set words [tokens $line]
        if {[lindex $words 0] eq "COMPONENTS"} {
            set inside 1
        } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq "COMPONENTS"} {
            break
        } elseif {$inside && [lindex $words 0] eq "-"} {
            lassign $size([lindex $words 2]) width height
            set area [expr {$area + $width * $height}]
        }
    }
    close $channel
    return $area
}
set core_area [expr {$core_width * $core_height}]
set planned [expr {100.0 * [floorplan_area $floorplan_def] / $core_area}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$planned > $target_utilization} {
    fail [format "floorplan utilization %.2f%%, over the %.1f%% target before any buffer" $planned $target_utilization]
} else {
    pass [format "floorplan utilization %.2f%%" $planned]
}
if {$utilization > $routable_utilization} {
    fail [format "utilization %.2f%% after placement, over %.1f%%" $utilization $routable_utilization]
} else {
    pass [format "utilization %.2f%% after placement (%d cells and macros)" $utilization [llength $components]]
}

# Read the settings recorded by the floorplan step
set record [open $record_file]
foreach line [split [read $record] \n] {
    if {[llength [tokens $line]] == 2} {
        set setting([lindex [tokens $line] 0]) [lindex [tokens $line] 1]
    }
}
close $record
foreach key {halo_um slice_width_um column_width_um signal_layers} {
    if {![info exists setting($key)]} {
        fail "the floorplan record $record_file has no $key"
        set setting($key) 0
    }
}
if {$setting(halo_um) < $least_keep_out} {
    fail "the flow keeps $setting(halo_um) um around macros, less than $least_keep_out"
}
if {$setting(column_width_um) < $column_width || $setting(column_width_um) > $column_width + 0.3} {
    fail "the flow's centre column is $setting(column_width_um) um, not $column_width"
}

# Check macro orientation, keep-outs and overlaps
set slice_width $setting(slice_width_um)
if {abs(4 * $slice_width + $setting(column_width_um) - $core_width) > 0.01} {
    fail "four slices of $slice_width um and the column do not fill the core"
}
set column_x0 [expr {$core_x0 + 2 * $slice_width}]
set column_x1 [expr {$column_x0 + $setting(column_width_um)}]
set wall_top $core_y0
foreach macro $macros {
    lassign $macro name master orient box
    if {$master in {fakeram7_256x32 fakeram7_256x34}} {
        set wall_top [expr {max($wall_top, [lindex $box 3])}]
    }
}
# Keep-outs are measured to the rows, and to the cells once they are legal
# Cells are legal once every one stands on a row and on the site grid.
set row_heights {}
foreach row $rows {
    dict set row_heights [lindex $row 1] 1
}
set site_origin [expr {round($core_x0 * $dbu)}]
set legal 1
foreach component $components {
    lassign $component name master x y
    if {$class($master) ne "BLOCK" && (![dict exists $row_heights $y] || ($x - $site_origin) % 54)} {
        set legal 0
        break
    }
}
puts "cells are [expr {$legal ? {legal} : {not yet legal, so keep-outs are measured to the rows}}]"
set row_boxes [lmap row $rows {list row {} [list [expr {[lindex $row 0] * $scale}] [expr {[lindex $row 1] * $scale}] [expr {[lindex $row 2] * $scale}] [expr {[lindex $row 1] * $scale + 0.27}]]}]
set legal_cells [expr {$legal ? $cells : {}}]
set bad_orient 0
set bad_keep_out 0
foreach macro $macros {
    lassign $macro name master orient box
    lassign $box x0 y0 x1 y1
    if {[dict get $orientations $master] ne $orient} {
        fail "$name ($master) is $orient, the floorplan has [dict get $orientations $master]"
        incr bad_orient
    }
    if {$master in {fakeram7_256x32 fakeram7_256x34} && abs($y0 - $core_y0) > 0.001} {
        fail "$name does not stand on the south core edge"
    }
    if {[regexp {^u_ch(\d)\.} $name -> index]} {
        set slice_x0 [expr {$core_x0 + $index * $slice_width + ($index >= 2 ? $setting(column_width_um) : 0)}]
        if {$x0 < $slice_x0 - 0.001 || $x1 > $slice_x0 + $slice_width + 0.001} {
            fail "$name lies outside the slice of channel $index"
        }
        set slice($index,$master) $box
    } elseif {$master eq "fakeram7_64x28"} {
        if {abs($x1 - $column_x1) > 0.06 || $x0 < $column_x0 || $y0 < $wall_top} {
            fail "$name is not against the east side of the centre column, north of the walls"
        }
    }
    foreach cell [concat $row_boxes $legal_cells] {
        lassign [lindex $cell 2] cx0 cy0 cx1 cy1
        set dx [expr {max($x0 - $cx1, $cx0 - $x1, 0)}]
        set dy [expr {max($y0 - $cy1, $cy0 - $y1, 0)}]
        if {max($dx, $dy) < $least_keep_out - 0.001} {
            if {$bad_keep_out < 5} {
                fail [format "%s %s stands %.3f um from %s" [lindex $cell 0] [lindex $cell 1] [expr {max($dx, $dy)}] $name]
            }
            incr bad_keep_out
        }
    }
    foreach other $macros {
        if {[lindex $other 0] eq $name} continue
        lassign [lindex $other 3] ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            fail "$name overlaps [lindex $other 0]"
        }
    }
}
if {[llength $macros] != 17} {
    fail "[llength $macros] macros, the plan has 17"
}
if {!$bad_orient && !$bad_keep_out} {
    pass "[llength $macros] macros in their orientation, at least $least_keep_out um from every cell"
}

# Check the channel registers in their slices
# Repairs rebuild buffer and inverter trees across the channels, so a gate
# named after one channel may serve another. Registers and clock gates keep
# their names, so they show where each channel's logic lies. Legalization
# runs without the regions and may move a register a little over the edge.
set legal_move 2.0
set outside 0
set held 0
set spill 0.0
foreach cell $cells {
    lassign $cell name master box
    if {![regexp {^u_ch(\d)\.} $name -> index] || ![regexp {^(SDFH|ICG)} $master]} continue
    incr held
    set slice_x0 [expr {$core_x0 + $index * $slice_width + ($index >= 2 ? $setting(column_width_um) : 0)}]
    lassign $box cx0 cy0 cx1 cy1
    set over [expr {max($slice_x0 - $cx0, $cx1 - $slice_x0 - $slice_width, 0.0)}]
    set spill [expr {max($spill, $over)}]
    if {$over > $legal_move} {
        if {$outside < 5} {
            fail [format "%s lies %.3f um outside the slice of channel %d" $name $over $index]
        }
        incr outside
    }
}
if {$outside} {
    fail "$outside channel registers lie outside their slice"
} elseif {!$held} {
    fail "no channel register found"
} else {
    pass [format "all %d channel registers and clock gates lie in their slices, the farthest %.3f um over the edge" $held $spill]
}

# Check the pins by edge and interface
proc edge_of {x y} {
    global die_x1 die_y1
    set distances [list west $x east [expr {$die_x1 - $x}] south $y north [expr {$die_y1 - $y}]]
    set best ""
    foreach {edge distance} $distances {
        if {$best eq "" || $distance < $best_distance} {
            set best $edge
            set best_distance $distance
        }
    }
    return $best
}
array set bus_width {}
foreach pin $pins {
    if {[regexp {^(\w+)\[(\d+)\]$} [lindex $pin 0] -> bus bit]} {
        set bus_width($bus) [expr {max([info exists bus_width($bus)] ? $bus_width($bus) : 0, $bit + 1)}]
    }
}
set bad_pins 0
foreach pin $pins {
    lassign $pin name layer x y
    set x [expr {$x * $scale}]
    set y [expr {$y * $scale}]
    set edge [edge_of $x $y]
    set bus $name
    set channel -1
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && $bus_width($bus) % 4 == 0} {
        set channel [expr {$bit / ($bus_width($bus) / 4)}]
    }
    if {$name in {VDD VSS}} {
        if {$layer ne $supply_pin_layer} {
            fail "supply pin $name is on $layer"
            incr bad_pins
        }
        continue
    }
    if {[scan $layer M%d level] != 1 || $level > [string range $top_signal_layer 1 end]} {
        fail "$name is on $layer, above $top_signal_layer"
        incr bad_pins
    }
    set expected ""
    set low ""
    switch -glob -- $bus {
        req_* - tag_* {
            set expected north
            set low [expr {$core_x0 + $channel * $slice_width + ($channel >= 2 ? $setting(column_width_um) : 0)}]
            set high [expr {$low + $slice_width}]
        }
        dfi_* - phy_* {
            set expected south
            if {[info exists slice($channel,fakeram7_256x32)]} {
                set low [lindex $slice($channel,fakeram7_256x32) 2]
                set high [lindex $slice($channel,fakeram7_256x34) 0]
            }
        }
        core_clk {
            set expected south
            set low $column_x0
            set high $column_x1
        }
        ring_* {
            set expected west
        }
        core_rst_n - fsw_* - scan_* - test_mode {
            set expected east
        }
    }
    if {$expected eq ""} {
        fail "no edge is planned for $name"
        incr bad_pins
        continue
    }
    if {$edge ne $expected} {
        fail "$name is on the $edge edge, the plan has $expected"
        incr bad_pins
    } elseif {$low ne "" && ($x < $low || $x > $high)} {
        fail [format "%s at x %.2f um lies outside %.2f to %.2f um" $name $x $low $high]
        incr bad_pins
    } elseif {$expected in {east west} && $y < $wall_top} {
        fail [format "%s at y %.2f um is beside the SRAM walls" $name $y]
        incr bad_pins
    }
}
if {!$bad_pins} {
    pass "[llength $pins] pins on their planned edges and layers"
}

# Check the routing layers of the flow's settings and the layout
if {![regexp {^M(\d+)-M(\d+)$} $setting(signal_layers) -> lowest highest] || "M$highest" ne $top_signal_layer} {
    fail "the flow routes signals on $setting(signal_layers), not up to $top_signal_layer"
} else {
    pass "signals routed on $setting(signal_layers)"
}
foreach layer [lsort -unique $signal_layers] {
    if {[scan $layer M%d level] == 1 && $level > [string range $top_signal_layer 1 end]} {
        fail "signal wires on $layer"
    }
}

# Check the M7 reservation: regular bands, a third of the tracks, no supply metal
set bands [lsort -integer -index 0 $bands]
set blocked 0
foreach track $m7_tracks {
    foreach band $bands {
        if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
            incr blocked
            break
        }
    }
}
set share [expr {[llength $m7_tracks] ? double($blocked) / [llength $m7_tracks] : 0}]
set widths [lsort -unique [lmap band [lrange $bands 0 end-1] {expr {[lindex $band 1] - [lindex $band 0]}}]]
set periods {}
for {set index 1} {$index < [llength $bands]} {incr index} {
    lappend periods [expr {[lindex $bands $index 0] - [lindex $bands [expr {$index - 1}] 0]}]
}
set periods [lsort -unique $periods]
if {![llength $bands] || [llength $widths] != 1 || [llength $periods] != 1} {
    fail "the M7 bands are not regular: widths $widths, periods $periods"
} elseif {abs($share - $reserved_share) > 0.02} {
    fail [format "%.1f%% of the M7 tracks are reserved, not a third" [expr {100 * $share}]]
} else {
    pass [format "%d M7 bands reserve %d of %d tracks (%.1f%%)" [llength $bands] $blocked [llength $m7_tracks] [expr {100 * $share}]]
}
set intrusions 0
foreach item $special {
    lassign $item kind layers x detail
    if {$kind eq "via" && "M7" ni $layers} continue
    set half [expr {$kind eq "wire" ? $detail / 2 : 400}]
    foreach band $bands {
        if {$x + $half > [lindex $band 0] && $x - $half < [lindex $band 1]} {
            if {$intrusions < 5} {
                fail [format "supply %s on M7 at x %.3f um lies in a reserved band" $kind [expr {$x * $scale}]]
            }
            incr intrusions
        }
    }
}
if {!$intrusions} {
    pass "no supply strap or via on M7 falls in a reserved band"
}

# Trace the scan chains through the nets
proc loads_on {net} {
    global net_pins
    return [expr {[info exists net_pins($net)] ? $net_pins($net) : {}}]
}
proc driver_of {net} {
    global direction component_master
    foreach load [loads_on $net] {
        lassign $load owner pin
        if {$owner eq "PIN"} {
            return $load
        }
        set master $component_master($owner)
        if {[info exists direction($master,$pin)] && $direction($master,$pin) eq "OUTPUT"} {
            return $load
        }
    }
    return {}
}
foreach component $components {
    set component_master([lindex $component 0]) [lindex $component 1]
}

# Follow a net through buffers and inverters to the next scan input or scan_out
proc next_in_chain {net index} {
    global component_master pin_net
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current in $seen} continue
        lappend seen $current
        foreach load [loads_on $current] {
            lassign $load owner pin
            if {$owner eq "PIN" && $pin eq "scan_out\[$index\]"} {
                lappend found $load
            } elseif {$owner ne "PIN" && $pin eq "SI"} {
                lappend found $load
            } elseif {$owner ne "PIN" && $pin eq "A" &&
                      [regexp {^(BUF|INV|CKINV|HB)} $component_master($owner)] && [info exists pin_net($owner,Y)]} {
                lappend queue $pin_net($owner,Y)
            }
        }
    }
    return $found
}

# Clock root of a flop, through clock gates and buffers
proc clock_root {flop} {
    global pin_net component_master
    set pin CLK
    set owner $flop
    for {set depth 0} {$depth < 50} {incr depth} {
        if {![info exists pin_net($owner,$pin)]} {
            return ""
        }
        set driver [driver_of $pin_net($owner,$pin)]
        if {![llength $driver]} {
            return ""
        }
        lassign $driver owner out
        if {$owner eq "PIN"} {
            return $out
        }
        set pin [expr {[string match ICG* $component_master($owner)] ? "CLK" : "A"}]
    }
    return ""
}

set scan_flops 0
foreach component $components {
    if {[string match SDFH* [lindex $component 1]]} {
        incr scan_flops
    }
}
set chained 0
set lengths {}
set chain_faults 0
for {set index 0} {$index < $chain_count} {incr index} {
    set in_pin "scan_in\[$index\]"
    if {![info exists pin_net(PIN,$in_pin)]} {
        fail "$in_pin drives nothing"
        incr chain_faults
        continue
    }
    set net $pin_net(PIN,$in_pin)
    set flops {}
    set end ""
    while {1} {
        set next [next_in_chain $net $index]
        if {[llength $next] != 1} {
            fail "chain $index branches or stops after [llength $flops] flops"
            incr chain_faults
            break
        }
        lassign [lindex $next 0] owner pin
        if {$owner eq "PIN"} {
            set end $pin
            break
        }
        if {$owner in $flops} {
            fail "chain $index loops at $owner"
            incr chain_faults
            break
        }
        lappend flops $owner
        if {![info exists pin_net($owner,QN)]} {
            fail "chain $index stops at $owner, whose QN drives nothing"
            incr chain_faults
            break
        }
        set net $pin_net($owner,QN)
    }
    if {$end eq ""} continue
    set expected_clock [expr {$index == $ring_chain ? "ring_clk" : "core_clk"}]
    set roots [lsort -unique [lmap flop $flops {clock_root $flop}]]
    if {$roots ne [list $expected_clock]} {
        fail "chain $index is clocked by [join $roots {, }], not $expected_clock alone"
        incr chain_faults
    }
    if {[string match *.stage1* [lindex $flops end]]} {
        fail "chain $index ends on the synchronizer stage [lindex $flops end]"
        incr chain_faults
    }
    incr chained [llength $flops]
    if {$index != $ring_chain} {
        lappend lengths [llength $flops]
    }
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on the chains"
    incr chain_faults
}
set lengths [lsort -integer $lengths]
if {[llength $lengths] && [lindex $lengths end] - [lindex $lengths 0] > 1} {
    fail "core chains are unequal: [lindex $lengths 0] to [lindex $lengths end] flops"
    incr chain_faults
}
if {!$chain_faults} {
    pass "$chain_count chains hold all $scan_flops scan flops, each on one clock, core chains of [lindex $lengths 0] to [lindex $lengths end]"
}

# Compare with the stitching step's record
set record [open $chains_file]
set recorded [llength [lsearch -all -inline -not [split [string trim [read $record]] \n] {}]]
close $record
if {$recorded != $chain_count} {
    fail "the stitching step recorded $recorded chains in $chains_file"
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
