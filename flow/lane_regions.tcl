# -----------------------------------------------------------------------------
# lane_regions.tcl : first read registers of each bank pair on a shelf
# -----------------------------------------------------------------------------
# The registers that the banks' read pins reach first are held in a band just
# above the macro row, over their own pair of banks, so that no read wire from
# a bank pin to its lane's first register passes 120 um (Luque-ARS
# Specification, section 6.3). The lowest read pin is 84 um under the row's
# top, which leaves little room above it. The band is made after the scan
# swap, which gives the registers new instances.

set block       [ord::get_db_block]
set units       [$block getDbUnitsPerMicron]
set shelf_depth 12.0

# =============================================================================
# First registers of a read pin
# =============================================================================
# Follows the read data through combinational cells until it meets a register,
# a macro or a port.
proc first_registers {bank} {
    set found   [dict create]
    set visited [dict create]
    set nets    {}
    foreach iterm [$bank getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $visited $name]} continue
            dict set visited $name 1
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                dict set found $name $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# =============================================================================
# Banks by pair
# =============================================================================
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${bank_pattern}\\." [$inst getName] -> number]} {
        dict set banks $number $inst
    }
}

# =============================================================================
# Shelves
# =============================================================================
foreach pair {0 1 2 3} {
    set west_bank [dict get $banks [expr {2 * $pair}]]
    set east_bank [dict get $banks [expr {2 * $pair + 1}]]
    set west  [expr {min([[$west_bank getBBox] xMin], [[$east_bank getBBox] xMin]) / double($units)}]
    set east  [expr {max([[$west_bank getBBox] xMax], [[$east_bank getBBox] xMax]) / double($units)}]
    set south [expr {max([[$west_bank getBBox] yMax], [[$east_bank getBBox] yMax]) / double($units)}]
    set north [expr {$south + $shelf_depth}]

    set region [odb::dbRegion_create $block shelf_$pair]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [microns $west] [microns $south] [microns $east] [microns $north]
    set group [odb::dbGroup_create $region shelf_$pair]
    set registers [concat [first_registers $west_bank] [first_registers $east_bank]]
    foreach inst $registers {
        $group addInst $inst
    }
    puts [format "shelf_%d  %4d registers  x %6.2f to %6.2f  y %6.2f to %6.2f" \
        $pair [llength $registers] $west $east $south $north]
}
