# -----------------------------------------------------------------------------
# macros.tcl : SRAM row along the south edge, pin channels and taps
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
load_stage 2_1_floorplan
set plan  [read_plan]
set block [ord::get_db_block]

# =============================================================================
# Macros by master
# =============================================================================
# The tag-table banks go by the number of their lane. The one SRAM outside the
# lanes is the completion buffer.
set banks {}
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {[regexp $bank_pattern $name -> number]} {
        lappend banks [list $number $name]
    } else {
        lappend buffers $name
    }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
if {[llength $banks] != 8 || [llength $buffers] != 1} {
    error "expected eight banks and one completion buffer, found [llength $banks] and [llength $buffers]"
}

# =============================================================================
# Row
# =============================================================================
# From west to east: the completion buffer in R0 with its pins facing west,
# then four pairs of banks, MY then R0, each pair facing its own pin channel
# and touching the next pair back to back. The row stands on a corridor for
# the event-link registers. Its y is a whole number of M4 pitches, so the
# SRAM pins lie on the M4 tracks.
set core        [$block getCoreArea]
set core_west   [expr {[$core xMin] / double([$block getDbUnitsPerMicron])}]
set core_south  [expr {[$core yMin] / double([$block getDbUnitsPerMicron])}]
set width       [dict get $plan sram_width_um]
set height      [dict get $plan sram_height_um]
set channel     [dict get $plan pin_channel_um]
set m4_pitch    0.048
set row_y       [expr {ceil(($core_south + [dict get $plan corridor_um]) / $m4_pitch) * $m4_pitch}]
set x           [expr {$core_west + [dict get $plan west_strip_um] + [dict get $plan end_halo_um]}]

place_macro -macro_name [lindex $buffers 0] -location [list $x $row_y] -orientation R0 -exact
set x [expr {$x + $width}]

set channels {}
foreach {west east} $banks {
    place_macro -macro_name $west -location [list $x $row_y] -orientation MY -exact
    set x [expr {$x + $width}]
    lappend channels [list $x $row_y [expr {$x + $channel}] [expr {$row_y + $height}]]
    set x [expr {$x + $channel}]
    place_macro -macro_name $east -location [list $x $row_y] -orientation R0 -exact
    set x [expr {$x + $width}]
}
foreach name [concat $buffers $banks] {
    [$block findInst $name] setPlacementStatus FIRM
}

# =============================================================================
# Pin channels
# =============================================================================
# The channels carry only the bank pins' wires, so they hold no rows.
foreach box $channels {
    odb::dbBlockage_create $block {*}[lmap value $box { microns $value }]
    clear_rows $box
}

# =============================================================================
# Taps
# =============================================================================
# The kit's tap distance and row halo around macros.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 2 -halo_width_y 2

save_stage 2_2_macros
