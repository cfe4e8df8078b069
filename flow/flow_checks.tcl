# Checks after global placement

set block [ord::get_db_block]
set failures {}

# Check that every endpoint is timed
# The timer lists the first stages behind the asynchronous inputs as
# unconstrained, though set_max_delay bounds them, so an endpoint counts
# only if no path at all reaches it.
check_setup -verbose -unconstrained_endpoints > $out_dir/check_setup.txt
set report [open $out_dir/check_setup.txt]
set listed [split [string trim [read $report]] "\n"]
close $report
set unconstrained {}
foreach line $listed {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
        set endpoint [get_ports -quiet $name]
    }
    if {![llength $endpoint] || ![llength [find_timing_paths -to $endpoint -path_delay max]]} {
        lappend unconstrained $name
    }
}
set record [open $out_dir/unconstrained.txt w]
puts $record [join $unconstrained "\n"]
close $record
if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

# Check that macros are fixed inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "[$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "[$inst getName] is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "[$first getName] overlaps [$second getName]"
        }
    }
}

# Check that every supply pin is on its net and each net is whole
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $out_dir/grid_$net.rpt} message]} {
        lappend failures "supply net $net is not connected: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    error "[llength $failures] flow checks failed"
}
puts "flow checks passed: [llength $macros] macros legal, supplies connected, every endpoint timed"
