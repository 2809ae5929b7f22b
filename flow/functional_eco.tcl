# -----------------------------------------------------------------------------
# functional_eco.tcl : functional ECO on the released final layout
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/divider_timing.tcl
set ::clock_tree_built 1
read_db $::env(RELEASE_DB)
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach file $::env(FAST_LIBERTY_FILES) { read_liberty $file }
define_scene slow -liberty $::env(SLOW_LIBERTY_FILES)
define_scene fast -liberty $::env(FAST_LIBERTY_FILES)
set db    [ord::get_db]
set block [ord::get_db_block]
set stage_clock [clock seconds]

# =============================================================================
# Released state
# =============================================================================
proc inst_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    lappend pins {*}[lmap term [$net getBTerms] { $term getName }]
    lsort $pins
}

proc is_filler {inst} { string match FILLER* [[$inst getMaster] getName] }

set cells_before {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set cells_before [$inst getName] [inst_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# The router follows every change from here on.
global_route -start_incremental

# =============================================================================
# Change list
# =============================================================================
# The list names new registers by their synthesized names and new gates by
# their numbers in the patched netlist, which become eco_ names here. A pin
# joins a new net, a tie of its own, a net of the released layout or a clock
# leaf of it.
proc eco_name {name} { string cat eco_ [string trim $name _] }

set changes [open $::env(ECO_CHANGES) r]
set created {}
set scan_new {}
set new_nets {}
set released_pins {}
set ties 0
foreach line [split [read $changes] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        endpoint { }
        cell {
            lassign $words - name master_name
            # A new plain register is made on its scan twin, as the flow does,
            # and joins a chain below.
            if {[regsub {^DFFHQN(x\d)_} $master_name {SDFH\1_} twin]} {
                set master_name $twin
                lappend scan_new [string map {\\ {}} $name]
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "no master $master_name for $name" }
            if {![string match _* $name]} {
                set inst_name [string map {\\ {}} $name]
            } else {
                set inst_name [eco_name $name]
            }
            if {[$block findInst $inst_name] ne "NULL"} { error "$inst_name exists in the released layout" }
            dict set created $name [odb::dbInst_create $block $master $inst_name]
        }
        pin {
            lassign $words - name pin kind target
            if {[dict exists $created $name]} {
                set inst [dict get $created $name]
            } else {
                set inst [$block findInst [string map {\\ {}} $name]]
                if {$inst eq "NULL"} { error "no instance $name in the released layout" }
                set old [[$inst findITerm $pin] getNet]
                if {$old ne "NULL"} { lappend released_pins $old }
                [$inst findITerm $pin] disconnect
            }
            set term [$inst findITerm $pin]
            switch $kind {
                new {
                    if {![dict exists $new_nets $target]} {
                        dict set new_nets $target [odb::dbNet_create $block [string cat eco_net [string trim $target _]]]
                    }
                    $term connect [dict get $new_nets $target]
                }
                tie {
                    set tie [odb::dbInst_create $block [$db findMaster TIE${target}x1_ASAP7_75t_L] eco_tie_[incr ties]]
                    set net [odb::dbNet_create $block eco_tie_net_$ties]
                    [$tie findITerm [string index $target 0]] connect $net
                    $term connect $net
                    dict set created eco_tie_$ties $tie
                }
                net - clock {
                    set net [$block findNet [string map {\\ {}} $target]]
                    if {$net eq "NULL"} { error "no net $target in the released layout" }
                    $term connect $net
                }
            }
        }
        default { error "unknown line in the change list: $line" }
    }
}
close $changes
puts "change list: [dict size $created] cells and [dict size $new_nets] nets created, $ties ties"

# =============================================================================
# Dead logic
# =============================================================================
# The gates that drove the changed pins, and what fed only them, lose every
# load. They go, down to the first register or gate that still has one.
set removed {}
set queue [lmap net $released_pins { $net getName }]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC|ICG|fakeram)} $master]} continue
    foreach term [$driver getITerms] {
        set input [$term getNet]
        if {$input ne "NULL" && ![$term isOutputSignal] && ![$input isSpecial]} { lappend queue [$input getName] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "removed [llength $removed] dead cells: $removed"

# =============================================================================
# Placement of the new cells
# =============================================================================
# Each new cell starts at the centre of the cells that it connects to, on nets
# of twenty pins or fewer so that a clock leaf does not pull it, twice over so
# that a cell joined only to new cells follows them. The fillers around that
# point make room.
proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_cells [dict values $created]
set targets {}
foreach pass {1 2} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 20} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[lsearch -exact $new_cells $neighbour] >= 0} {
                    if {![dict exists $targets [$neighbour getName]]} continue
                    lassign [dict get $targets [$neighbour getName]] x y
                } else {
                    lassign [cell_centre $neighbour] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        dict set targets [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
}

# Fillers by row, and the fences that other cells must keep out of
set fillers {}
foreach inst [$block getInsts] {
    if {![is_filler $inst]} continue
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set fences {}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] { lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
proc in_fence {x_low y_low x_high y_high} {
    foreach fence $::fences {
        lassign $fence a b c d
        if {$x_low < $c && $x_high > $a && $y_low < $d && $y_high > $b} { return 1 }
    }
    return 0
}

# Each cell takes the run of fillers nearest its target, in a row within ten
# rows of it, and the fillers that it covers go. No other cell moves.
set site  [[lindex [$block getRows] 0] getSite]
set pitch [$site getWidth]
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set rows $row_y [list $row_x [$row getOrient]]
}
set fillers_removed {}

proc place_on_fillers {cells targets} {
    global block fillers rows pitch fillers_removed
    foreach inst [lsort -command {apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}} $cells] {
        set name [$inst getName]
        if {![dict exists $targets $name]} { error "no connected cell to place $name by" }
        lassign [dict get $targets $name] x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set best ""
        foreach row_y [lsort -integer [dict keys $fillers]] {
            if {abs($row_y - $y) > 10 * $height} continue
            lassign [dict get $rows $row_y] row_x orient
            set run_start ""
            set run_end   ""
            foreach filler [lsort -integer -index 0 [dict get $fillers $row_y]] {
                lassign $filler low high
                if {$run_end ne "" && $low == $run_end} {
                    set run_end $high
                } else {
                    set run_start $low
                    set run_end   $high
                }
                if {$run_end - $run_start < $width} continue
                set left [expr {max($run_start, min($run_end - $width, $x - $width / 2))}]
                set left [expr {$row_x + (($left - $row_x + $pitch - 1) / $pitch) * $pitch}]
                if {$left + $width > $run_end} continue
                if {[in_fence $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]} continue
                set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $left $row_y $orient] }
            }
        }
        if {$best eq ""} { error "no run of fillers near the target of $name" }
        lassign $best cost left row_y orient
        set kept {}
        foreach filler [dict get $fillers $row_y] {
            lassign $filler low high filler_name
            if {$high <= $left || $low >= $left + $width} {
                lappend kept $filler
                continue
            }
            lappend fillers_removed $filler_name
            odb::dbInst_destroy [$block findInst $filler_name]
        }
        dict set fillers $row_y $kept
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED

        set box [$inst getBBox]
        set dbu [expr {double([$block getDbUnitsPerMicron])}]
        puts [format "placed %-52s %-26s at (%.3f, %.3f), %.2f um from its target" $name \
            [[$inst getMaster] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / $dbu}]]
    }
}

