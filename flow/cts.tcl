# -----------------------------------------------------------------------------
# cts.tcl : clock tree and SRAM clock pins
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
source $::env(FLOW_DIR)/timing_reports.tcl
load_stage 3_3_detail
foreach file $::env(FAST_LIBERTY_FILES) { read_liberty $file }
define_scene slow -liberty $::env(SLOW_LIBERTY_FILES)
define_scene fast -liberty $::env(FAST_LIBERTY_FILES)
set block [ord::get_db_block]

# The platform's clock wire is 51 ohm/um. The tree is routed on M5 and above,
# so it is estimated with M5's values, here and after each reading of the SDC.
set_wire_rc -clock -layer M5

# =============================================================================
# SRAM clock pins off the tree
# =============================================================================
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their pins come back on the register tree below.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    [$inst findITerm clk] disconnect
    lappend srams $inst
}

# =============================================================================
# Clock gates
# =============================================================================
# A gate drives at most as many clock pins as a leaf buffer of the tree. A
# larger group is cut by location into parts of equal count, each under a copy
# of the gate, and every gate then moves to the centre of its pins. The tree
# builder so finds each gate as a leaf, at the depth of the free leaves, and
# the enable keeps the time of the gate's own clock. The divider gate stays
# whole, because clk_cfg is defined on its output pin.
set gate_fanout  24
set divider_gate u_clock_reset.u_cfg_gate.u_cell

proc clock_sinks {net} {
    set sinks {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [$pin getAvgXY] found x y
        lappend sinks [list $pin $x $y]
    }
    return $sinks
}

# Cuts the sinks into the given number of parts, halving along the wider side
proc cut_sinks {sinks parts} {
    if {$parts == 1} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $sinks]
    set low   [expr {$parts / 2}]
    set split [expr {round([llength $sinks] * double($low) / $parts)}]
    concat [cut_sinks [lrange $sinks 0 [expr {$split - 1}]] $low] \
           [cut_sinks [lrange $sinks $split end] [expr {$parts - $low}]]
}

proc place_at_centre {inst sinks} {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / double([llength $sinks]))}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set gates  0
set copies 0
set pins   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    if {[$inst getName] eq $divider_gate} continue
    incr gates
    set output [[$inst findITerm GCLK] getNet]
    incr pins  [llength [clock_sinks $output]]
    set parts  [expr {([llength [clock_sinks $output]] + $gate_fanout - 1) / $gate_fanout}]
    set groups [cut_sinks [clock_sinks $output] $parts]
    place_at_centre $inst [lindex $groups 0]

    for {set part 1} {$part < $parts} {incr part} {
        set name [$inst getName]_part$part
        set copy [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink [lindex $groups $part] {
            set pin [lindex $sink 0]
            $pin disconnect
            $pin connect $net
        }
        place_at_centre $copy [lindex $groups $part]
        incr copies
    }
}
global_connect
detailed_placement
puts "clock gates: $gates over $pins clock pins, $copies copies added"

# =============================================================================
# Tree
# =============================================================================
set tree_cells [lmap size {4 6f 8 12f 16f} { string cat BUFx $size _ASAP7_75t_SL }]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $tree_cells

# =============================================================================
# SRAM clock pins on the register tree
# =============================================================================
# Each SRAM's clock pin takes 25 fF, as much as a whole leaf of registers, so
# it gets a leaf buffer of its own. That buffer hangs one level above the
# parent of the nearest register leaf outside every gated branch, so the SRAM
# is clocked ungated and one buffer ahead of the registers. The macro's 50 ps
# hold time then needs less delay on its inputs, and its read path gains what
# its write path loses.
set gated {}
set front {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend front [[$inst findITerm GCLK] getNet]
    }
}
while {[llength $front]} {
    set net   [lindex $front 0]
    set front [lrange $front 1 end]
    dict set gated [$net getName] 1
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set master [[$sink getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
        foreach output [[$sink getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
        }
    }
}

set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set net [$clock_pin getNet]
    if {[dict exists $gated [$net getName]]} continue
    lassign [$clock_pin getAvgXY] found x y
    lappend leaves $x $y $net
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst $srams {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set leaf ""
    foreach {leaf_x leaf_y net} $leaves {
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf          $net
            set leaf_distance $distance
        }
    }
    set driver [[$leaf getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    set parent [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
    $pin connect $parent
    set buffer [insert_buffer -buffer_cell [[$driver getMaster] getName] \
        -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clkbuf_sram -net_name clknet_sram]
    puts "[$inst getName]: clock buffer [get_full_name $buffer] on [$parent getName], beside leaf [$leaf getName]"
}

# =============================================================================
# Constraints after the tree
# =============================================================================
# The port budgets now count from the registers' mean clock arrival, which is
# measured on the estimated wires. Reading the SDC resets the clock wire, so
# the estimate is made again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================
# Timing before any repair, which the chain order and the repair margins are
# measured against
set channel [open $reports/4_1_tree_timing.txt w]
report_corners $channel tree
close $channel
report_arrivals $reports/4_1_tree_clock.txt

save_stage 4_1_tree
