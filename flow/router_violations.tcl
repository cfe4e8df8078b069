# Router violations

# Count the violations in a report of the router's checker
proc router_violations {path} {
    set report [open $path]
    set count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    return $count
}

# Stop on violations the router left
# The stage fails, so that no later stage or sign-off run takes a layout that
# does not close. The database and DEF stay for inspection.
proc stop_on_router_violations {path} {
    set left [router_violations $path]
    puts "router violations left: $left"
    if {$left} {
        exit 1
    }
}