place_on_fillers $new_cells $targets

# =============================================================================
# Scan chains
# =============================================================================
# Each new scan register goes into the chain after the nearest chain register
# on its own clock leaf, and takes that register's scan enable. The chain
# tables of the release are written again with it.
proc read_table {path} {
    set channel [open $path r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    lmap line $lines { split $line \t }
}

set release_reports [file join [file dirname $::env(RELEASE_DB)] reports]
set order  [read_table $release_reports/scan_order.tsv]
set chains [read_table $release_reports/scan_chains.tsv]
foreach name $scan_new {
    set inst  [$block findInst $name]
    set leaf  [[$inst findITerm CLK] getNet]
    lassign [cell_centre $inst] x y
    set best ""
    set next ""
    foreach row [lrange $order 1 end] following [lrange $order 2 end] {
        lassign $row chain position register
        if {$following eq "" || [lindex $following 0] ne $chain} continue
        set other [$block findInst $register]
        if {$other eq "NULL" || [[$other findITerm CLK] getNet] ne $leaf} continue
        lassign [cell_centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $chain $position $register [lindex $following 2]]
        }
    }
    if {$best eq ""} { error "no chain register on the clock leaf of $name" }
    lassign $best distance chain position register successor
    set previous [$block findInst $register]
    set following [$block findInst $successor]
    set scan_in [[$following findITerm SI] getNet]
    [$following findITerm SI] disconnect
    [$following findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    puts [format "scan: %s joins chain %s after %s, %.2f um away" $name $chain $register \
        [expr {$distance / double([$block getDbUnitsPerMicron])}]]

    # The register inverts, so the chain's polarity turns over.
    set order [linsert $order [expr {[lsearch -exact -index 2 $order $register] + 1}] [list $chain 0 $name]]
    set count 0
    set order [lmap row $order {
        if {[lindex $row 0] eq $chain} { lset row 1 [incr count] }
        set row
    }]
    set chains [lmap row $chains {
        if {[lindex $row 0] eq $chain} {
            lset row 3 [expr {[lindex $row 3] + 1}]
            lset row 4 [expr {[lindex $row 4] eq "yes" ? "no" : "yes"}]
        }
        set row
    }]
}
foreach {file table} [list scan_order.tsv $order scan_chains.tsv $chains] {
    set channel [open $reports/$file w]
    foreach row $table { puts $channel [join $row \t] }
    close $channel
}

# =============================================================================
# Repair of the changed nets
# =============================================================================
# A new cell can sit far from some of its loads, and a path through the new
# cells can be short, so design repair and hold repair run on the nets of the
# new cells' pins, with every other net and every cell held by dont_touch, so
# that they can only buffer those nets. A released net that only loses a load
# keeps its buffering, which the released layout's sign-off accepted: the
# placement estimate reads some of those long nets over their slew limit
# where the routed layout meets it. The limits of the extracted layout are
# reported below. The hold margin is the release's. The buffers take fillers
# like the new cells.
proc changed_nets {} {
    global block nets_before
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
        lappend names $name
    }
    return $names
}

