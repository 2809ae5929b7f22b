# -----------------------------------------------------------------------------
# picture.tcl : PNG of the placed or routed layout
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

# The README takes a small picture, the reports a large one.
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}

# =============================================================================
# Picture
# =============================================================================
# The display controls exist only in the GUI, so the drawing runs inside a
# GUI session that closes when it is done. Fillers and supply nets are left
# out, so the cells and the signal wires show.
proc draw_layout {} {
    gui::fit
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Nets/Power"                   visible false
    gui::set_display_controls "Nets/Ground"                  visible false
    save_image -width $::width $::reports/layout.png
}
gui::show draw_layout false
