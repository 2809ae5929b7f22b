# -----------------------------------------------------------------------------
# scan_order.tcl : chains stitched again along the clock leaves
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
source $::env(FLOW_DIR)/scan_cells.tcl
set ::clock_tree_built 1
load_stage 4_1_tree
set block  [ord::get_db_block]
set chains [dict get [read_plan] scan_chains]

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

# =============================================================================
# Registers by clock leaf
# =============================================================================
# A leaf is the cell that drives a register's clock pin: the last buffer of
# the tree or a clock gate. Registers of one leaf see almost the same clock,
# so a hop between them needs no hold delay.
set leaves {}
set count  0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[driver [[$inst findITerm CLK] getNet]] getName]
    dict lappend leaves $leaf [list $inst {*}[centre $inst]]
    incr count
}

puts "$count scan registers on [dict size $leaves] clock leaves"

# =============================================================================
# Chains
# =============================================================================
# As at stitching, the die is cut by x into sixteen strips of equal count,
# each chain runs down the west half of its strip and back up the east half,
# and strips go to the scan ports in their order along the north edge. Only
# the order inside each half changes.
set ports {}
for {set index 0} {$index < $chains} {incr index} {
    lappend ports [list $index [port_x "scan_in\[$index\]"]]
}
set ports [lsort -integer -index 1 $ports]

# Registers in order of their leaves' centres along x, so that the strips
# and halves are filled leaf by leaf and a leaf is cut only where a strip or
# half must end at its count.
set ordered {}
dict for {leaf members} $leaves {
    set x [expr {[tcl::mathop::+ 0 {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ 0 {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    foreach member $members { lappend ordered [list {*}$member $leaf $x $y] }
}
set ordered [lsort -integer -index 4 [lsort -integer -index 1 $ordered]]

# A half is walked leaf by leaf along y. Inside a leaf the nearest register
# comes next, starting from where the last leaf ended.
proc walk {part direction} {
    set groups {}
    foreach member $part { dict lappend groups [lindex $member 3] $member }
    set heads  [lmap {leaf members} $groups { list $leaf [lindex $members 0 5] }]
    set walked {}
    set here   [lrange [lindex [lsort -integer $direction -index 2 $part] 0] 1 2]
    foreach head [lsort -integer $direction -index 1 $heads] {
        set members [dict get $groups [lindex $head 0]]
        while {[llength $members]} {
            lassign $here x y
            set best 0
            set best_distance ""
            set index 0
            foreach member $members {
                set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set member  [lindex $members $best]
            set members [lreplace $members $best $best]
            lappend walked [lindex $member 0]
            set here [lrange $member 1 2]
        }
    }
    return $walked
}

set order {}
for {set strip 0} {$strip < $chains} {incr strip} {
    set first  [expr {$strip * $count / $chains}]
    set last   [expr {($strip + 1) * $count / $chains - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set west   [walk [lrange $ordered $first [expr {$middle - 1}]] -decreasing]
    set east   [walk [lrange $ordered $middle $last] -increasing]
    dict set order [lindex $ports $strip 0] [concat $west $east]
}

# =============================================================================
# Stitching
# =============================================================================
# Every SI pin leaves its net first. The chain's head is the net that the
# scan input's port buffer drives, and its tail joins the scan output's
# buffer. Buffers that repair put on the old scan nets and that now drive
# nothing are removed.
proc head_net {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
        set next ""
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [is_buffer [$term getInst]]} {
                set next [[[$term getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} { return $net }
        set net $next
    }
}

set heads {}
foreach index [dict keys $order] { dict set heads $index [head_net $index] }

set dropped {}
foreach index [dict keys $order] {
    foreach inst [dict get $order $index] {
        set term [$inst findITerm SI]
        set net  [$term getNet]
        if {$net ne "NULL"} {
            $term disconnect
            set before [driver $net]
            if {$before ne "NULL"} { lappend dropped [$before getName] }
        }
    }
    set tail [[$block findInst scan_out_buffer_$index] findITerm A]
    lappend dropped [[driver [$tail getNet]] getName]
    $tail disconnect
}

set table [open $reports/scan_chains.tsv w]
puts $table "chain\tscan_in\tscan_out\tlength\tinverting\tfirst\tlast"
set listing [open $reports/scan_order.tsv w]
puts $listing "chain\tposition\tregister"
set same_leaf 0
set hops      0
set length_um 0.0
set longest   0.0
set long_hops 0
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach index [lsort -integer [dict keys $order]] {
    set members [dict get $order $index]
    set net      [dict get $heads $index]
    set position 0
    set previous ""
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net  [output_net $inst QN]
        set leaf [[driver [[$inst findITerm CLK] getNet]] getName]
        if {$previous ne ""} {
            incr hops
            if {$leaf eq $previous} { incr same_leaf }
            lassign [centre $inst] x y
            set hop [expr {(abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
            set length_um [expr {$length_um + $hop}]
            if {$hop > $longest} { set longest $hop }
            if {$hop > 20} { incr long_hops }
        }
        set previous $leaf
        lassign [centre $inst] last_x last_y
        puts $listing "$index\t[incr position]\t[string map {\\ {}} [$inst getName]]"
    }
    set buffer [$block findInst scan_out_buffer_$index]
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[centre [lindex $members end]]

    set length [llength $members]
    puts $table [join [list $index "scan_in\[$index\]" "scan_out\[$index\]" $length \
        [expr {$length % 2 ? "yes" : "no"}] [string map {\\ {}} [[lindex $members 0] getName]] \
        [string map {\\ {}} [[lindex $members end] getName]]] \t]
}
close $table
close $listing

set removed 0
foreach name [lsort -unique $dropped] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_buffer $inst]} continue
    set before [llength [$block getInsts]]
    remove_unread $inst
    incr removed [expr {$before - [llength [$block getInsts]]}]
}
puts [format "scan order: %d hops, %d within one leaf, %d between leaves, %.0f um in all,\
    %d over 20 um, longest %.1f um; %d buffers of the old order removed" $hops $same_leaf [expr {$hops - $same_leaf}] \
    $length_um $long_hops $longest $removed]

global_connect
save_stage 4_2_scan_order
