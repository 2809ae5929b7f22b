# -----------------------------------------------------------------------------
# eco_picture.tcl : PNG of the functional ECO's cells and rerouted nets
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set reports  $::env(REPORTS_DIR)

# =============================================================================
# Views and layout
# =============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# =============================================================================
# Changed cells and nets
# =============================================================================
# The ECO step's change report lists them. The clock leaf is left out, since
# its wires cover a wide area and only two of its pins are new.
set changes {}
set channel [open $reports/eco_changes.txt r]
set section ""
foreach line [split [read $channel] \n] {
    set text [string trim $line]
    if {$text in {added resized moved removed rerouted}} {
        set section $text
    } elseif {$text ne "" && $line ne $text} {
        dict lappend changes $section $text
    }
}
close $channel

set cells [lmap name [dict get $changes added] { $block findInst $name }]
set nets  [lsearch -all -inline -not -glob [dict get $changes rerouted] clknet*]

# The picture spans the changed cells and the cells on the rerouted nets,
# with a margin of 5 um.
set boxes [lmap inst $cells { $inst getBBox }]
foreach name $nets {
    foreach term [[$block findNet $name] getITerms] { lappend boxes [[$term getInst] getBBox] }
}
set dbu [$block getDbUnitsPerMicron]
set area {}
foreach {side margin} {xMin -5 yMin -5 xMax 5 yMax 5} {
    set values [lmap box $boxes { $box $side }]
    set edge [expr {[string match *Min $side] ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
    lappend area [expr {$edge / double($dbu) + $margin}]
}

# =============================================================================
# Picture
# =============================================================================
# Cells are drawn without their wires, and the new cells and the rerouted
# nets are highlighted on top.
proc draw_changes {} {
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach inst $::cells { select -type Inst -name [$inst getName] -highlight 0 }
    foreach name $::nets { select -type Net -name $name -highlight 1 }
    save_image -area $::area -width 800 $::reports/eco_change.png
}
gui::show draw_changes false
