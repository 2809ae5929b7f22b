# -----------------------------------------------------------------------------
# handoff_sdc.tcl : standalone SDC of one mode for integration
# -----------------------------------------------------------------------------
# Usage: tclsh flow/handoff_sdc.tcl MODE_SDC LEF ARRIVALS OUTPUT RUN COMMIT
#
# ARRIVALS is a list of corner and file pairs. Each file holds a line for each
# clock with its early and late arrival at that corner, counted from the
# clock's source.

lassign $argv source_sdc lef arrivals output release run commit
if {$commit eq ""} { error "usage: handoff_sdc.tcl MODE_SDC LEF ARRIVALS OUTPUT RELEASE RUN COMMIT" }

# =============================================================================
# Ports of the abstract
# =============================================================================
set directions {}
set channel [open $lef r]
set pin ""
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
        dict set directions $pin [string tolower $direction]
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
}
close $channel
if {![dict size $directions]} { error "$lef has no pins" }

# =============================================================================
# Clock arrival by corner
# =============================================================================
set arrival {}
foreach {corner file} $arrivals {
    set channel [open $file r]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} [string trim $line] -> clock early late]} {
            error "$file: unreadable line '$line'"
        }
        dict set arrival $clock $corner [list $early $late]
    }
    close $channel
}
foreach corner {ss tt ff} {
    foreach clock {clk_core clk_cfg} {
        if {![dict exists $arrival $clock $corner]} { error "no $corner arrival of $clock in $arrivals" }
    }
}

# =============================================================================
# Recording interpreter
# =============================================================================
# The mode's SDC runs in an interpreter of its own, in which each constraint
# command writes itself out with its arguments evaluated. Object queries give
# back a token that stands for the query's own text, and the sign-off
# environment's arrival procedure marks the delays that count from the mean
# clock arrival.
set sdc [interp create]
set queries {}
set commands {}
set port_names {}
set output_clock {}
set bound_clock  {}

proc query {text} {
    global queries
    set token "@[dict size $queries]"
    dict set queries $token $text
    return $token
}

proc ports {args} {
    global directions
    set filter ""
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-filter"} {
            set filter [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            error "get_ports $word is not supported"
        } else {
            lappend patterns {*}$word
        }
    }
    set wanted ""
    if {$filter ne "" && ![regexp {^direction\s*==\s*(input|output)$} $filter -> wanted]} {
        error "get_ports -filter '$filter' is not supported"
    }
    set found {}
    dict for {name direction} $directions {
        if {$wanted ne "" && $direction ne $wanted} continue
        foreach pattern $patterns {
            if {[string match $pattern $name] || [string match $pattern [regsub {\[\d+\]$} $name ""]]} { lappend found $name; break }
        }
    }
    if {![llength $found]} { return "" }
    set text [expr {$filter eq "" ? "get_ports [list $patterns]" : "get_ports -filter [list $filter] [list $patterns]"}]
    set token [query "\[$text\]"]
    dict set ::port_names $token $found
    return $token
}

proc mean_arrival {clock} { list -clock $clock -mean_arrival }

# A token stands for its query's text, and any other word is quoted as Tcl.
proc render {word} {
    global queries
    expr {[dict exists $queries $word] ? [dict get $queries $word] : [list $word]}
}

# A test input held at 1 holds the test pin of every clock gate on it at 1.
# The gate's Liberty view then passes only the falling clock edge in OpenSTA,
# and the integrator's timer would leave the gated registers untimed.
set gate_test_inputs {scan_en test_mode}

proc record {line name args} {
    global commands
    if {"" in $args} { error "line $line: $name names ports that match nothing" }
    if {$name eq "set_case_analysis" && [lindex $args 0] in {1 one} && [dict exists $::port_names [lindex $args end]]} {
        foreach port [dict get $::port_names [lindex $args end]] {
            if {$port in $::gate_test_inputs} { error "line $line: $port is held at 1, so its clock gates pass no rising edge" }
        }
    }
    set lists [list [lmap word $args { render $word }]]
    if {$name eq "set_max_delay" && "-ignore_clock_latency" in $args} {
        set lists [max_delay_to_outputs $args]
    }
    foreach words $lists {
        lappend commands $line [join [concat [list $name] $words] " "]
    }
}

