# -----------------------------------------------------------------------------
# hold_skew.tcl : FF hold slack of scan and SRAM inputs against skew
# -----------------------------------------------------------------------------
# Paths come as variables (HOLD_SKEW_DB, HOLD_SKEW_CHAINS, HOLD_SKEW_OUT), since
# the router's shell passes no arguments to a script. Timing is that of the
# clock-tree step before repair: both scenes, clock wires on M5, placement
# parasitics.

set started [clock milliseconds]
foreach name {HOLD_SKEW_DB HOLD_SKEW_CHAINS HOLD_SKEW_OUT} {
    if {![info exists ::env($name)]} { error "hold_skew.tcl: set $name" }
}
set repo     [file dirname [file dirname [file normalize [info script]]]]
set db_file  $::env(HOLD_SKEW_DB)
set chains   $::env(HOLD_SKEW_CHAINS)
set out_dir  $::env(HOLD_SKEW_OUT)
set platform [expr {[info exists ::env(HOLD_SKEW_PLATFORM)] ? $::env(HOLD_SKEW_PLATFORM) : "$repo/build/platform/asap7"}]
set sdc      [expr {[info exists ::env(HOLD_SKEW_SDC)] ? $::env(HOLD_SKEW_SDC) : "$repo/constraints/func.sdc"}]
set threads  [expr {[info exists ::env(HOLD_SKEW_THREADS)] ? $::env(HOLD_SKEW_THREADS) : 4}]
set_thread_count $threads
file mkdir $out_dir

proc elapsed {} { format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}] }

# =============================================================================
# Views, database, scenes and constraints as flow/cts.tcl has them
# =============================================================================
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             asap7sc7p5t_28_R_1x_220121a fakeram_256x128} {
    read_lef $platform/lef/$lef.lef
}
# The slow files as the Makefile lists them (LIBERTY_FILES), the fast ones
# with _SS_ turned into _FF_ (FAST_LIBERTY_FILES of flow/backend.mk).
set lib_dir $platform/lib/NLDM
set slow {}
foreach vt {LVT SLVT} {
    lappend slow {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
lappend slow {*}[glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib] \
             {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib.gz] $lib_dir/fakeram_256x128.lib
set fast [lmap file $slow { string map {_SS_ _FF_} $file }]
foreach file $slow { read_liberty $file }
foreach file $fast { read_liberty $file }
read_db $db_file
define_scene slow -liberty $slow
define_scene fast -liberty $fast

set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
    error "constraint matches nothing: $line"
}
# Reading the SDC resets the wire values, so they are set and estimated again.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts [format "hold_skew: loaded after %s s; hold at fast WNS %.1f ps TNS %.1f ps" [elapsed] \
    [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]

# =============================================================================
# Names, units, leaves and places
# =============================================================================
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# The database escapes brackets in names; the timer does not.
proc plain {name} { string map [list \\ ""] $name }

# Unit: g_lane[N].u_lane for lane instances, else the name up to the first '.'
proc unit_of {name} {
    if {[regexp {^(g_lane\[\d+\]\.u_lane)\.} $name -> unit]} { return $unit }
    if {[regexp {^([^.]+)\.} $name -> unit]} { return $unit }
    return "(top)"
}

# Leaf: the instance that drives the net of the clock pin
proc leaf_of {db_inst pin_name} {
    set iterm [$db_inst findITerm $pin_name]
    if {$iterm eq "NULL" || $iterm eq ""} { return "NA" }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} { return "NA" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return "port:[[lindex $bterms 0] getName]" }
        return "NA"
    }
    plain [[$driver getInst] getName]
}

proc centre {db_inst} {
    set box [$db_inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc pin_place {db_inst pin_name} {
    set iterm [$db_inst findITerm $pin_name]
    if {$iterm ne "NULL" && $iterm ne ""} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { return [list $x $y] }
    }
    centre $db_inst
}

# The register (or port) that drives a net, through buffers and inverters
proc net_source {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        if {$net eq "NULL" || $net eq ""} { return "NA" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} { return "port:[[lindex $bterms 0] getName]" }
            return "NA"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} { return [plain [$inst getName]] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || $input eq ""} { return [plain [$inst getName]] }
        set net [$input getNet]
    }
    return "NA"
}

# =============================================================================
# Clock arrival at a clock pin, early and late, per scene
# =============================================================================
# report_arrival gives a line per clock edge: "(clk ^) r early:late f early:late".
# The registers here take the rising edge, so the rise arrival from the rising
# clock edge is used.
array set arrival_cache {}
proc clock_arrival {pin_name scene {clock ""}} {
    set key "$pin_name|$scene|$clock"
    if {[info exists ::arrival_cache($key)]} { return $::arrival_cache($key) }
    set pin [sta::find_pin $pin_name]
    set result {NA NA}
    if {$pin ne "" && $pin ne "NULL"} {
        sta::redirect_string_begin
        report_arrival -scene $scene -digits 6 $pin
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {[regexp {\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $line -> name early late]} {
                if {$clock eq "" || $clock eq $name} { set result [list $early $late]; break }
            }
        }
    }
    set ::arrival_cache($key) $result
    return $result
}

