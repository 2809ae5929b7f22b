# -----------------------------------------------------------------------------
# eco.tcl : repairs on the routed layout and incremental routing
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
set ::clock_tree_built 1
load_stage 5_2_route
set block [ord::get_db_block]
foreach file $::env(FAST_LIBERTY_FILES) { read_liberty $file }

# Margins on the router's extraction (Luque-ARS Specification, section 5.6)
set hold_margin  6
set setup_margin 0
set cap_margin   10

# Sign-off's extraction read a net over the SRAM row 12% slower than the
# router's extraction did, so design repair keeps that much of the slew limit
# in hand.
set slew_margin  12

# The test inputs are held by case analysis in both modes, and the timer then
# leaves the nets behind them out of its limits, scan enable tree included.
# Sign-off judges those nets, so design repair and the counts below run with
# the test inputs freed, and the SDC is read again afterwards.
proc free_test_inputs {} { unset_case_analysis [get_ports {scan_en test_mode}] }

proc count_violations {kind scene} {
    with_output_to_variable text { report_check_types -$kind -violators -scenes $scene }
    regexp -all {\(VIOLATED\)} $text
}

# One row of figures a call, in the order of the table at the end
proc measure {label} {
    set row [list $label \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
    free_test_inputs
    foreach scene {slow fast} {
        foreach kind {max_slew max_capacitance max_fanout} { lappend row [count_violations $kind $scene] }
    }
    read_constraints
    return $row
}

proc extract_and_load {spef scenes} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach scene $scenes { read_spef -corner $scene $spef }
}

set stage_clock [clock seconds]

# =============================================================================
# Routed layout, fast corner alone
# =============================================================================
# Hold at FF is read first with no other corner loaded, because a generated
# clock's latency can mix corners once several are loaded. The parasitics are
# those that the routing step extracted from the same database.
define_scene fast -liberty $::env(FAST_LIBERTY_FILES)
read_spef -corner fast $results/5_2_route.spef
read_constraints
set hold_alone [worst_slack -min -scene fast]

# =============================================================================
# Both corners
# =============================================================================
define_scene slow -liberty $::env(SLOW_LIBERTY_FILES)
read_spef -corner slow $results/5_2_route.spef
read_constraints
set before [measure "routed"]
free_test_inputs
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_limits_before.txt
read_constraints

# =============================================================================
# Cells and nets
# =============================================================================
proc inst_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    lappend pins {*}[lmap term [$net getBTerms] { $term getName }]
    lsort $pins
}

# =============================================================================
# One round of repair and routing
# =============================================================================
# Timing repair resizes cells and reroutes their nets, which can break a slew
# limit again, so repair_design runs once more at the end. An empty margin
# leaves that side of timing unrepaired.
proc eco_round {round setup_margin hold_margin} {
    global block reports results signal_layers slew_margin cap_margin
    set cells_before {}
    foreach inst [$block getInsts] { dict set cells_before [$inst getName] [inst_state $inst] }
    set nets_before {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets_before [$net getName] [net_pins $net]
    }

    global_route -start_incremental
    free_test_inputs
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    read_constraints
    if {$setup_margin ne ""} { repair_timing -setup -setup_margin $setup_margin }
    if {$hold_margin ne ""} { repair_hold $hold_margin }
    free_test_inputs
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    read_constraints

    # Every cell that kept its master and place is locked, so the legalizer
    # moves only what repair added or resized.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [inst_state $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Changes
    set added   {}
    set resized {}
    set moved   {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            lappend added $name
            dict set changed $name 1
            continue
        }
        set master [lindex [dict get $cells_before $name] 0]
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized "$name $master [[$inst getMaster] getName]"
            dict set changed $name 1
        } elseif {[inst_state $inst] ne [dict get $cells_before $name]} {
            lappend moved $name
            dict set changed $name 1
        }
    }
    set removed {}
    foreach name [dict keys $cells_before] {
        if {[$block findInst $name] eq "NULL"} { lappend removed $name }
    }

    # A net is routed again when its pins changed, or when a cell on it was
    # added, resized or moved.
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
        if {!$touched} {
            foreach term [$net getITerms] {
                if {[dict exists $changed [[$term getInst] getName]]} { set touched 1; break }
            }
        }
        if {!$touched} continue
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }

    set channel [open $reports/5_3_eco_changes_$round.txt w]
    foreach {title names} [list added $added resized $resized moved $moved removed $removed rerouted $rerouted] {
        puts $channel [format "%-16s %6d" "cells $title" [llength $names]]
    }
    foreach {title names} [list added $added resized $resized moved $moved removed $removed rerouted $rerouted] {
        puts $channel "\n$title"
        foreach name $names { puts $channel "  $name" }
    }
    close $channel

    # Incremental routing
    global_route -end_incremental
    set violations_file $reports/5_3_eco_violations_$round.rpt
    detailed_route -output_drc $violations_file -verbose 1 \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
    set violations 0
    if {[file exists $violations_file]} {
        set channel [open $violations_file r]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" [string trim $line]]} { incr violations }
        }
        close $channel
    }
    puts "round $round router violations: $violations"
    if {$violations > 0} {
        write_db $results/5_3_eco_failed.odb
        error "the router left $violations violations in round $round, listed in $violations_file"
    }
    return [list [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $rerouted] $violations]
}

# =============================================================================
# Rounds
# =============================================================================
# A second round runs only where the first leaves a limit broken or a slack
# below zero on the extracted wires, and it repairs timing to zero only where
# a slack is below it, since hold repair would otherwise pad every end that
# fell just short of the first round's margin. Each round's layout is saved
# before its extraction.
set rows    [list $before]
set changes {}
set margins [list $setup_margin $hold_margin]
foreach round {1 2} {
    lappend changes $round [eco_round $round {*}$margins]
    save_stage 5_3_eco
    extract_and_load $results/5_3_eco.spef {fast slow}
    read_constraints
    set row [measure "round $round"]
    lappend rows $row
    lassign $row label setup setup_total hold hold_total
    set broken [tcl::mathop::+ {*}[lrange $row 5 end]]
    if {!$broken && $setup >= 0 && $hold >= 0} break
    set margins [list [expr {$setup < 0 ? 0 : ""}] [expr {$hold < 0 ? 0 : ""}]]
}
free_test_inputs
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_limits_after.txt
read_constraints

# =============================================================================
# Reports
# =============================================================================
set timing  $reports/5_3_eco_timing.txt
set channel [open $timing w]
puts $channel [format "%-10s %9s %9s %9s %9s   %-18s %-18s" "" "setup SS" "TNS" "hold FF" "TNS" \
    "SS slew/cap/fan" "FF slew/cap/fan"]
foreach row $rows {
    lassign $row label setup setup_total hold hold_total ss_slew ss_cap ss_fanout ff_slew ff_cap ff_fanout
    puts $channel [format "%-10s %9.1f %9.1f %9.1f %9.1f   %-18s %-18s" $label $setup $setup_total $hold $hold_total \
        "$ss_slew/$ss_cap/$ss_fanout" "$ff_slew/$ff_cap/$ff_fanout"]
}
puts $channel [format "hold FF with no other corner loaded, before repair %.1f ps" $hold_alone]
foreach {round counts} $changes {
    lassign $counts added resized moved removed rerouted violations
    puts $channel "round $round: cells added $added, resized $resized, moved $moved, removed $removed,\
        nets rerouted $rerouted, router violations $violations"
}
puts $channel "stage time [expr {[clock seconds] - $stage_clock}] s"
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -format summary >> $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $timing
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1  >> $timing
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1  >> $timing