# A bound that ignores clock latency does not see the register arrival that
# the block's output delay counts from, while the written output delay has
# that arrival taken off. The bound to such an output loses the same arrival,
# in one command for each clock of the outputs. The timer takes the largest
# -max output delay of a port off the bound (the AXI4-Lite one of cfg_phase,
# beside its clk_core budget), so that delay's clock gives the arrival.
proc max_delay_to_outputs {arguments} {
    global port_names bound_clock
    set at [lsearch -exact $arguments -to]
    if {$at < 0 || ![dict exists $port_names [lindex $arguments $at+1]]} {
        return [list [lmap word $arguments { render $word }]]
    }
    set groups {}
    foreach port [dict get $port_names [lindex $arguments $at+1]] {
        set clock [expr {[dict exists $bound_clock $port] ? [lindex [dict get $bound_clock $port] 0] : ""}]
        dict lappend groups $clock $port
    }
    set lists {}
    dict for {clock ports} $groups {
        set words {}
        foreach word $arguments {
            if {$word eq [lindex $arguments $at+1]} {
                lappend words "\[get_ports [list $ports]\]"
            } elseif {$clock ne "" && [string is double -strict $word]} {
                lappend words [format {[expr {%s - $%s_late}]} $word $clock]
            } else {
                lappend words [render $word]
            }
        }
        lappend lists $words
    }
    return $lists
}

# A delay that counts from the mean arrival gets that arrival added at inputs
# and taken off at outputs, the late one for -max and the early one for -min.
proc record_delay {line name args} {
    global commands
    if {"" in $args} { error "line $line: $name names ports that match nothing" }
    if {"-mean_arrival" ni $args} { return [record $line $name {*}$args] }
    set args  [lsearch -all -inline -not -exact $args -mean_arrival]
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    if {("-min" in $args) == ("-max" in $args)} { error "line $line: $name needs one of -min and -max" }
    set sign [expr {$name eq "set_input_delay" ? "+" : "-"}]
    set side [expr {"-min" in $args ? "early" : "late"}]
    if {$name eq "set_output_delay"} {
        foreach word $args {
            if {[dict exists $::port_names $word]} {
                foreach port [dict get $::port_names $word] { dict set ::output_clock $port $clock }
            }
        }
    }
    if {$name eq "set_output_delay" && $side eq "late"} {
        set delay [lsearch -inline -regexp $args {^-?[0-9.]+$}]
        foreach word $args {
            if {![dict exists $::port_names $word]} continue
            foreach port [dict get $::port_names $word] {
                if {![dict exists $::bound_clock $port] || $delay > [lindex [dict get $::bound_clock $port] 1]} {
                    dict set ::bound_clock $port [list $clock $delay]
                }
            }
        }
    }
    set words [list $name]
    foreach word $args {
        if {[string is double -strict $word]} {
            lappend words [format {[expr {%s %s $%s_%s}]} $word $sign $clock $side]
        } else {
            lappend words [render $word]
        }
    }
    lappend commands $line [join $words " "]
}

# Each command is recorded with the line of the SDC's own statement that led
# to it, so that the comments above that statement can go with it.
$sdc alias record record
$sdc alias record_delay record_delay
foreach command {create_clock create_generated_clock set_clock_uncertainty set_case_analysis set_timing_derate
                 set_load set_driving_cell set_max_transition set_max_fanout set_max_delay set_false_path
                 set_multicycle_path set_min_delay set_clock_groups set_disable_timing
                 set_input_delay set_output_delay} {
    set recorder [expr {$command in {set_input_delay set_output_delay} ? "record_delay" : "record"}]
    $sdc eval [list proc $command {args} "$recorder \[dict get \[info frame 1\] line\] $command {*}\$args"]
}
$sdc alias get_ports ports
foreach command {get_pins get_lib_cells get_clocks get_cells get_nets} {
    $sdc eval [list proc $command {args} "query_text \[linsert \$args 0 $command\]"]
}
$sdc alias query_text apply {{text} { query "\[$text\]" }}
foreach command {all_inputs all_outputs all_clocks current_design} {
    $sdc eval [list proc $command {} [list query_text $command]]
}
$sdc alias at_mean_arrival mean_arrival
$sdc eval {
    proc source {file} {
        if {$file eq "/opt/signoff/sdc.tcl"} return
        error "the SDC sources $file, which the hand-off cannot carry"
    }
}