proc clock_pin_name {inst_name} {
    foreach pin {CLK clk} {
        set found [sta::find_pin $inst_name/$pin]
        if {$found ne "" && $found ne "NULL"} { return $inst_name/$pin }
    }
    return ""
}

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
proc num {value} {
    if {$value eq "NA"} { return NA }
    format %.3f $value
}

# =============================================================================
# Sinks
# =============================================================================
# Chain order: the launching register of an SI pin is the previous register of
# its chain, the scan_in port for the first one.
set previous [dict create]
set channel [open $chains r]
gets $channel
set rows {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position register
    lappend rows [list $chain $position $register]
}
close $channel
set last [dict create]
foreach row [lsort -integer -index 1 [lsort -integer -index 0 $rows]] {
    lassign $row chain position register
    if {[dict exists $last $chain]} {
        dict set previous $register [dict get $last $chain]
    } else {
        dict set previous $register "port:scan_in\[$chain\]"
    }
    dict set last $chain $register
}

set sinks {}
foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
    set name [get_full_name $cell]
    lappend sinks [list $name SI SI] [list $name D D]
}
set scan_count [expr {[llength $sinks] / 2}]
set srams {}
foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
    set name [get_full_name $cell]
    lappend srams $name
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port eq "clk"} continue
        lappend sinks [list $name $port SRAM]
    }
}
if {[info exists ::env(HOLD_SKEW_LIMIT)]} {
    # A trial on the first sinks of each kind, to time the method
    set limit $::env(HOLD_SKEW_LIMIT)
    set picked {}
    foreach kind {SI D SRAM} {
        lappend picked {*}[lrange [lsearch -all -inline -index 2 $sinks $kind] 0 [expr {$limit - 1}]]
    }
    set sinks $picked
}
puts "hold_skew: $scan_count scan registers, [llength $srams] SRAMs, [llength $sinks] sinks after [elapsed] s"

# =============================================================================
# One line a sink
# =============================================================================
set tsv [open $out_dir/hold_skew.tsv w]
puts $tsv [join {pin kind slack_ps launch launch_arr_ps capture_arr_ps skew_ps class dist_um
    launch_leaf capture_leaf launch_unit capture_unit path_start net_driver crpr_ps hold_ps
    uncertainty_ps clk_to_out_ps data_ps path_points launch_arr_ss_ps capture_arr_ss_ps slack_ss_ps} \t]