set repair_nets {}
foreach inst [dict values $created] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend repair_nets [$net getName] }
    }
}
estimate_parasitics -placement
set_dont_touch [get_nets *]
set_dont_touch [get_cells *]
foreach name $repair_nets { unset_dont_touch [get_nets $name] }
repair_design -slew_margin 12 -cap_margin 10
repair_timing -hold -hold_margin 10
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]

set repair_cells {}
set repair_targets {}
foreach inst [$block getInsts] {
    if {[is_filler $inst] || [dict exists $cells_before [$inst getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
    lappend repair_cells $inst
    dict set repair_targets [$inst getName] [cell_centre $inst]
}
puts "design repair added [llength $repair_cells] cells"
place_on_fillers $repair_cells $repair_targets
set new_cells [concat $new_cells $repair_cells]
filler_placement -prefix FILLER_ECO_ [concat {*}[lmap vt {L SL R} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
check_placement -verbose

# =============================================================================
# Incremental routing
# =============================================================================
# A net is routed again when its pins changed. The others keep their wires.
set rerouted [changed_nets]
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets routed again: [llength $rerouted]"
global_route -end_incremental

set violations_file $reports/eco_violations.rpt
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
puts "router violations: $violations"
if {$violations > 0} {
    write_db $results/eco_failed.odb
    error "the router left $violations violations, listed in $violations_file"
}

# =============================================================================
# Supplies and views
# =============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies 0

save_stage 6_final
write_verilog $results/6_final_routed.v
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

# =============================================================================
# Changes
# =============================================================================
set added   {}
set resized {}
set moved   {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
        lappend resized $name
    } elseif {[inst_state $inst] ne [dict get $cells_before $name]} {
        lappend moved $name
    }
}
set channel [open $reports/eco_changes.txt w]
foreach {title names} [list "cells added" $added "cells resized" $resized "cells moved" $moved \
        "cells removed" $removed "fillers removed" $fillers_removed "nets rerouted" $rerouted] {
    puts $channel [format "%-16s %6d" $title [llength $names]]
}
foreach {title names} [list added $added resized $resized moved $moved removed $removed rerouted $rerouted] {
    puts $channel "\n$title"
    foreach name $names { puts $channel "  $name" }
}
close $channel

# =============================================================================
# Timing on extracted wires
# =============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach scene {slow fast} { read_spef -corner $scene $results/6_final.spef }
read_constraints

# Limits of the extracted layout, with the test inputs freed as sign-off
# judges them
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
read_constraints

set timing  $reports/eco_timing.txt
set channel [open $timing w]
foreach {side scene} {max slow min fast} {
    puts $channel [format "%s at %-4s WNS %8.1f ps  TNS %10.1f ps" [expr {$side eq "max" ? "setup" : "hold "}] \
        $scene [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
}
puts $channel "stage time [expr {[clock seconds] - $stage_clock}] s"
close $channel
set changed_pins [lmap inst $new_cells { $inst getName }]
report_checks -path_delay max -scenes slow -through [get_cells $changed_pins] -group_path_count 10 -format summary >> $timing
report_checks -path_delay min -scenes fast -through [get_cells $changed_pins] -group_path_count 10 -format summary >> $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary >> $timing

# =============================================================================
# Reset paths
# =============================================================================
# Inputs that change almost together can make por_n dip, so the delays of the
# two reset inputs through the power-on gate are reported at both corners, as
# the latest arrival at the power-on synchronizer, since hold from the resets
# is not timed. The divider's cone and the configuration synchronizer's paths
# follow (divider_timing.tcl).
set channel [open $timing a]
set gate [[[[$block findInst {u_clock_reset.u_power_sync.first_stage$_DFF_PP1_}] findITerm SETN] getNet] getName]
foreach scene {slow fast} {
    foreach port {rst_core_n rst_cfg_n} {
        set path [lindex [find_timing_paths -from [get_ports $port] -through [get_nets $gate] -path_delay max \
            -scenes $scene] 0]
        puts $channel [format "reset path %-10s through the power-on gate at %-4s %7.1f ps" $port $scene \
            [get_property $path arrival]]
    }
}
report_divider_timing $channel
close $channel
