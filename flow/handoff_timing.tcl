# -----------------------------------------------------------------------------
# handoff_timing.tcl : port slack of one corner under one SDC
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/handoff_load.tcl

# =============================================================================
# Worst slack of each port
# =============================================================================
# Inputs by the paths that start at them, outputs by the paths that end at
# them. A port with no timed path is written as such.
proc port_slack {port side} {
    set direction [get_property $port direction]
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $ends $port -path_delay $side -group_path_count 1]
    if {![llength $paths]} { return untimed }
    format %.2f [get_property [lindex $paths 0] slack]
}

set rows [lmap port [get_ports *] { list [get_full_name $port] $port }]
set table "port\tsetup\thold\n"
foreach row [lsort -index 0 $rows] {
    lassign $row name port
    append table "$name\t[port_slack $port max]\t[port_slack $port min]\n"
}
set output [open $::env(HANDOFF_SLACK_FILE) w]
puts -nonewline $output $table
close $output