set hops {}
set unconstrained 0
foreach sink $sinks {
    lassign $sink inst port kind
    set pin_name $inst/$port
    set pin      [sta::find_pin $pin_name]
    set db_inst  [sta::sta_to_db_inst [$pin instance]]
    set capture_clock_pin [clock_pin_name $inst]

    # Worst min path at the fast scene, and the slack at the slow one
    set path [lindex [find_timing_paths -path_delay min -scene fast -to $pin] 0]
    set slow_path [lindex [find_timing_paths -path_delay min -scene slow -to $pin] 0]
    set slack_ss [expr {$slow_path eq "" ? "NA" : [num [get_property $slow_path slack]]}]
    set clock ""
    if {$path eq ""} {
        incr unconstrained
        set slack NA; set path_start NA; set crpr NA; set hold NA; set uncertainty NA
        set clk_to_out NA; set data NA; set points 0
    } else {
        set slack [num [get_property $path slack]]
        set start [get_property $path startpoint]
        if {[$start is_top_level_port]} {
            set path_start "port:[get_full_name $start]"
        } else {
            set path_start [get_full_name [$start instance]]
        }
        set clock_object [get_property $path endpoint_clock]
        if {$clock_object ne "" && $clock_object ne "NULL"} { set clock [get_name $clock_object] }
        set target   [$path target_clk_arrival]
        set required [expr {[get_property $path required] * 1e-12}]
        set crpr     [ps [$path crpr]]
        set hold     [ps [$path margin]]
        set uncertainty [ps [expr {$required - $target - [$path crpr] - [$path margin]}]]
        set point_list [get_property $path points]
        set points [llength $point_list]
        set first_arrival [get_property [lindex $point_list 0] arrival]
        set last_arrival  [get_property [lindex $point_list end] arrival]
        set data [num [expr {$last_arrival - $first_arrival}]]
    }

    # Launching register: the chain's previous one for SI, else the path's start
    set net_driver [net_source [[$db_inst findITerm $port] getNet]]
    if {$kind eq "SI"} {
        set launch [expr {[dict exists $previous $inst] ? [dict get $previous $inst] : "NA"}]
    } else {
        set launch $path_start
    }

    # Clock arrivals: launch early, capture late (the hold sides)
    set start_clock ""
    if {$path ne ""} {
        set clock_object [get_property $path startpoint_clock]
        if {$clock_object ne "" && $clock_object ne "NULL"} { set start_clock [get_name $clock_object] }
    }
    set capture_arr [lindex [clock_arrival $capture_clock_pin fast $clock] 1]
    set capture_ss  [lindex [clock_arrival $capture_clock_pin slow $clock] 1]
    set launch_arr NA; set launch_ss NA; set launch_leaf NA; set launch_unit NA; set dist NA
    set capture_leaf [leaf_of $db_inst [lindex [split $capture_clock_pin /] end]]
    set capture_unit [unit_of $inst]
    if {$launch ne "NA" && ![string match port:* $launch]} {
        set launch_clock_pin [clock_pin_name $launch]
        if {$launch_clock_pin ne ""} {
            set launch_arr [lindex [clock_arrival $launch_clock_pin fast $start_clock] 0]
            set launch_ss  [lindex [clock_arrival $launch_clock_pin slow $start_clock] 0]
            set launch_db  [sta::sta_to_db_inst [[sta::find_pin $launch_clock_pin] instance]]
            set launch_leaf [leaf_of $launch_db [lindex [split $launch_clock_pin /] end]]
            lassign [centre $launch_db] lx ly
            lassign [pin_place $db_inst $port] cx cy
            set dist [format %.3f [expr {(abs($lx - $cx) + abs($ly - $cy)) / $dbu}]]
        }
        set launch_unit [unit_of $launch]
    }
    if {$launch ne "NA" && [string match port:* $launch]} {
        set class port
    } elseif {$launch_leaf eq "NA" || $capture_leaf eq "NA"} {
        set class NA
    } elseif {$launch_leaf eq $capture_leaf} {
        set class leaf
    } elseif {$launch_unit eq $capture_unit} {
        set class unit
    } else {
        set class none
    }
    set skew NA
    if {$launch_arr ne "NA" && $capture_arr ne "NA"} { set skew [num [expr {$capture_arr - $launch_arr}]] }
    set clk_to_out NA
    if {$path ne "" && $launch_arr ne "NA" && $launch eq $path_start} {
        set clk_to_out [num [expr {$first_arrival - $launch_arr}]]
    }
    puts $tsv [join [list $pin_name $kind $slack $launch [num $launch_arr] [num $capture_arr] $skew $class $dist \
        $launch_leaf $capture_leaf $launch_unit $capture_unit $path_start $net_driver $crpr $hold \
        $uncertainty $clk_to_out $data $points [num $launch_ss] [num $capture_ss] $slack_ss] \t]
    if {$kind eq "SI" && $class eq "leaf" && $dist ne "NA" && $dist < 5.0 && $slack ne "NA"} {
        lappend hops [list $pin_name $slack]
    }
}
close $tsv
puts "hold_skew: [llength $sinks] sinks written, $unconstrained without a hold check, after [elapsed] s"

# =============================================================================
# Clock arrival at the macros
# =============================================================================
set channel [open $out_dir/hold_skew_sram_clk.tsv w]
puts $channel [join {sram leaf ff_early_ps ff_late_ps ss_early_ps ss_late_ps} \t]
foreach sram $srams {
    lassign [clock_arrival $sram/clk fast clk_core] ff_early ff_late
    lassign [clock_arrival $sram/clk slow clk_core] ss_early ss_late
    set leaf [leaf_of [sta::sta_to_db_inst [[sta::find_pin $sram/clk] instance]] clk]
    puts $channel [join [list $sram $leaf [num $ff_early] [num $ff_late] [num $ss_early] [num $ss_late]] \t]
}
close $channel

# =============================================================================
# A few SI hops on one leaf within 5 um, in full
# =============================================================================
# The worst, the quartiles and the best of them by slack
set channel [open $out_dir/hold_skew_hops.txt w]
set hops [lsort -real -index 1 $hops]
puts $channel "SI sinks whose launching register shares the leaf and lies within 5 um: [llength $hops]"
if {[llength $hops]} {
    set count [llength $hops]
    set picks [lsort -unique -integer [list 0 [expr {$count / 4}] [expr {$count / 2}] \
        [expr {(3 * $count) / 4}] [expr {$count - 1}]]]
    foreach index $picks {
        lassign [lindex $hops $index] pin_name slack
        puts $channel "\n=== rank [expr {$index + 1}] of $count: $pin_name slack $slack ps ==="
        sta::redirect_string_begin
        report_checks -path_delay min -scene fast -to [sta::find_pin $pin_name] \
            -format full_clock_expanded -fields {slew cap} -digits 2
        puts -nonewline $channel [sta::redirect_string_end]
    }
}
close $channel
puts "hold_skew: done after [elapsed] s"
