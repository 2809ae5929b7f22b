# -----------------------------------------------------------------------------
# design.tcl : views, constraints and stage files for every step
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set top      $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)
file mkdir $results $reports

# =============================================================================
# Technology and libraries
# =============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
# Regular Vt only for the clock gate that the RTL places and the port driver
# of the SDC. Repair takes none of it.
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty $lib_dir/fakeram_256x128.lib

# =============================================================================
# Names used by several steps
# =============================================================================
set site_name     asap7sc7p5t
set sram_master   fakeram_256x128
set bank_pattern  {g_lane\\?\[(\d+)\\?\]}
set tap_master    TAPCELL_ASAP7_75t_L
set signal_layers {M2 M7}
set clock_layers  {M4 M7}
set supply_pins   {M8 M9}

# =============================================================================
# Stage files
# =============================================================================
# A constraint that matches nothing stops the step.
proc read_constraints {} {
    with_output_to_variable messages { read_sdc $::env(DESIGN_SDC) }
    puts -nonewline $messages
    if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
        error "constraint matches nothing: $line"
    }
    source $::platform/setRC.tcl
    set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
}

# Hold repair may take the kit's hold buffers, which give the most delay for
# their area, though the platform keeps every xp cell from repair. Low Vt
# only, since those cells leak the least of the two that repair uses. Ends
# that already meet the margin get nothing.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold {margin} {
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use [get_lib_cells $::hold_cells]
}

proc load_stage {name} {
    read_db $::results/$name.odb
    read_constraints
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc save_stage {name} {
    write_db  $::results/$name.odb
    write_def $::results/$name.def
    puts "stage $name saved after [format %.1f [expr {[clock milliseconds] / 1000.0 - $::stage_start}]] s"
}

set stage_start [expr {[clock milliseconds] / 1000.0}]

# =============================================================================
# Floorplan plan and rows
# =============================================================================
# The floorplan step writes its derivation as name-value lines, and later steps
# read their sizes from there.
proc read_plan {} {
    set channel [open $::reports/floorplan.txt r]
    set plan {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\w+)\s+(.+?)\s*$} $line -> name value]} { dict set plan $name $value }
    }
    close $channel
    return $plan
}

proc microns {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Rows are cut where no cell may stand: the keep-out and the pin channels.
proc clear_rows {box} {
    set block [ord::get_db_block]
    lassign [lmap value $box { microns $value }] xlo ylo xhi yhi
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] >= $yhi || [$bounds yMax] <= $ylo} continue
        if {[$bounds xMin] >= $xhi || [$bounds xMax] <= $xlo} continue
        set name    [$row getName]
        set site    [$row getSite]
        set orient  [$row getOrient]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] x y
        set end [expr {$x + [$row getSiteCount] * $spacing}]
        odb::dbRow_destroy $row
        set west [expr {($xlo - $x) / $spacing}]
        if {$west > 0} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west $spacing
        }
        set start [expr {$x + (($xhi - $x + $spacing - 1) / $spacing) * $spacing}]
        set east  [expr {($end - $start) / $spacing}]
        if {$east > 0} {
            odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $east $spacing
        }
    }
}
