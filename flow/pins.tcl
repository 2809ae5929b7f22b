# -----------------------------------------------------------------------------
# pins.tcl : ports by edge at one in six tracks
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
load_stage 2_2_macros
set plan  [read_plan]
set block [ord::get_db_block]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

# =============================================================================
# Edges
# =============================================================================
# Luque-ARS Specification, section 6. The completion-in link takes the west
# end of the south edge, and the event links the rest of the macro row's
# length. Spans are given in microns along each edge.
set pitch       [expr {[dict get $plan pin_pitch_tracks] * 0.048}]
lassign [dict get $plan keepout_um] keepout_west keepout_south
set die_width   [dict get $plan die_width_um]
set die_height  [dict get $plan die_height_um]
set margin      [dict get $plan margin_um]

set host        [ports {hp0_* hp1_*}]
set completions [ports {cin_*}]
set events      [ports {ev_*}]
set fences      [ports {fn_*}]
set north       [ports {cfg_* clk_core rst_core_n rst_cfg_n scan_* test_mode}]

set cin_end     [expr {$margin + 1.3 * [llength $completions] * $pitch}]
set row_end     [expr {$margin + [dict get $plan west_strip_um] + [dict get $plan row_length_um]}]

set_io_pin_constraint -pin_names $host        -region left:*
set_io_pin_constraint -pin_names $completions -region bottom:$margin-$cin_end
set_io_pin_constraint -pin_names $events      -region bottom:$cin_end-$row_end
set_io_pin_constraint -pin_names $fences      -region right:$margin-$keepout_south
set_io_pin_constraint -pin_names $north       -region top:$margin-$keepout_west

# =============================================================================
# Placement
# =============================================================================
# Each chain's scan input and output stand side by side. The keep-out reaches
# the die edge on the north and east, where no pin goes.
set groups {}
foreach input [ports {scan_in*}] {
    lappend groups -group_pins [list $input [string map {scan_in scan_out} $input]]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance [dict get $plan pin_pitch_tracks] -min_distance_in_tracks \
    {*}$groups \
    -exclude top:$keepout_west-$die_width -exclude right:$keepout_south-$die_height

save_stage 2_3_pins
