# -----------------------------------------------------------------------------
# checks.tcl : stop on open endpoints, bad macros and open supplies
# -----------------------------------------------------------------------------

# =============================================================================
# Constraints
# =============================================================================
# Every endpoint is timed. Until the chains are stitched the scan inputs are
# open, and those alone may stay untimed. The asynchronous resets are the only
# inputs without a delay, and the registers that they reach keep their setup
# bound while hold is cut there, which check_setup still lists.
proc check_constraints {} {
    set block [ord::get_db_block]
    set open_scan_inputs 0
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SI]
        if {$pin ne "NULL" && [$pin getNet] eq "NULL"} { incr open_scan_inputs }
    }

    with_output_to_variable report { check_setup -verbose }
    set faults {}
    set scan_inputs 0
    set heading ""
    foreach line [split $report \n] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} continue
        set name [string trim $line]
        if {$name eq ""} continue
        if {[string match "*unconstrained endpoints*" $heading] && [string match */SI $name]} {
            incr scan_inputs
        } elseif {[string match "*unconstrained endpoints*" $heading]
                  && [get_property [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}] slack_max] ne "INF"} {
            continue
        } elseif {[string match "*missing set_input_delay*" $heading] && $name in {rst_core_n rst_cfg_n}} {
            continue
        } else {
            lappend faults "$heading $name"
        }
    }
    if {$scan_inputs > $open_scan_inputs} {
        lappend faults "$scan_inputs scan inputs untimed, $open_scan_inputs of them still open"
    }
    if {[llength $faults]} {
        error "constraints leave paths untimed:\n  [join [lrange $faults 0 20] "\n  "]"
    }
    puts "check_constraints: every endpoint timed, $open_scan_inputs scan inputs still open"
}

# =============================================================================
# Macros
# =============================================================================
# Each macro is fixed, inside the core, on the manufacturing grid, clear of the
# other macros and clear of the keep-out.
proc check_macros {keepout} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    lassign [lmap value $keepout { microns $value }] kxlo kylo kxhi kyhi
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        set xlo [$box xMin]; set ylo [$box yMin]; set xhi [$box xMax]; set yhi [$box yMax]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        if {$xlo < [$core xMin] || $ylo < [$core yMin] || $xhi > [$core xMax] || $yhi > [$core yMax]} {
            error "macro $name leaves the core"
        }
        if {$grid > 0 && ($xlo % $grid || $ylo % $grid)} { error "macro $name is off the manufacturing grid" }
        if {$xlo < $kxhi && $xhi > $kxlo && $ylo < $kyhi && $yhi > $kylo} { error "macro $name enters the keep-out" }
        foreach {other oxlo oylo oxhi oyhi} $boxes {
            if {$xlo < $oxhi && $xhi > $oxlo && $ylo < $oyhi && $yhi > $oylo} { error "macro $name overlaps $other" }
        }
        lappend boxes $name $xlo $ylo $xhi $yhi
    }
    puts "check_macros: [expr {[llength $boxes] / 5}] macros legal"
}

# =============================================================================
# Supplies
# =============================================================================
# Every supply pin of every instance is on its net, and the grid of each net
# is one connected piece fed from the block pins.
proc check_supplies {floorplanning} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$pin getNet] eq "NULL"} { lappend open "[$inst getName]/[[$pin getMTerm] getName]" }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {$floorplanning} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "check_supplies: every supply pin connected, grids whole"
}