set channel [open $source_sdc r]
set body [read $channel]
close $channel
$sdc eval $body
interp delete $sdc

# =============================================================================
# Standalone SDC
# =============================================================================
set mode [file rootname [file tail $source_sdc]]

# The master finds the clk_cfg edges by registering cfg_phase on clk_core, so
# the functional SDC must time it against clk_core, as the header then says.
set phase_clock [expr {[dict exists $output_clock cfg_phase] ? [dict get $output_clock cfg_phase] : ""}]
if {$mode eq "func" && $phase_clock ne "clk_core"} {
    error "$source_sdc times cfg_phase against '$phase_clock', but the master registers it on clk_core"
}
set channel [open $output w]
puts $channel "# [file tail $output] : mode $mode of luque_ars, standalone"
puts $channel "# Written by flow/handoff_sdc.tcl from constraints/$mode.sdc, release $release, run $run, commit $commit."
puts $channel "# Times in ps, capacitance in fF."
puts $channel "#"
puts $channel "# The port budgets count from the clock arrival at a register near the mean"
puts $channel "# of the block's tree, measured on the delivered netlist and parasitics in one"
puts $channel "# OpenSTA session a corner."
puts $channel "# Each figure leaves out the arrival at the clock's own source (the clk_core"
puts $channel "# port, or the divider gate for clk_cfg), which the timer adds itself. Input"
puts $channel "# delays add the arrival and output delays take it off, the late one for -max"
puts $channel "# and the early one for -min. A bound that ignores clock latency to an output"
puts $channel "# has the late arrival taken off as well."
puts $channel "#"
puts $channel "# clk_cfg is clk_core divided by two at a clock gate inside the block, and"
puts $channel "# rises with every second rising edge of clk_core. The Liberty views cannot"
puts $channel "# describe that clock, so their cfg_ arcs refer to clk_core at the block's pin."
puts $channel "# A top that times the block through them gives each AXI4-Lite path two"
puts $channel "# clk_core periods for setup and checks its hold at the launching edge."
if {$phase_clock eq "clk_core"} {
    puts $channel "# cfg_phase is not one of them. The master registers it on clk_core, so the"
    puts $channel "# path from its clk_cfg edge to the master is a one-period clk_core path,"
    puts $channel "# with its output delay set against clk_core below and its hold checked at"
    puts $channel "# the launching edge."
}
puts $channel ""
puts $channel "# Clock, corner, early and late arrival"
puts $channel "set arrivals {"
foreach clock {clk_core clk_cfg} {
    foreach corner {ss tt ff} {
        puts $channel [format "    %-9s %s %8s %8s" $clock $corner {*}[dict get $arrival $clock $corner]]
    }
}
puts $channel "}"
puts $channel ""
puts $channel "# Late delays take the SS arrival and early delays the FF arrival, which is"
puts $channel "# exact for setup at SS and hold at FF. To time another corner exactly, set"
puts $channel "# both to that corner."
puts $channel "set late_corner  ss"
puts $channel "set early_corner ff"
puts $channel "foreach {clock corner early late} \$arrivals {"
puts $channel "    if {\$corner eq \$late_corner}  { set \${clock}_late  \$late }"
puts $channel "    if {\$corner eq \$early_corner} { set \${clock}_early \$early }"
puts $channel "}"

# The comments between two recorded statements go out ahead of the second, and
# the opening comments of the SDC stay behind.
set source_lines [split $body \n]
set written [lsearch -exact $source_lines ""]
foreach {line command} $commands {
    set blank 0
    for {set index $written} {$index < $line - 1} {incr index} {
        set text [lindex $source_lines $index]
        if {[string trim $text] eq ""} {
            set blank 1
        } elseif {[string match "#*" [string trim $text]]} {
            if {$blank} { puts $channel "" }
            puts $channel [string trim $text]
            set blank 0
        }
    }
    if {$blank} { puts $channel "" }
    set written [expr {max($written, $line)}]
    puts $channel $command
}
puts $channel ""
puts $channel "# The budgets count from the arrival of the block's built tree, so its"
puts $channel "# clocks are propagated."
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
puts "[file tail $output]: [expr {[llength $commands] / 2}] constraints"
