# -----------------------------------------------------------------------------
# slack_compare.tcl : endpoint slacks under one of the flow's parasitics
# -----------------------------------------------------------------------------

set database    $::env(SLACK_DB)
set platform    $::env(SLACK_PLATFORM)
set sdc_file    $::env(SLACK_SDC)
set parasitics  $::env(SLACK_PARASITICS)
set scenes      $::env(SLACK_SCENES)
set output      $::env(SLACK_OUT)
set start       [clock milliseconds]

proc elapsed {} { format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}] }

# =============================================================================
# Libraries and layout
# =============================================================================
# The flow's views: LVT and SLVT of every group, the RVT clock gate and port
# driver, and the SRAM's typical view at both corners.
set lib_dir $platform/lib/NLDM
proc liberty_files {corner} {
    set files [lsort [concat {*}[lmap vt {LVT SLVT} { glob $::lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib* }]]]
    lappend files {*}[glob $::lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_2*.lib]
    lappend files {*}[glob $::lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib.gz]
    lappend files $::lib_dir/fakeram_256x128.lib
}
set corners {slow SS fast FF}
foreach corner {SS FF} {
    foreach file [liberty_files $corner] { read_liberty $file }
}
read_db $database
set_routing_layers -signal M2-M7 -clock M4-M7
foreach scene $scenes {
    define_scene $scene -liberty [liberty_files [dict get $corners $scene]]
}

# =============================================================================
# Constraints
# =============================================================================
# A constraint that matches nothing stops the run, as in the flow.
proc read_constraints {} {
    with_output_to_variable messages { read_sdc $::sdc_file }
    puts -nonewline $messages
    if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
        error "constraint matches nothing: $line"
    }
    source $::platform/setRC.tcl
}
set ::clock_tree_built 1
read_constraints

# =============================================================================
# Parasitics
# =============================================================================
# Each source is loaded as the stage that uses it does. The clock tree stage
# estimates clock nets with M5's values, and every estimate runs again after
# the SDC, whose port budgets count from the estimated clock arrival.
switch -- $parasitics {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        read_constraints
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
        read_constraints
        estimate_parasitics -global_routing
    }
    extract {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(SLACK_SPEF)
        foreach scene $scenes { read_spef -corner $scene $::env(SLACK_SPEF) }
        read_constraints
    }
    default {
        foreach scene $scenes { read_spef -corner $scene $parasitics }
        read_constraints
    }
}
puts "parasitics loaded after [elapsed] s"

# =============================================================================
# Endpoint slacks
# =============================================================================
# One path an endpoint, setup at the slow scene and hold at the fast one, in
# ns as the sign-off writes them. Each line also holds the endpoint's master,
# capture clock and driving cell.
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
proc master {pin} {
    if {[$pin is_top_level_port]} { return port }
    [[sta::sta_to_db_inst [$pin instance]] getMaster] getName
}

# The cell that drives an endpoint tells whether a later repair stage put a
# buffer in front of it.
proc driver {pin} {
    if {[$pin is_top_level_port]} { return - }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} { return - }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [[$term getInst] getName] }
    }
    foreach term [$net getBTerms] { return [$term getName] }
    return -
}

set channel [open $output w]
puts $channel [join [list run $database $parasitics $scenes] \t]
foreach {side scene} {max slow min fast} {
    if {$scene ni $scenes} continue
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -scenes $scene] {
        set pin [$end pin]
        puts $channel [join [list slack $side [$end check_role] [ns [$end slack]] [get_full_name $pin] \
            [get_full_name [get_property $end startpoint]] [master $pin] \
            [get_full_name [$end target_clk]] [driver $pin]] \t]
    }
    puts $channel [join [list worst $side [ns [expr {[worst_slack -$side -scene $scene] * 1e-12}]]] \t]
}
puts $channel [join [list seconds [elapsed]] \t]
close $channel
puts "slacks written to $output after [elapsed] s"
