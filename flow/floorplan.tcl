# -----------------------------------------------------------------------------
# floorplan.tcl : outline, rows and north-east keep-out
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Areas of the netlist
# =============================================================================
# A counts each register at the size of its scan twin, because every one is
# swapped for it before placement.
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] ne $sram_master} { error "unexpected macro [$inst getName] ([$master getName])" }
        lappend srams $inst
        continue
    }
    if {[regsub {^DFFHQN(x\d)_} [$master getName] {SDFH\1_} twin]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $srams] != 9} { error "found [llength $srams] instances of $sram_master, not nine" }

# The macro row holds the completion buffer and four mirrored pairs of banks.
# Each pair faces a pin channel, and the two ends of the row keep a halo.
set sram          [[lindex $srams 0] getMaster]
set sram_width    [expr {[$sram getWidth] / double($dbu)}]
set sram_height   [expr {[$sram getHeight] / double($dbu)}]
set pin_channel   6.0
set end_halo      2.0
set pairs         [expr {([llength $srams] - 1) / 2}]
set row_length    [expr {[llength $srams] * $sram_width + $pairs * $pin_channel + 2 * $end_halo}]
set macro_area    [expr {$row_length * $sram_height}]

# =============================================================================
# Outline
# =============================================================================
# Luque-ARS Specification, section 6.1: the core was fixed at RTL freeze from
# 52% of the free area, and the keep-out takes a quarter of the width by 30% of
# the height. The starting utilization of this netlist is reported.
set core_width    292.302
set core_height   194.940
set keepout_x     0.25
set keepout_y     0.30

set site          ""
foreach library [$db getLibs] {
    if {[set found [$library findSite $site_name]] ne "NULL"} { set site $found }
}
set site_width    [expr {[$site getWidth] / double($dbu)}]
set row_height    [expr {[$site getHeight] / double($dbu)}]
foreach {length step} [list $core_width $site_width $core_height $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} { error "outline $length um is off the $step um grid" }
}
set core_area     [expr {$core_width * $core_height}]

set west_strip    20.0
set east_strip    25.0
set corridor      6.0
if {$west_strip + $row_length + $east_strip > $core_width} {
    error "the macro row ($row_length um) and its strips do not fit a core $core_width um wide"
}

set margin        1.08
set die_width     [expr {$core_width + 2 * $margin}]
set die_height    [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [$site getName] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# =============================================================================
# Keep-out
# =============================================================================
# Reserved for the die's fuse bank: no cell, wire or strap on any layer. It
# reaches the die edge, so no pin lands there either.
set keepout_west  [expr {$margin + floor((1 - $keepout_x) * $core_width / $site_width) * $site_width}]
set keepout_south [expr {$margin + floor((1 - $keepout_y) * $core_height / $row_height) * $row_height}]
set keepout       [list $keepout_west $keepout_south $die_width $die_height]
lassign [lmap value $keepout { microns $value }] xlo ylo xhi yhi
odb::dbBlockage_create $block $xlo $ylo $xhi $yhi
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { odb::dbObstruction_create $block $layer $xlo $ylo $xhi $yhi }
}
# The row below the keep-out loses its part under it too, so that no rail runs
# along the keep-out's edge.
clear_rows [list $keepout_west [expr {$keepout_south - $row_height}] $die_width $die_height]

set keepout_area  [expr {($margin + $core_width - $keepout_west) * ($margin + $core_height - $keepout_south)}]
set free_area     [expr {$core_area - $macro_area - $keepout_area}]
set utilization   [expr {$cell_area / $free_area}]
if {$utilization > 0.60} { error "cells fill [format %.3f $utilization] of the free area, above 0.60" }

# =============================================================================
# Derivation
# =============================================================================
set channel [open $reports/floorplan.txt w]
foreach {name value} [list \
    cell_area_um2   $cell_area    macro_area_um2  $macro_area    free_area_um2  $free_area \
    core_area_um2   $core_area    core_width_um   $core_width    core_height_um $core_height \
    die_width_um    $die_width    die_height_um   $die_height    margin_um      $margin \
    utilization     $utilization  keepout_x       $keepout_x     keepout_y      $keepout_y \
    keepout_um      $keepout      row_length_um   $row_length    sram_width_um  $sram_width \
    sram_height_um  $sram_height  pin_channel_um  $pin_channel   end_halo_um    $end_halo \
    west_strip_um   $west_strip   east_strip_um   $east_strip    corridor_um    $corridor \
    signal_layers   [join $signal_layers -]   supply_pin_layers [join $supply_pins " "] \
    pin_pitch_tracks 6            scan_chains     16            bank_pattern   $bank_pattern] {
    if {[regexp {^[-0-9. ]+$} $value] && ![string is integer -strict $value]} {
        set value [join [lmap number $value { format %.3f $number }]]
    }
    puts $channel [format "%-18s %s" $name $value]
}
close $channel
puts [read [open $reports/floorplan.txt]]

save_stage 2_1_floorplan
