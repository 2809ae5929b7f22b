# -----------------------------------------------------------------------------
# handoff_abstract.tcl : abstract LEF and netlist with supplies
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
read_db $results/6_final.odb
set plan [read_plan]

# =============================================================================
# Abstract
# =============================================================================
# Every layer in use is blocked over the whole die, so the top reaches the
# block only at its pins and routes nothing across it.
set lef $handoff/$top.lef
write_abstract_lef -bloat_occupied_layers $lef

# =============================================================================
# Keep-out
# =============================================================================
# The die's fuse bank goes into the keep-out, so each blockage that covers the
# die is cut into the two rectangles around it.
lassign [dict get $plan keepout_um] keep_xlo keep_ylo keep_xhi keep_yhi
set channel [open $lef r]
set text [read $channel]
close $channel

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]

set lines {}
set cut 0
set in_obs 0
set pin ""
foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent xlo ylo xhi yhi]} {
        set inside [expr {$xhi > $keep_xlo && $xlo < $keep_xhi && $yhi > $keep_ylo && $ylo < $keep_yhi}]
        if {$in_obs && [lmap value [list $xlo $ylo $xhi $yhi] { expr {double($value)} }] eq $die_um} {
            lappend lines [format "%sRECT  %s %s %s %s ;" $indent $xlo $ylo $xhi $keep_ylo]
            lappend lines [format "%sRECT  %s %s %s %s ;" $indent $xlo $keep_ylo $keep_xlo $yhi]
            incr cut
            continue
        }
        if {$inside} { error "$lef: [expr {$in_obs ? "a blockage" : "pin $pin"}] enters the keep-out: $line" }
    }
    lappend lines $line
}
if {!$cut} { error "$lef: no blockage over the die to cut the keep-out from" }

set channel [open $lef w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "abstract: keep-out cut from $cut blockages"

# =============================================================================
# Netlist with supplies
# =============================================================================
# Same instances as the final netlist, without taps and fillers
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $handoff/${top}_pg.v
