# -----------------------------------------------------------------------------
# handoff_check.tcl : delivered views read back and checked
# -----------------------------------------------------------------------------

set folder   $::env(HANDOFF_CHECK_DIR)
set platform $::env(PLATFORM_DIR)
set top      $::env(DESIGN_TOP)
set faults   {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

proc pass {text} { puts "PASS $text" }

proc read_text {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

# The first lines of a view, where its release, run and commit are named
proc head_of {file} {
    set channel [open $file r]
    set lines {}
    for {set count 0} {$count < 5 && [gets $channel line] >= 0} {incr count} { lappend lines $line }
    close $channel
    join $lines \n
}

# =============================================================================
# Plan
# =============================================================================
set plan {}
foreach line [split [read_text $::env(HANDOFF_CHECK_PLAN)] \n] {
    if {[regexp {^(\w+)\s+(.+?)\s*$} $line -> name value]} { dict set plan $name $value }
}
lassign [dict get $plan keepout_um] keep_xlo keep_ylo keep_xhi keep_yhi
set die_width  [dict get $plan die_width_um]
set die_height [dict get $plan die_height_um]

# =============================================================================
# Manifest
# =============================================================================
set manifest $folder/manifest.tsv
set listed {}
set names {}
if {![file exists $manifest]} {
    fault "no manifest in $folder"
} else {
    foreach line [lrange [split [string trim [read_text $manifest]] \n] 1 end] {
        lassign [split $line \t] view file release run commit sum
        if {$release eq "" || $run eq "" || $commit eq ""} { fault "manifest: $file names no release, run or commit" }
        dict set names "release $release, run $run, commit $commit" 1
        dict set listed $file $view
        if {![file exists $folder/$file]} {
            fault "manifest: $file is missing"
        } elseif {[lindex [exec sha256sum $folder/$file] 0] ne $sum} {
            fault "manifest: $file differs from its checksum"
        }
    }
    if {[dict size $names] != 1} { fault "manifest: the views name [dict size $names] releases, runs or commits" }
    foreach file [glob -nocomplain -tails -directory $folder *] {
        if {$file ne "manifest.tsv" && ![dict exists $listed $file]} { fault "manifest: $file is not listed" }
    }
    foreach view {GDS LEF Liberty netlist SPEF SDC {setup script}} {
        if {$view ni [dict values $listed]} { fault "manifest: no $view" }
    }
    pass "manifest lists [dict size $listed] files"
}
set name [lindex [dict keys $names] 0]

# Each text view names its release, run and commit near its top.
dict for {file view} $listed {
    if {$view eq "GDS" || ![file exists $folder/$file]} continue
    if {$name eq "" || [string first $name [head_of $folder/$file]] < 0} { fault "$file does not name $name" }
}

# =============================================================================
# SDC
# =============================================================================
set sdc_files [glob -nocomplain $folder/${top}_*.sdc]
if {[llength $sdc_files] != 2} { fault "[llength $sdc_files] SDC files, one for each of func and shift wanted" }
foreach file $sdc_files {
    set number 0
    foreach line [split [read_text $file] \n] {
        incr number
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {(^|[;\[])\s*(source|proc)\s|\m(at_mean_arrival|mean_clock_arrival|clock_arrival)\M|/opt/signoff} $line]} {
            fault "[file tail $file] line $number leans on the sign-off environment: [string trim $line]"
        }
    }
}

# =============================================================================
# Abstract
# =============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $folder/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fault "$top.lef holds no macro $top"
} else {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        fault "abstract is $width x $height um, the die $die_width x $die_height um"
    }
    set keep [lmap value [list $keep_xlo $keep_ylo $keep_xhi $keep_yhi] { expr {round($value * $dbu)} }]
    set limits [list 0 0 [$master getWidth] [$master getHeight]]
    proc enters_keepout {box keep} {
        lassign $keep xlo ylo xhi yhi
        expr {[$box xMax] > $xlo && [$box xMin] < $xhi && [$box yMax] > $ylo && [$box yMin] < $yhi}
    }
    set supply_layers {}
    set off_edge 0
    set signals {}
    foreach term [$master getMTerms] {
        set is_supply [expr {[$term getSigType] in {POWER GROUND}}]
        if {!$is_supply} { lappend signals [$term getName] }
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[enters_keepout $box $keep]} { fault "pin [$term getName] enters the keep-out" }
                if {$is_supply} {
                    dict set supply_layers [$term getName] [[$box getTechLayer] getName] 1
                } elseif {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < [lindex $limits 2]
                          && [$box yMax] < [lindex $limits 3]} {
                    incr off_edge
                }
            }
        }
    }
    if {$off_edge} { fault "$off_edge signal pin shapes stand off the die's edges" }
    foreach supply {VDD VSS} {
        foreach layer {M8 M9} {
            if {![dict exists $supply_layers $supply $layer]} { fault "abstract has no $supply pin on $layer" }
        }
    }
    set blockages 0
    foreach box [$master getObstructions] {
        incr blockages
        if {[enters_keepout $box $keep]} { fault "a blockage on [[$box getTechLayer] getName] enters the keep-out" }
    }
    if {!$blockages} { fault "abstract has no blockage" }
    pass "abstract: [llength $signals] signal pins, $blockages blockages"
}

