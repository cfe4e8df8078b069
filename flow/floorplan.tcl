# Floorplan of swale_dmc

source flow/setup.tcl
set out_dir $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design swale_dmc
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set halo 2.0
set column_width 24.0

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find one macro of a master inside an instance path
proc find_macro {prefix master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $prefix.* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master under $prefix, found [llength $found]"
    }
    return [lindex $found 0]
}

# Measure the area to be placed
# Flops are counted as the scan flops that replace them after this step,
# as the specification counts them. Taps are estimated from the row count.
set cell_area 0.0
set macro_area 0.0
set wall_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set wall_height [expr {max($wall_height, [microns [$master getHeight]])}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set tap_distance 25.0

# Take the outline frozen with the RTL, two wide by one high
# It holds the routed layout at the specification's utilization, so the
# synthesized netlist fills less of it than that.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if {abs($core_width - 2.0 * $core_height) > $site_width} {
    error "the core is $core_width x $core_height um, not two wide by one high"
}
set taps [expr {$core_height / $row_height * ($core_width / $tap_distance + 2)}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
set margin_x [expr {$site_width * ceil(2.0 / $site_width)}]
set margin_y [expr {$row_height * ceil(2.0 / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "core %.3f x %.3f um for %.1f um2 of cells and %.1f um2 of macros, %.2f%% utilized" \
    $core_width $core_height $cell_area $macro_area $utilization]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Cut the core into slices on the site grid, the centre column taking the rest
set slice_width [expr {$site_width * floor(($core_x1 - $core_x0 - $column_width) / 4.0 / $site_width)}]
set column_width [expr {$core_x1 - $core_x0 - 4 * $slice_width}]
set column_x0 [expr {$core_x0 + 2 * $slice_width}]
set column_x1 [expr {$column_x0 + $column_width}]
puts [format "channel slices %.3f um wide, centre column %.3f um" $slice_width $column_width]

# Order the slices west to east: ch0, ch1, the centre column, ch2, ch3
foreach channel {0 1 2 3} {
    set x0 [expr {$core_x0 + $channel * $slice_width + ($channel >= 2 ? $column_width : 0)}]
    set slice_x0($channel) $x0
    set slice_x1($channel) [expr {$x0 + $slice_width}]
}

# Place each slice's SRAM walls on the south edge
# A (trained delays) is flipped so that its pins face east into the slice,
# B (mode-register images) keeps its pins on the west side, facing in too.
set north_of_walls [expr {$core_y0 + $wall_height + 2 * $halo}]
foreach channel {0 1 2 3} {
    set delay [find_macro u_ch$channel fakeram7_256x32]
    set images [find_macro u_ch$channel fakeram7_256x34]
    set images_width [microns [[$images getMaster] getWidth]]
    place_macro -macro_name [$delay getName] -orientation MY \
        -location [list [expr {$slice_x0($channel) + $halo}] $core_y0]
    place_macro -macro_name [$images getName] -orientation R0 \
        -location [list [expr {$slice_x1($channel) - $halo - $images_width}] $core_y0]
    set dfi_x0($channel) [expr {[microns [[$delay getBBox] xMax]] + $halo}]
    set dfi_x1($channel) [expr {[microns [[$images getBBox] xMin]] - $halo}]
}

# Place the sweep log on the A wall and the descriptor file beside the queue
foreach channel {0 1 2 3} {
    set log [find_macro u_ch$channel fakeram7_64x21]
    set descriptors [find_macro u_ch$channel fakeregfile_32x46]
    set descriptors_height [microns [[$descriptors getMaster] getHeight]]
    place_macro -macro_name [$log getName] -orientation MY \
        -location [list [expr {$slice_x0($channel) + $halo}] $north_of_walls]
    set above_log [expr {[microns [[$log getBBox] yMax]] + 2 * $halo}]
    set queue_level [expr {$core_y0 + 0.65 * $core_height - $descriptors_height / 2.0}]
    place_macro -macro_name [$descriptors getName] -orientation MY \
        -location [list [expr {$slice_x0($channel) + $halo}] [expr {max($above_log, $queue_level)}]]
}

# Place the timing table against the column's east side
set timing_table [find_macro u_fsw fakeram7_64x28]
set table_master [$timing_table getMaster]
place_macro -macro_name [$timing_table getName] -orientation R0 \
    -location [list [expr {$column_x1 - [microns [$table_master getWidth]]}] \
        [expr {$core_y0 + $core_height / 2.0 - [microns [$table_master getHeight]] / 2.0}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep each channel's logic in its slice
# The regions are inclusive: the sequencer, registers and ring node may
# still use any free room, the ring node beside ch0 in particular.
foreach channel {0 1 2 3} {
    set region [odb::dbRegion_create $block slice_ch$channel]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {round($slice_x0($channel) * $dbu)}] [$core yMin] \
        [expr {round($slice_x1($channel) * $dbu)}] [$core yMax]
    set group [odb::dbGroup_create $region ch$channel]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match u_ch$channel.* [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "region slice_ch$channel holds $members instances"
}

# List the port bits of one channel in a four-channel bus
proc channel_ports {pattern channel} {
    set ports [get_ports $pattern]
    set width [expr {[llength $ports] / 4}]
    set names {}
    foreach port $ports {
        set name [get_full_name $port]
        if {![regexp {\[(\d+)\]$} $name -> bit]} {
            error "$name is not a bit of a four-channel bus"
        }
        if {$bit / $width == $channel} {
            lappend names $name
        }
    }
    return $names
}

# Place the pins by edge and interface
set die_x1 [microns [[$block getDieArea] xMax]]
set die_y1 [microns [[$block getDieArea] yMax]]
foreach channel {0 1 2 3} {
    set north {}
    foreach bus {req_valid req_ready req_desc tag_valid tag_id tag_error} {
        lappend north {*}[channel_ports $bus $channel]
    }
    set_io_pin_constraint -pin_names $north \
        -region [format "top:%.3f-%.3f" $slice_x0($channel) $slice_x1($channel)]
    set south {}
    foreach bus {dfi_address dfi_cs dfi_reset_n dfi_wck_en dfi_wck_toggle dfi_init_start
                 dfi_init_complete dfi_frequency dfi_freq_fsp phy_dly_load phy_dly_select
                 phy_dly_code phy_probe_req phy_probe_done phy_probe_pass} {
        lappend south {*}[channel_ports $bus $channel]
    }
    set_io_pin_constraint -pin_names $south \
        -region [format "bottom:%.3f-%.3f" $dfi_x0($channel) $dfi_x1($channel)]
}
set west [lmap port [get_ports ring_*] {get_full_name $port}]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $north_of_walls $die_y1]
set east [lmap port [get_ports {core_rst_n fsw_* scan_* test_mode}] {get_full_name $port}]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $north_of_walls $die_y1]
place_pin -pin_name core_clk -layer M5 -location [list [expr {($column_x0 + $column_x1) / 2.0}] 0] \
    -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

# Set the routing layers
# M1 carries the rails and cell pins only, and M8 and M9 the power mesh.
set signal_layers M2-M7
set_routing_layers -signal $signal_layers -clock $signal_layers

# Reserve a third of the M7 tracks for SoC routes
# The bands repeat every 180 tracks of M7 (11.52 um) and each blocks 60 of
# them. pdn.tcl puts the M7 straps in the free two thirds of each period.
# Band edges fall halfway between tracks, so each band holds whole tracks.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [microns [$m7 getPitchX]]
set m7_first [microns [lindex [[$block findTrackGrid $m7] getGridX] 0]]
set band_period [expr {180 * $m7_pitch}]
set band_width [expr {60 * $m7_pitch}]
set band_start [expr {$m7_first - $m7_pitch / 2.0 + $m7_pitch * ceil(($core_x0 - $m7_first) / $m7_pitch)}]
set band_offset [expr {$band_start - $core_x0}]
set bands 0
for {set x $band_start} {$x < $die_x1} {set x [expr {$x + $band_period}]} {
    odb::dbObstruction_create $block $m7 \
        [expr {round($x * $dbu)}] 0 \
        [expr {round(min($x + $band_width, $die_x1) * $dbu)}] [expr {round($die_y1 * $dbu)}]
    incr bands
}
puts "$bands reserved M7 bands"

# Insert taps, with rows cut around the macros for their keep-outs
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

source flow/pdn.tcl
source flow/scan_swap.tcl

# Record the plan for the checks
set plan [open $out_dir/floorplan.txt w]
puts $plan "core_width_um $core_width"
puts $plan "core_height_um $core_height"
puts $plan "slice_width_um $slice_width"
puts $plan "column_width_um $column_width"
puts $plan "halo_um $halo"
puts $plan "wall_height_um $wall_height"
puts $plan "band_period_um $band_period"
puts $plan "band_width_um $band_width"
puts $plan "band_offset_um $band_offset"
puts $plan "floorplan_utilization_pct [format %.2f $utilization]"
puts $plan "signal_layers $signal_layers"
close $plan

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
