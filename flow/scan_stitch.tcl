# -----------------------------------------------------------------------------
# scan_stitch.tcl : sixteen chains stitched by location
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
source $::env(FLOW_DIR)/scan_cells.tcl
load_stage 3_1_global
set db     [ord::get_db]
set block  [ord::get_db_block]
set chains [dict get [read_plan] scan_chains]

# The port or register output at the top of a clock net, through buffers,
# inverters and clock gates.
proc clock_root {net} {
    while {1} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
        set inst [driver $net]
        if {$inst eq "NULL"} { return "" }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
}

# =============================================================================
# Scan registers
# =============================================================================
# Every scan register must hang on one clock root, so that no chain needs a
# lockup latch. The reset synchronizers have no scan twin and stay out.
set registers {}
set roots {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict incr roots $root
    lappend registers [list $inst {*}[centre $inst]]
}
if {[dict size $roots] != 1} { error "scan registers hang on several clock roots: $roots" }
puts "[llength $registers] scan registers on clock root [dict keys $roots]"

# =============================================================================
# Chains
# =============================================================================
# The registers are cut by x into sixteen strips of equal count. Each chain
# runs down the west half of its strip and back up the east half, so that it
# begins and ends at the north edge, where the scan ports are. Strips are
# matched to the scan ports in their order along that edge.
set ports {}
for {set index 0} {$index < $chains} {incr index} {
    lappend ports [list $index [port_x "scan_in\[$index\]"]]
}
set ports [lsort -integer -index 1 $ports]

set registers [lsort -integer -index 1 $registers]
set count     [llength $registers]
set order     {}
for {set strip 0} {$strip < $chains} {incr strip} {
    set first [expr {$strip * $count / $chains}]
    set last  [expr {($strip + 1) * $count / $chains - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set west  [lsort -integer -decreasing -index 2 [lrange $registers $first [expr {$middle - 1}]]]
    set east  [lsort -integer -increasing -index 2 [lrange $registers $middle $last]]
    set index [lindex $ports $strip 0]
    dict set order $index [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# =============================================================================
# Stitching
# =============================================================================
# SDFH has only QN, so every register inverts what it passes on. The chain
# table records the length and whether the chain inverts, for the shift
# simulation.
set table [open $reports/scan_chains.tsv w]
puts $table "chain\tscan_in\tscan_out\tlength\tinverting\tfirst\tlast"
set listing [open $reports/scan_order.tsv w]
puts $listing "chain\tposition\tregister"

foreach index [lsort -integer [dict keys $order]] {
    set members [dict get $order $index]
    set input  [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]

    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        puts $listing "$index\t[incr position]\t[string map {\\ {}} [$inst getName]]"
    }

    # The scan output was held low through a buffer; that buffer now takes
    # the last register instead.
    set held [$output getNet]
    set last [lindex $members end]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    if {$held ne "NULL"} {
        $output disconnect
        set before [driver $held]
        if {[llength [$held getITerms]] == 0 && [llength [$held getBTerms]] == 0} { odb::dbNet_destroy $held }
        if {$before ne "NULL"} { remove_unread $before }
    }
    set port_net [odb::dbNet_create $block "scan_out_$index"]
    $output connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[centre $last]
    $buffer setPlacementStatus PLACED

    set length [llength $members]
    puts $table [join [list $index "scan_in\[$index\]" "scan_out\[$index\]" $length \
        [expr {$length % 2 ? "yes" : "no"}] [string map {\\ {}} [[lindex $members 0] getName]] \
        [string map {\\ {}} [$last getName]]] \t]
}
close $table
close $listing

# =============================================================================
# Scan enable tree
# =============================================================================
# The scan enable reaches every scan register and clock gate. Its loads are
# taken in strips, as the chains are, in groups of 32 under a leaf buffer, and
# the leaf buffers in groups of 16 under a branch buffer that the port drives.
proc snake {items strips} {
    set items [lsort -integer -index 1 $items]
    set count [llength $items]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $items [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
        lappend order {*}[lsort -integer [expr {$strip % 2 ? "-increasing" : "-decreasing"}] -index 2 $part]
    }
    return $order
}

proc buffer_level {loads size master prefix} {
    set block [ord::get_db_block]
    set buffers {}
    set number 0
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        incr number
        set inst [odb::dbInst_create $block $master ${prefix}_$number]
        set net  [odb::dbNet_create $block ${prefix}_net_$number]
        [$inst findITerm Y] connect $net
        set x 0
        set y 0
        foreach entry $group {
            lassign $entry term px py
            $term disconnect
            $term connect $net
            incr x $px
            incr y $py
        }
        # The buffer starts at the load nearest the group's centre, which lies
        # in a row, where the centre itself may fall on a macro.
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set nearest [lindex [lsort -integer -index 0 [lmap entry $group {
            list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] {*}[lrange $entry 1 2]
        }]] 0]
        lassign $nearest distance x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend buffers [list [$inst findITerm A] $x $y]
    }
    return $buffers
}

# Buffers that placement put on the scan enable are taken out first, and their
# loads hang on the port's net again.
proc enable_loads {net inverted} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master kind]} {
            set output [[$inst findITerm Y] getNet]
            lappend loads {*}[enable_loads $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
            $term disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } elseif {$inverted} {
            error "scan enable reaches [$inst getName] inverted"
        } else {
            lappend loads $term
        }
    }
    return $loads
}

set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach term [enable_loads $scan_enable 0] {
    $term connect $scan_enable
    lappend loads [list $term {*}[centre [$term getInst]]]
}
set leaves   [buffer_level [snake $loads $chains] 32 [$db findMaster BUFx4_ASAP7_75t_L] scan_enable_leaf]
set branches [buffer_level [snake $leaves 4] 16 [$db findMaster BUFx8_ASAP7_75t_L] scan_enable_branch]

# The enable is held constant in the functional constraints, so no repair step
# buffers the port net, and its 50 branches across the die would see a slew
# of about 2 ns. A trunk level of eight branches a buffer keeps it short.
set trunks   [buffer_level [snake $branches 2] 8 [$db findMaster BUFx12f_ASAP7_75t_L] scan_enable_trunk]
foreach entry $trunks { [lindex $entry 0] connect $scan_enable }
puts "scan enable: [llength $loads] loads, [llength $leaves] leaf, [llength $branches] branch and [llength $trunks] trunk buffers"

global_connect
save_stage 3_2_scan_stitch