# =============================================================================
# Liberty views
# =============================================================================
foreach corner {ss tt ff} {
    set file $folder/${top}_$corner.lib
    if {![file exists $file]} { fault "no Liberty view at $corner"; continue }
    if {[catch { read_liberty $file } message]} { fault "${top}_$corner.lib does not read: $message"; continue }
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {![llength $cell]} { fault "${top}_$corner.lib has no cell $top"; continue }
    set pins [lsort [regexp -all -inline {\mpin\("[^"]+"\)} [read_text $file]]]
    set pins [lmap pin $pins { string range $pin 5 end-2 }]
    if {[info exists signals] && $pins ne [lsort $signals]} {
        fault "${top}_$corner.lib has [llength $pins] pins that differ from the abstract's [llength $signals]"
    }
    pass "${top}_$corner.lib: cell $top with [llength $pins] pins"
}

# =============================================================================
# Netlists
# =============================================================================
foreach {file fill} [list $top.v 1 ${top}_logic.v 0] {
    if {![file exists $folder/$file]} { fault "no netlist $file"; continue }
    set found [expr {![catch { exec grep -q -m1 -E {^\s*(TAPCELL|FILLER)} $folder/$file }]}]
    if {$found != $fill} { fault "$file [expr {$fill ? "lacks" : "holds"}] fill and tap cells" }
}

# =============================================================================
# SDC and parasitics on the netlist
# =============================================================================
# Each SDC is read on the netlist with the kit's slow libraries, and any name
# that matches nothing is a fault.
foreach file {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
              fakeram_256x128.lef} {
    read_lef $platform/lef/$file
}
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]] { read_liberty $file }
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib]
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib.gz]
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {[catch { read_verilog $folder/${top}_logic.v; link_design $top } message]} {
    fault "${top}_logic.v does not link: $message"
} else {
    foreach file [lsort $sdc_files] {
        if {[catch { with_output_to_variable messages { read_sdc $file } } message]} {
            fault "[file tail $file] does not read: $message"
            continue
        }
        set unmatched [regexp -all -line {^.*(not found|matches nothing|does nothing).*$} $messages]
        if {$unmatched} { fault "[file tail $file]: $unmatched names match nothing" } else { pass "[file tail $file] reads on the netlist" }
    }
    foreach corner {ss tt ff} {
        set file $folder/${top}_$corner.spef
        if {![file exists $file]} { fault "no SPEF at $corner"; continue }
        if {![regexp {extracted with (\S+)} [head_of $file] -> rules]} { fault "${top}_$corner.spef names no rules" }
        if {[catch { read_spef $file } message]} { fault "${top}_$corner.spef does not read: $message"; continue }
        pass "${top}_$corner.spef reads, extracted with $rules"
    }
}

puts "handoff check: [llength $faults] faults"
exit [expr {[llength $faults] ? 1 : 0}]
