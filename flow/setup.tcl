# -----------------------------------------------------------------------------
# setup.tcl : run-time copy of the ASAP7 platform
# -----------------------------------------------------------------------------
# Usage: tclsh flow/setup.tcl SOURCE TARGET
#
# The memory release withdraws the 256x256 single-port macro, so the copy drops
# its views and changes nothing else (Luque-ARS Specification, section 7).

lassign $argv source target
if {$source eq "" || $target eq ""} { error "usage: setup.tcl SOURCE TARGET" }
if {![file isdirectory $source]} { error "no platform at $source" }

set withdrawn fakeram7_256x256

file delete -force $target
file mkdir [file dirname $target]
file copy $source $target

# =============================================================================
# Withdrawn macro
# =============================================================================
set removed {}
foreach folder {lef lib/NLDM verilog gds} {
    foreach view [glob -nocomplain -directory $target/$folder $withdrawn.*] {
        file delete $view
        lappend removed [file tail $view]
    }
}
if {![llength $removed]} { error "$withdrawn not found in $source" }
puts "removed [join $removed {, }]"

# Nothing in the copy may name the macro any more.
foreach file [glob -nocomplain -types f $target/* $target/*/* $target/*/*/*] {
    if {[string match *.gz $file] || [string match *.gds $file]} continue
    set channel [open $file r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    if {[string first $withdrawn $text] >= 0} { error "$file still names $withdrawn" }
}
