# -----------------------------------------------------------------------------
# divider_timing.tcl : timing of the clk_cfg divider's cone and of the paths
# from the configuration synchronizer
# -----------------------------------------------------------------------------
# The ECO step sources this file on its extracted layout. Run alone, with
# DIVIDER_DB and DIVIDER_SPEF set, it reports the same figures for a final
# database and its SPEF (make eco-release-timing, on the release).

# Endpoints of the divider's enable and reset cone that exist in the layout
proc divider_endpoints {} {
    set pins {}
    foreach name {u_clock_reset.divide_enable$_DFF_P_/D u_clock_reset.u_seen_sync.first_stage$_DFF_P_/D
                  u_clock_reset.u_seen_sync.rst$_DFF_P_/D
                  u_clock_reset.u_cfg_sync.rst$_DFF_PP1_/D u_clock_reset.u_cfg_gate.u_cell/ENA} {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} { lappend pins $pin }
    }
    return $pins
}

# Releases 1.0 to 1.2 let clk_cfg rise on two consecutive clk_core edges at
# the end of a power-on, so the paths from the configuration synchronizer had
# to fit one clk_core period, which is their clk_cfg slack less 1,176 ps.
# Release 1.3 keeps two periods between those edges, so the clk_cfg slack
# itself binds them.
proc report_divider_timing {channel} {
    foreach {side scene} {max slow min fast} {
        foreach pin [divider_endpoints] {
            set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene] 0]
            puts $channel [format "divider cone %-5s at %-4s %8.1f ps  %s" [expr {$side eq "max" ? "setup" : "hold"}] \
                $scene [get_property $path slack] [get_full_name $pin]]
        }
    }
    # At a power-on whose rst_cfg_n rises between two clk_core edges, the
    # synchronizer's own stage path can have one clk_core period.
    set path [lindex [find_timing_paths -from [get_pins {u_clock_reset.u_cfg_sync.first_stage$_DFF_PP1_/CLK}] \
        -to [get_pins {u_clock_reset.u_cfg_sync.rst$_DFF_PP1_/D}] -path_delay max -scenes slow] 0]
    set slack [get_property $path slack]
    puts $channel [format "configuration synchronizer stage path at slow: slack %.1f ps at two clk_core periods, %.1f ps at one" \
        $slack [expr {$slack - 1176}]]
    set short {}
    set worst ""
    foreach path [find_timing_paths -from [get_pins {u_clock_reset.u_cfg_sync.rst$_DFF_PP1_/QN}] -path_delay max \
            -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 1176} { lappend short [list [expr {$slack - 1176}] [get_full_name [get_property $path endpoint]]] }
    }
    set short [lsort -real -index 0 $short]
    puts $channel [format "configuration synchronizer output at slow: worst slack %.1f ps at two clk_core periods" $worst]
    puts $channel "configuration synchronizer output at slow: [llength $short] endpoints would miss one clk_core period"
    foreach item [lrange $short 0 9] { puts $channel [format "  %8.1f ps  %s" {*}$item] }
}

if {[info exists ::env(DIVIDER_DB)]} {
    source $::env(FLOW_DIR)/design.tcl
    set ::clock_tree_built 1
    read_db $::env(DIVIDER_DB)
    read_constraints
    foreach file $::env(FAST_LIBERTY_FILES) { read_liberty $file }
    define_scene slow -liberty $::env(SLOW_LIBERTY_FILES)
    define_scene fast -liberty $::env(FAST_LIBERTY_FILES)
    foreach scene {slow fast} { read_spef -corner $scene $::env(DIVIDER_SPEF) }
    set channel [open $::env(REPORTS_DIR)/divider_timing.txt w]
    report_divider_timing $channel
    close $channel
}
